# ============================================================================
# grade_1ghz.tcl: settings of the 1 GHz grade that differ
# ============================================================================

# LVT is the default for logic, buffers and flops. SLVT stays as in release
# 1.0: the clock trunk and tree, and logic gates on the worst paths.
set grade_dont_use {*_ASAP7_75t_R}

# The four table memories carry the worst IR drop, so their M5 straps sit
# at half the core pitch
set table_strap_pitch 2.700
