# ============================================================================
# websterite_sch_eco1.toml: sign-off of functional ECO 1 on release 1.0
# ============================================================================

include = ["signoff/websterite_sch.limits.toml", "signoff/power_sources.toml"]
design  = "design_eco1.json"

# ============================================================================
# Built files
# ============================================================================

# The patched RTL's netlist, synthesized with the released script, is the
# reference of the ECO's layout
[files]
synth = "build/eco1/synth/websterite_sch.synth.v"
def   = "build/eco1/backend/final.def"
gds   = "build/eco1/backend/final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# The ECO starts from the routed database of release 1.0's configuration as
# make builds it from this checkout
[frozen]
start  = "build/backend/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_054603_", "_054604_", "_054608_", "_054614_", "_054617_", "_054626_", "_054629_", "_054630_", "_054631_", "_054632_", "_054636_", "_054637_", "_054641_", "_054642_", "_054643_", "_056023_", "_056024_", "_056035_", "_056036_", "_056037_", "_056303_", "_056409_", "_056411_", "_056412_", "_056414_", "_056415_", "_056417_", "_056455_", "_056456_", "_056457_", "_056459_", "_056460_", "_056462_", "_056463_", "_056464_", "_056508_", "_056509_", "_056510_", "_056511_", "_056550_", "_056551_", "_056553_", "_056591_", "_056592_", "_056593_", "_056639_", "_056640_", "_056683_", "_056685_", "_056686_", "rebuffer3381", "rebuffer4916", "rebuffer7098", "rebuffer9726", "rebuffer9727", "rebuffer9748", "rebuffer9792", "u_register_block.quarantine_set_q[0]$_SDFF_PP0_", "u_register_block.quarantine_set_q[1]$_SDFF_PP0_", "u_register_block.quarantine_set_q[2]$_SDFF_PP0_", "u_register_block.quarantine_set_q[3]$_SDFF_PP0_", "u_register_block.quarantine_set_q[4]$_SDFF_PP0_", "u_register_block.quarantine_set_q[5]$_SDFF_PP0_", "u_register_block.quarantine_set_q[6]$_SDFF_PP0_", "u_register_block.quarantine_set_q[7]$_SDFF_PP0_", "u_register_block.quarantine_set_strobe_q[0]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[1]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[2]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[3]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[4]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[5]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[6]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[7]$_DFF_P_"]
reason = "functional ECO 1 on the signed-off layout: QUARANTINE_SET and ID revision 2. The exceptions are the dead gates that the ECO removes and the 16 registers that it adds, as make eco1-frozen-except lists them"

# Own goals of the ECO, from the plan's estimates (Specification, section 15.5)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 480

[[goal]]
figure = "nets_rerouted"
max    = 1120

[[goal]]
figure = "cells_removed"
max    = 63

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
committed = "views/eco1/websterite_sch.lef"
built     = "build/eco1/backend/views/websterite_sch.lef"

[[rebuilt]]
committed = "views/eco1/websterite_sch_*.lib"
built     = "build/eco1/backend/views/websterite_sch_*.lib"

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
build = "make eco1-sources THREADS=4"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "mismatch_completed_without_rerun"
patch = "tests/faults/mismatch_completed_without_rerun.patch"
build = "make eco1-sources THREADS=4"
fails = "bench:run/test=lockstep"

[[fault]]
name  = "quarantine_without_replay"
patch = "tests/faults/quarantine_without_replay.patch"
build = "make eco1-sources THREADS=4"
fails = "bench:run/test=registers"

# The host's quarantine set, which the register run goes on to test: a
# request lost between the clocks, and the revision left at 1
[[fault]]
name  = "eco1_set_request_lost_between_clocks"
patch = "tests/faults/eco1_set_request_lost_between_clocks.patch"
build = "make eco1-sources THREADS=4"
fails = "bench:run/test=registers"

[[fault]]
name  = "eco1_id_left_at_revision_1"
patch = "tests/faults/eco1_id_left_at_revision_1.patch"
build = "make eco1-sources THREADS=4"
fails = "bench:run/test=registers"

# Read latency: one added stage still meets the limit of 5 cycles, two do
# not. Goals cannot catch a fault, so the latency run's own bound does.
[[fault]]
name  = "read_pipeline_past_limit"
patch = "tests/faults/read_pipeline_past_limit.patch"
build = "make eco1-sources THREADS=4"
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

# Scan flush through the ECO's routed netlist, as in the sign-off steps
[[fault]]
name    = "scan_stitch_wrong_neighbour"
patch   = "tests/faults/scan_stitch_wrong_neighbour.patch"
needs   = ["build/synth/websterite_sch.synth.v", "build/layout/floorplan.odb", "build/layout/scan_swap.odb", "build/eco1/synth/websterite_sch.synth.v"]
build   = "make eco1-layout THREADS=4"
command = "make eco1-scan-flush THREADS=4"
says    = "SCAN FLUSH FAIL"
