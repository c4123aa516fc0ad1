# ============================================================================
# websterite_sch_rev7.toml: sign-off of revision 7, the mended slice
# ============================================================================

include = ["signoff/websterite_sch_rev5.limits.toml", "signoff/power_sources.toml"]
design  = "design_rev7.json"

# ============================================================================
# Built files
# ============================================================================

# Revision 7's RTL, synthesized with the released script
[files]
synth = "build/rev7/synth/websterite_sch.synth.v"
def   = "build/rev7/backend/final.def"
gds   = "build/rev7/backend/final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# The chip's slot: revision 7 is laid out again, but its ports, pins, pin
# order and outline are those of release 1.0 as make rebuilds it, which
# every 20-bank revision keeps
[frozen]
start  = "build/backend/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision 7 takes the slot of revisions 1 to 6 in the chip"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and grades, and picks its settings from
# SIGNOFF_MODE and GRADE, which is empty for release 1.0
[[mode]]
name = "func"
sdc  = ["constraints/websterite_sch.sdc"]
vars = { GRADE = "" }

[[mode]]
name = "shift"
sdc  = ["constraints/websterite_sch.sdc"]
vars = { GRADE = "" }

# ============================================================================
# Macros
# ============================================================================

# The kit's register file model has other ports than its LEF, and the bank
# model ORs writes, so both take the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ============================================================================
# Own goals
# ============================================================================

# Revision 5's power goal (Websterite-SCH Specification, section 19.4)
[[goal]]
figure = "power_mw"
max    = 90.0

# ============================================================================
# Hand-off views
# ============================================================================

# The committed abstract and timing models equal those that make views
# builds from the signed-off database
[[rebuilt]]
committed = "views/rev7/websterite_sch.lef"
built     = "build/rev7/backend/views/websterite_sch.lef"

[[rebuilt]]
committed = "views/rev7/websterite_sch_*.lib"
built     = "build/rev7/backend/views/websterite_sch_*.lib"

# ============================================================================
# Resets and scan
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous slice reset, taken into clk by a two-flop synchronizer and used synchronously after it"

