# ============================================================================
# place.tcl: global placement, scan stitching, repair, legal placement
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/scan_swap.odb
set block [ord::get_db_block]
foreach lib [concat [kit_libraries SS] $macro_libraries] { read_liberty $lib }
read_sdc constraints/websterite_sch.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_chains.tcl

# A buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# ============================================================================
# Repair at the slow corner
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
source flow/port_buffers.tcl
restore_port_buffers

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/place_hold.rpt
report_failing_paths -format tsv -max_count 200 -file $build/place_failing.tsv
report_design_area

# ============================================================================
# Checks
# ============================================================================

# Every endpoint timed. The synchronizers' first stages are timed by the
# resets' set_max_delay alone, which check_setup does not count.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set untimed {}
foreach line [lrange [split [string trim $unconstrained] "\n"] 1 end] {
    set pin [string trim $line]
    set starts [lsort -unique [lmap start [get_fanin -to [get_pins $pin] -startpoints_only -flat] { get_full_name $start }]]
    if {[llength $starts] && [lsearch -all -inline -not $starts *rst_n] eq ""} continue
    lappend untimed $pin
}
if {[llength $untimed]} {
    error "place: [llength $untimed] unconstrained endpoints, such as [lindex $untimed 0]"
}
with_output_to_variable clocks { check_setup -no_clock -generated_clocks -loops }
if {[string trim $clocks] ne ""} {
    error "place: $clocks"
}

# Every supply pin on its net, and both grids connected
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

source flow/metrics.tcl
write_metrics place $build/place_metrics.tcl

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v

# Routing estimate after the checkpoint: the final congestion table of the
# log gives the overflow, and the report file lists where it lies
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
