# ============================================================================
# websterite_sch.toml: sign-off configuration of the flat block
# ============================================================================

include = ["signoff/websterite_sch.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# ============================================================================
# Built files
# ============================================================================

[files]
synth = "build/synth/websterite_sch.synth.v"
def   = "build/backend/final.def"
gds   = "build/backend/final.gds"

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
# Hand-off views
# ============================================================================

# The committed abstract and timing models equal those that make views
# builds from the signed-off database
[[rebuilt]]
committed = "views/websterite_sch.lef"
built     = "build/backend/views/websterite_sch.lef"

[[rebuilt]]
committed = "views/websterite_sch_*.lib"
built     = "build/backend/views/websterite_sch_*.lib"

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
fails = "bench:run/test=backpressure"

[[fault]]
name  = "mismatch_completed_without_rerun"
patch = "tests/faults/mismatch_completed_without_rerun.patch"
fails = "bench:run/test=lockstep"

[[fault]]
name  = "quarantine_without_replay"
patch = "tests/faults/quarantine_without_replay.patch"
fails = "bench:run/test=pair_quarantine"

# Read latency: one added stage still meets the limit of 5 cycles, two do
# not. Goals cannot catch a fault, so the latency run's own bound does.
[[fault]]
name  = "read_pipeline_past_limit"
patch = "tests/faults/read_pipeline_past_limit.patch"
fails = "bench:run/test=latency"

# Floorplan check on the placed design
[[fault]]
name    = "table_memories_without_halo"
patch   = "tests/faults/table_memories_without_halo.patch"
needs   = ["build/synth/websterite_sch.synth.v", "build/layout/floorplan.def"]
build   = "make place THREADS=4"
command = "make check-floorplan THREADS=4"
says    = "FAIL keep_out_halos"

[[fault]]
name    = "clock_pins_off_west_edge"
patch   = "tests/faults/clock_pins_off_west_edge.patch"
needs   = ["build/synth/websterite_sch.synth.v", "build/layout/floorplan.def"]
build   = "make place THREADS=4"
command = "make check-floorplan THREADS=4"
says    = "FAIL pin_sides"

# Scan flush through the routed netlist, as in the sign-off steps
[[fault]]
name    = "scan_stitch_wrong_neighbour"
patch   = "tests/faults/scan_stitch_wrong_neighbour.patch"
needs   = ["build/synth/websterite_sch.synth.v", "build/layout/floorplan.odb", "build/layout/scan_swap.odb"]
build   = "make finish THREADS=4"
command = "make scan-flush-routed THREADS=4"
says    = "SCAN FLUSH FAIL"
