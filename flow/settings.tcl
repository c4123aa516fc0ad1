# ============================================================================
# settings.tcl: floorplan, placement and scan settings
# ============================================================================

# Outline, fixed at RTL freeze (Websterite-SCH Specification, section 10).
# The frozen netlist's cells and macros fill 48% of this 3:2 core, and a
# later netlist cannot move it. The pin margin is 2.16 um on every side, so
# the die is 267.192 x 179.550 um.
set core_width       262.872
set core_height      175.230
set pin_margin       2.160
set core_utilization 0.48
set core_aspect      1.5

# Floorplan
set macro_halo       1.5
set bank_channel     14.0
set group_gap        8.0
set north_strip      10.0
set south_strip      8.0
set side_strip       12.0
set table_gap        10.0
set tap_distance     25

# Routing
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}

# Power grid
set bank_strap_pitch  5.400
set table_strap_pitch 5.400

# Placement
set place_density    0.55

# Scan
set scan_chain_count 10

# Speed grade
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grade_$::env(GRADE).tcl
}
