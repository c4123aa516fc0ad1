# ============================================================================
# websterite_sch_1ghz_eco1.toml: sign-off of functional ECO 1 on the 1 GHz grade
# ============================================================================

include = ["signoff/websterite_sch_1ghz.limits.toml", "signoff/power_sources.toml"]
design  = "design_1ghz_eco1.json"

# ============================================================================
# Built files
# ============================================================================

# The patched RTL's netlist, synthesized with the released script, is the
# reference of the ECO's layout
[files]
synth = "build/1ghz/eco1/synth/websterite_sch.synth.v"
def   = "build/1ghz/eco1/backend/final.def"
gds   = "build/1ghz/eco1/backend/final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# The ECO starts from the grade's routed database as make rebuilds it
[frozen]
start  = "build/1ghz/backend/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_054765_", "_054771_", "_054774_", "_054784_", "_054786_", "_054787_", "_054788_", "_054789_", "_054790_", "_054793_", "_054798_", "_054799_", "_054800_", "_054801_", "_054802_", "_056151_", "_056152_", "_056165_", "_056166_", "_056167_", "_056400_", "_056401_", "_056404_", "_056451_", "_056452_", "_056453_", "_056454_", "_056456_", "_056510_", "_056511_", "_056512_", "_056515_", "_056916_", "_056917_", "_056918_", "_056920_", "_056964_", "_056965_", "_056966_", "_057017_", "_057018_", "_057020_", "_057071_", "_057072_", "_057074_", "_057127_", "_057129_", "_057130_", "_057132_", "rebuffer9999", "u_register_block.quarantine_set_q[0]$_SDFF_PP0_", "u_register_block.quarantine_set_q[1]$_SDFF_PP0_", "u_register_block.quarantine_set_q[2]$_SDFF_PP0_", "u_register_block.quarantine_set_q[3]$_SDFF_PP0_", "u_register_block.quarantine_set_q[4]$_SDFF_PP0_", "u_register_block.quarantine_set_q[5]$_SDFF_PP0_", "u_register_block.quarantine_set_q[6]$_SDFF_PP0_", "u_register_block.quarantine_set_q[7]$_SDFF_PP0_", "u_register_block.quarantine_set_strobe_q[0]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[1]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[2]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[3]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[4]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[5]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[6]$_DFF_P_", "u_register_block.quarantine_set_strobe_q[7]$_DFF_P_"]
reason = "functional ECO 1 on the signed-off layout: QUARANTINE_SET and ID revision 2. The exceptions are the dead gates that the ECO removes and the 16 registers that it adds, as make eco1-frozen-except lists them"

# Own goals of the ECO, from the plan's estimates (Specification, section 15.5)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 540

[[goal]]
figure = "nets_rerouted"
max    = 1280

[[goal]]
figure = "cells_removed"
max    = 50

# ============================================================================
# Modes
# ============================================================================

# One SDC serves both modes and grades, and picks its settings from
# SIGNOFF_MODE and GRADE
[[mode]]
name = "func"
sdc  = ["constraints/websterite_sch.sdc"]
vars = { GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/websterite_sch.sdc"]
vars = { GRADE = "1ghz" }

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
committed = "views/1ghz_eco1/websterite_sch.lef"
built     = "build/1ghz/eco1/backend/views/websterite_sch.lef"

[[rebuilt]]
committed = "views/1ghz_eco1/websterite_sch_*.lib"
built     = "build/1ghz/eco1/backend/views/websterite_sch_*.lib"

# ============================================================================
# Resets and scan
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous slice reset, taken into clk by a two-flop synchronizer and used synchronously after it"

[[crossing]]
scheme = "reset"
from   = ["lite_rst_n"]
modes  = ["func"]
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
build = "make eco1-sources THREADS=4 GRADE=1ghz"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "mismatch_completed_without_rerun"
patch = "tests/faults/mismatch_completed_without_rerun.patch"
build = "make eco1-sources THREADS=4 GRADE=1ghz"
fails = "bench:run/test=lockstep"

[[fault]]
name  = "quarantine_without_replay"
patch = "tests/faults/quarantine_without_replay.patch"
build = "make eco1-sources THREADS=4 GRADE=1ghz"
fails = "bench:run/test=registers"

# The host's quarantine set, which the register run goes on to test: a
# request lost between the clocks, and the revision left at 1
[[fault]]
name  = "eco1_set_request_lost_between_clocks"
patch = "tests/faults/eco1_set_request_lost_between_clocks.patch"
build = "make eco1-sources THREADS=4 GRADE=1ghz"
fails = "bench:run/test=registers"

[[fault]]
name  = "eco1_id_left_at_revision_1"
patch = "tests/faults/eco1_id_left_at_revision_1.patch"
build = "make eco1-sources THREADS=4 GRADE=1ghz"
fails = "bench:run/test=registers"

# Read latency: one added stage still meets the limit of 5 cycles, two do
# not. Goals cannot catch a fault, so the latency run's own bound does.
[[fault]]
name  = "read_pipeline_past_limit"
patch = "tests/faults/read_pipeline_past_limit.patch"
build = "make eco1-sources THREADS=4 GRADE=1ghz"
fails = "bench:run/test=latency"

# Floorplan check on the placed design
[[fault]]
name    = "table_memories_without_halo"
patch   = "tests/faults/table_memories_without_halo.patch"
needs   = ["build/1ghz/synth/websterite_sch.synth.v", "build/1ghz/layout/floorplan.def"]
build   = "make place THREADS=4 GRADE=1ghz"
command = "make check-floorplan THREADS=4 GRADE=1ghz"
says    = "FAIL keep_out_halos"

[[fault]]
name    = "clock_pins_off_west_edge"
patch   = "tests/faults/clock_pins_off_west_edge.patch"
needs   = ["build/1ghz/synth/websterite_sch.synth.v", "build/1ghz/layout/floorplan.def"]
build   = "make place THREADS=4 GRADE=1ghz"
command = "make check-floorplan THREADS=4 GRADE=1ghz"
says    = "FAIL pin_sides"

# Scan flush through the ECO's routed netlist, as in the sign-off steps
[[fault]]
name    = "scan_stitch_wrong_neighbour"
patch   = "tests/faults/scan_stitch_wrong_neighbour.patch"
needs   = ["build/1ghz/synth/websterite_sch.synth.v", "build/1ghz/layout/floorplan.odb", "build/1ghz/layout/scan_swap.odb", "build/1ghz/eco1/synth/websterite_sch.synth.v"]
build   = "make eco1-layout THREADS=4 GRADE=1ghz"
command = "make eco1-scan-flush THREADS=4 GRADE=1ghz"
says    = "SCAN FLUSH FAIL"
