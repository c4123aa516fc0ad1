# ============================================================================
# route.tcl: global route, repair, antennas and detailed route
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
set build $::env(BACKEND_BUILD)

read_db $build/cts.odb
source flow/timing.tcl
read_constraints 1
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]

# ============================================================================
# Layers
# ============================================================================

# Signals on M2 to M7 with M1 for pin access; M8 and M9 are the chip's
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The clock trunk from the entry to the center stays on M6 and M7. The last
# trunk buffer drives the tree, whose nets keep the clock layers.
set trunk_buffers {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_buffer_* [$inst getName]]} {
        lappend trunk_buffers [$inst getName]
    }
}
set trunk_buffers [lsort -dictionary $trunk_buffers]
if {[llength $trunk_buffers] < 2} {
    error "route: the clock trunk has [llength $trunk_buffers] buffers"
}
set trunk_nets [lmap name [lrange $trunk_buffers 0 end-1] {
    [[[$block findInst $name] findITerm Y] getNet] getName
}]
route_nets_on_layers $trunk_nets {M6 M7}

# ============================================================================
# Global route and repair
# ============================================================================

# Without -allow_congestion any overflow left stops the stage here
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# The ECO stage takes the last few picoseconds of hold on extracted wires,
# at a tenth of the buffers that a wider margin here adds
set setup_margin 10
set hold_margin  10

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/port_buffers.tcl
restore_port_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/global_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/global_hold_$corner.rpt
}
write_figures global_route $build/global_route_figures.tcl

# Detailed routing only starts near timing closure
set setup_floor -25
if {[worst_slack -max -corner slow] < $setup_floor} {
    error "route: setup misses by more than [expr {-$setup_floor}] ps on global routes"
}

# ============================================================================
# Antennas
# ============================================================================

# The kit's LEF has no antenna rules, so the check finds nothing there; the
# repair stays in case a later LEF brings them
set antenna_violations [check_antennas -report_file $build/global_antenna.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build/route_drc.rpt -verbose 1

set drc_markers [router_markers $build/route_drc.rpt]
set antenna_violations [check_antennas -report_file $build/route_antenna.rpt]
puts "route: $drc_markers router markers, $antenna_violations antenna violations"

write_db $build/route.odb
write_def $build/route.def
