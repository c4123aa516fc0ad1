# ============================================================================
# cts.tcl: clock trunk, balanced tree and repair at both corners
# ============================================================================

source flow/kit.tcl
set layout $::env(FLOW_BUILD)
set build $::env(BACKEND_BUILD)

read_db $layout/place.odb
source flow/timing.tcl
read_constraints 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ============================================================================
# Clock entry
# ============================================================================

# The clock enters on the west edge near the southwest corner
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set entry_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set core [$block getCoreArea]
set die [$block getDieArea]
set trunk_x [expr {[microns [$core xMin]] + 2.0}]
set center_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# The lite clock gate stands beside the entry, so lite_clk leaves the clk
# net before the trunk. A gate that placement took farther is moved back to
# the entry row. It is held there, as the tree builder would otherwise move
# it towards its registers.
set lite_gate {}
foreach iterm [$clock_net getITerms] {
    if {[string match u_lite_clock_gate* [[$iterm getInst] getName]]} {
        set lite_gate [$iterm getInst]
    }
}
if {$lite_gate eq ""} {
    error "cts: the lite clock gate is not on the clk net"
}
lassign [$lite_gate getLocation] gate_x gate_y
set gate_distance [expr {abs([microns $gate_x] - $trunk_x) + abs([microns $gate_y] - $entry_y)}]
if {$gate_distance > 20.0} {
    set site_width 0.054
    set entry_row ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box yMin]] <= $entry_y && $entry_y < [microns [$box yMax]]
                && [microns [$box xMin]] < $trunk_x} {
            set entry_row $row
        }
    }
    if {$entry_row eq ""} {
        error "cts: no row at the clock entry for the lite clock gate"
    }
    $lite_gate setOrient [$entry_row getOrient]
    $lite_gate setLocation [expr {round(round(($trunk_x + 6.0) / $site_width) * $site_width * $dbu)}] \
        [[$entry_row getBBox] yMin]
    puts [format "cts: lite clock gate moved %.1f um back to the entry" $gate_distance]
}
$lite_gate setPlacementStatus FIRM

# ============================================================================
# Trunk
# ============================================================================

# Three buffers carry clk from the entry north along the west strip to the
# center row, then east along the center row to the middle of the die. The
# tree is built below the last one. The router keeps the trunk on M6 and M7.
#
# Trunk and tree are SLVT, which cuts the insertion delay by a seventh. The
# kit's bar on SLVT buffers is lifted for these cells alone and comes back
# after the tree, so repair still buffers data in LVT and RVT.
set clock_cells {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
unset_dont_use $clock_cells
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_points [list \
    [list $trunk_x $entry_y] \
    [list $trunk_x $center_y] \
    [list $center_x $center_y]]

set loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $lite_gate} {
        lappend loads [sta::db_to_sta_pin $iterm]
    }
}
set trunk_buffers {}
set index 0
foreach point $trunk_points {
    if {$index == 0} {
        set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location $point \
            -buffer_name clock_trunk_buffer -net_name clock_trunk]
    } else {
        set buffer [insert_buffer -buffer_cell $trunk_cell -net [$trunk_net getName] -location $point \
            -buffer_name clock_trunk_buffer -net_name clock_trunk]
    }
    set buffer [$block findInst [get_full_name $buffer]]
    set trunk_net [[$buffer findITerm Y] getNet]
    lappend trunk_buffers $buffer
    incr index
}

# Each buffer drives the net of its own number, from the entry on
set trunk_nets {}
set index 0
foreach buffer $trunk_buffers {
    $buffer rename clock_trunk_buffer_$index
    [[$buffer findITerm Y] getNet] rename clock_trunk_$index
    lappend trunk_nets clock_trunk_$index
    set_dont_touch [$buffer getName]
    incr index
}
set tree_root [lindex $trunk_nets end]
puts "cts: trunk [join $trunk_nets { -> }], tree below $tree_root"

# ============================================================================
# Tree
# ============================================================================

# BUFx12-class buffers, with skew bounded so that the builder does not
# trade it for slack. Each SRAM clock pin gets a leaf buffer of its own on
# the register tree, since its 25 fF would slow a shared leaf.
clock_tree_synthesis -buf_list $clock_cells -max_skew 40
set_dont_use $dont_use_cells

read_constraints 1
estimate_parasitics -placement

# Every SRAM clock pin must arrive within the registers' spread, give or
# take 10 ps, which a separate macro tree would miss by far
set register_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macro_arrivals [list [get_full_name $pin] $arrival]
    } else {
        lappend register_arrivals $arrival
    }
}
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
foreach entry $macro_arrivals {
    lassign $entry name arrival
    if {$arrival < $earliest - 10.0 || $arrival > $latest + 10.0} {
        error [format "cts: %s arrives at %.1f ps, outside the registers' %.1f to %.1f ps" \
            $name $arrival $earliest $latest]
    }
}
puts [format "cts: %d SRAM clock pins within the registers' %.1f to %.1f ps" \
    [llength $macro_arrivals] $earliest $latest]

# ============================================================================
# Repair at both corners
# ============================================================================

# Margins leave room for the routed wires. Port inputs are timed from the
# mean clock arrival, so every input register clocked later than the mean
# takes hold buffers here. A revision laid out again may ask for a wider
# setup margin (CTS_SETUP_MARGIN, in ps).
set setup_margin 20
if {[info exists ::env(CTS_SETUP_MARGIN)] && $::env(CTS_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(CTS_SETUP_MARGIN)
}
set hold_margin  15

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/port_buffers.tcl
restore_port_buffers
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
foreach corner $corners {
    report_clock_latency -corner $corner > $build/cts_latency_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area
write_figures cts $build/cts_figures.tcl

write_db $build/cts.odb