[[crossing]]
scheme = "reset"
from   = ["lite_rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous register interface reset, taken into lite_clk by a two-flop synchronizer and used synchronously after it"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and the ten chains are stitched by location after global placement"

# ============================================================================
# Structure
# ============================================================================

# Every transfer completes without error, so both response codes are OKAY
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register interface answers every access with OKAY (0), as the interface specification states"

# Registers are word aligned and hold fewer than 32 bits
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[31]", "s_axil_wdata[30]", "s_axil_wdata[29]", "s_axil_wdata[28]", "s_axil_wdata[27]", "s_axil_wdata[26]", "s_axil_wdata[25]", "s_axil_wdata[24]", "s_axil_wdata[23]", "s_axil_wdata[22]", "s_axil_wdata[21]", "s_axil_wdata[20]"]
reason = "registers are word aligned, so address bits 1:0 are not decoded, and no writable register field lies above bit 19"

# ============================================================================
# Planted faults
# ============================================================================

# Job flow: chunk release, lockstep rerun and replay
[[fault]]
name  = "chunks_freed_before_handshake"
patch = "tests/faults/chunks_freed_before_handshake.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "mismatch_completed_without_rerun"
patch = "tests/faults/mismatch_completed_without_rerun.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=lockstep"

[[fault]]
name  = "quarantine_without_replay"
patch = "tests/faults/quarantine_without_replay.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=registers"

# The host's quarantine set: a request lost between the clocks
[[fault]]
name  = "eco1_set_request_lost_between_clocks"
patch = "tests/faults/eco1_set_request_lost_between_clocks_rev4.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=registers"

# The release's edge
[[fault]]
name  = "eco2_release_at_old_edge"
patch = "tests/faults/eco2_release_at_old_edge.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=lockstep"

# Revision 5's gated memory clocks, and a crossbar load ahead of its bank's
# read, which the read checks of revision 5 find
[[fault]]
name  = "rev5_bank_gate_one_cycle_late"
patch = "tests/faults/rev5_bank_gate_one_cycle_late.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=workload"

[[fault]]
name  = "rev5_table_read_port_gated"
patch = "tests/faults/rev5_table_read_port_gated.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=workload"

[[fault]]
name  = "crossbar_load_before_bank_read"
patch = "tests/faults/crossbar_load_before_bank_read.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=workload"

# Revision 6's own: the exemption
[[fault]]
name  = "rev6_exempt_counted"
patch = "tests/faults/rev6_exempt_counted.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=registers"

[[fault]]
name  = "rev6_bit28_without_exempt"
patch = "tests/faults/rev6_bit28_without_exempt.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=registers"

[[fault]]
name  = "rev6_exempt_not_reset"
patch = "tests/faults/rev6_exempt_not_reset.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=registers"

# Revision 7's own: the candidate's order, the timer's restart at a
# launch and its debt at the ports, and ID
[[fault]]
name  = "rev7_waiting_copy_kept_ahead"
patch = "tests/faults/rev7_waiting_copy_kept_ahead.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=pair_quarantine"

[[fault]]
name  = "rev7_timer_without_launch_restart"
patch = "tests/faults/rev7_timer_without_launch_restart.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=progress"

[[fault]]
name  = "rev7_timer_on_internal_debt"
patch = "tests/faults/rev7_timer_on_internal_debt.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=progress"

[[fault]]
name  = "rev7_exclusion_kept_from_claim"
patch = "tests/faults/rev7_exclusion_kept_from_claim.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=pair_quarantine"

[[fault]]
name  = "rev7_id_left_at_revision_6"
patch = "tests/faults/rev7_id_left_at_revision_6.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=registers"

# Read latency: one added stage still meets the limit of 5 cycles, two do
# not. Goals cannot catch a fault, so the latency run's own bound does.
[[fault]]
name  = "read_pipeline_past_limit"
patch = "tests/faults/read_pipeline_past_limit.patch"
build = "make rev7-sources THREADS=4"
fails = "bench:run/test=latency"

# Floorplan check on the placed design
[[fault]]
name    = "table_memories_without_halo"
patch   = "tests/faults/table_memories_without_halo.patch"
needs   = ["build/rev7/synth/websterite_sch.synth.v", "build/rev7/global/floorplan.def"]
build   = "make rev7-place THREADS=4"
command = "make rev7-check-floorplan THREADS=4"
says    = "FAIL keep_out_halos"

[[fault]]
name    = "clock_pins_off_west_edge"
patch   = "tests/faults/clock_pins_off_west_edge.patch"
needs   = ["build/rev7/synth/websterite_sch.synth.v", "build/rev7/global/floorplan.def"]
build   = "make rev7-place THREADS=4"
command = "make rev7-check-floorplan THREADS=4"
says    = "FAIL pin_sides"

# Scan flush through the placed netlist with its spare flops
[[fault]]
name    = "scan_stitch_wrong_neighbour"
patch   = "tests/faults/scan_stitch_wrong_neighbour.patch"
needs   = ["build/rev7/synth/websterite_sch.synth.v", "build/rev7/global/floorplan.odb", "build/rev7/global/scan_swap.odb"]
build   = "make rev7-place THREADS=4"
command = "make rev7-scan-flush THREADS=4"
says    = "SCAN FLUSH FAIL"

# Macro clocks stopped in shift: every macro clock pin must follow clk
[[fault]]
name    = "rev5_gate_without_test_enable"
patch   = "tests/faults/rev5_gate_without_test_enable.patch"
needs   = ["build/rev7/synth/websterite_sch.synth.v", "build/rev7/global/floorplan.odb", "build/rev7/global/scan_swap.odb"]
build   = "make rev7-place THREADS=4"
command = "make rev7-scan-flush THREADS=4"
says    = "SCAN FLUSH FAIL"

# Spare cells: inputs left open are found by the floorplan check
[[fault]]
name    = "spare_inputs_left_open"
patch   = "tests/faults/spare_inputs_left_open.patch"
needs   = ["build/rev7/global/floorplan.odb", "build/rev7/global/floorplan.def", "build/rev7/global/scan_swap.odb", "build/rev7/global/place.odb", "build/rev7/synth/websterite_sch.synth.v"]
build   = "make rev7-place THREADS=4"
command = "make rev7-check-floorplan THREADS=4"
says    = "FAIL spare_ties"
