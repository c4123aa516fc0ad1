# ============================================================================
# websterite_sch_b16.toml: sign-off of the 16-bank derivative
# ============================================================================

include = ["signoff/websterite_sch_b16.limits.toml", "signoff/power_sources_b16.toml"]
design  = "design_b16.json"

# ============================================================================
# Built files
# ============================================================================

# Revision 8's RTL at 16 banks with the derivative's ID, synthesized with the
# released script; the layout is the derivative's own, in its own outline,
# so no earlier layout is frozen
[files]
synth = "build/b16/synth/websterite_sch.synth.v"
def   = "build/b16/backend/final.def"
gds   = "build/b16/backend/final.gds"

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes, the grades and the derivative, and picks its
# settings from SIGNOFF_MODE and GRADE, which is b16 here (800 MHz)
[[mode]]
name = "func"
sdc  = ["constraints/websterite_sch.sdc"]
vars = { GRADE = "b16" }

[[mode]]
name = "shift"
sdc  = ["constraints/websterite_sch.sdc"]
vars = { GRADE = "b16" }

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
# Hand-off views
# ============================================================================

# The committed abstract and timing models, whose cell is websterite_sch_b16
# so that both slices can stand in one chip library, equal those that make
# builds from the signed-off database
[[rebuilt]]
committed = "views/b16/websterite_sch_b16.lef"
built     = "build/b16/backend/views/websterite_sch_b16.lef"

[[rebuilt]]
committed = "views/b16/websterite_sch_b16_*.lib"
built     = "build/b16/backend/views/websterite_sch_b16_*.lib"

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

# Job flow: chunk release, lockstep rerun and replay, on the derivative's
# sources
[[fault]]
name  = "chunks_freed_before_handshake"
patch = "tests/faults/chunks_freed_before_handshake.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "mismatch_completed_without_rerun"
patch = "tests/faults/mismatch_completed_without_rerun.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=lockstep"

[[fault]]
name  = "quarantine_without_replay"
patch = "tests/faults/quarantine_without_replay.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=registers"

[[fault]]
name  = "eco1_set_request_lost_between_clocks"
patch = "tests/faults/eco1_set_request_lost_between_clocks_rev4.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=registers"

[[fault]]
name  = "eco2_release_at_old_edge"
patch = "tests/faults/eco2_release_at_old_edge.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=lockstep"

[[fault]]
name  = "read_pipeline_past_limit"
patch = "tests/faults/read_pipeline_past_limit.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=latency"

# Revision 7's mends, which the derivative carries
[[fault]]
name  = "rev7_waiting_copy_kept_ahead"
patch = "tests/faults/rev7_waiting_copy_kept_ahead.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=pair_quarantine"

[[fault]]
name  = "rev7_timer_without_launch_restart"
patch = "tests/faults/rev7_timer_without_launch_restart.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=progress"

[[fault]]
name  = "rev7_timer_on_internal_debt"
patch = "tests/faults/rev7_timer_on_internal_debt.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=progress"

[[fault]]
name  = "rev7_exclusion_kept_from_claim"
patch = "tests/faults/rev7_exclusion_kept_from_claim.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=pair_quarantine"

# The derivative's own: ID at the 20-bank slice's value, so that a driver
# takes the slice for the 20-bank one, which the register run tests
[[fault]]
name  = "b16_id_left_at_20_bank_value"
patch = "tests/faults/b16_id_left_at_20_bank_value.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=registers"

# Chunk credits counted in five-beat chunks as at 20 banks, which the
# per-job credit and OCCUPANCY checks of the lengths run find
[[fault]]
name  = "b16_credits_at_20_bank_chunk_size"
patch = "tests/faults/b16_credits_at_20_bank_chunk_size.patch"
build = "make b16-sources THREADS=4"
fails = "bench:run/test=lengths"

# Floorplan check on the placed design
[[fault]]
name    = "table_memories_without_halo"
patch   = "tests/faults/table_memories_without_halo.patch"
needs   = ["build/b16/synth/websterite_sch.synth.v", "build/b16/global/floorplan.def"]
build   = "make b16-place THREADS=4"
command = "make b16-check-floorplan THREADS=4"
says    = "FAIL keep_out_halos"

[[fault]]
name    = "clock_pins_off_west_edge"
patch   = "tests/faults/clock_pins_off_west_edge.patch"
needs   = ["build/b16/synth/websterite_sch.synth.v", "build/b16/global/floorplan.def"]
build   = "make b16-place THREADS=4"
command = "make b16-check-floorplan THREADS=4"
says    = "FAIL pin_sides"

# Scan flush through the placed netlist with its spare flops
[[fault]]
name    = "scan_stitch_wrong_neighbour"
patch   = "tests/faults/scan_stitch_wrong_neighbour.patch"
needs   = ["build/b16/synth/websterite_sch.synth.v", "build/b16/global/floorplan.odb", "build/b16/global/scan_swap.odb"]
build   = "make b16-place THREADS=4"
command = "make b16-scan-flush THREADS=4"
says    = "SCAN FLUSH FAIL"

# Spare cells: inputs left open are found by the floorplan check
[[fault]]
name    = "spare_inputs_left_open"
patch   = "tests/faults/spare_inputs_left_open.patch"
needs   = ["build/b16/global/floorplan.odb", "build/b16/global/floorplan.def", "build/b16/global/scan_swap.odb", "build/b16/global/place.odb", "build/b16/synth/websterite_sch.synth.v"]
build   = "make b16-place THREADS=4"
command = "make b16-check-floorplan THREADS=4"
says    = "FAIL spare_ties"
