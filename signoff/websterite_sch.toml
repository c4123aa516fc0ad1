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

# One SDC serves both modes and picks its settings from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/websterite_sch.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/websterite_sch.sdc"]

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
