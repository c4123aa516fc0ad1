# ============================================================================
# bad_settings.tcl: flow settings that break the floorplan targets
# ============================================================================

set core_width       240.030
set core_height      160.110
set pin_margin       2.160
set core_utilization 0.60
set core_aspect      1.0
set macro_halo       0.5
set signal_layers    {M2 M9}
set clock_layers     {M4 M8}
set scan_chain_count 8
