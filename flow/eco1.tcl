# ============================================================================
# eco1.tcl: functional ECO 1 on the released routed database
# ============================================================================

source flow/kit.tcl
set start  $::env(ECO_START)
set build  $::env(ECO_BUILD)
set chains_in $::env(ECO_CHAINS)

read_db $start
source flow/timing.tcl
read_constraints 1
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# State before the change
# ============================================================================

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] \
                          [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
proc fill_cell {inst} {
    return [string match {[DF][EI][CL]*} [[$inst getMaster] getName]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} continue
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Fill and decaps go, and finish.tcl fills the rows again
set fill_removed 0
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco1: $fill_removed fill and decap cells removed"

# The router follows every edit from here on
global_route -start_incremental

# ============================================================================
# New cells
# ============================================================================

# A new register is made as the scan flop that scan_swap.tcl would give it
proc layout_master {master_name} {
    global db
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        set master_name "SDF${edge}x${drive}_ASAP7_75t_${flavour}"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
    }
    return $master
}

# The database keeps the brackets of a register's name escaped, as the
# netlist reader left them, and the new registers follow that
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set new_insts [dict create]
set new_registers {}
set net_index 0
foreach cell $eco_cells {
    lassign $cell name master_name kind
    set name [db_name $name]
    if {[$block findInst $name] ne "NULL"} {
        error "eco1: $name exists already"
    }
    set inst [odb::dbInst_create $block [layout_master $master_name] $name]
    dict set new_insts $name $inst
    if {$kind eq "register"} { lappend new_registers $inst }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "eco1_net_$net_index"]
            incr net_index
            $iterm connect $net
        }
    }
}

# Net that a patch source names
proc source_net {source} {
    global block new_insts
    lassign $source kind name pin
    switch $kind {
        new {
            set iterm [[dict get $new_insts [db_name $name]] findITerm $pin]
        }
        pin {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco1: source cell $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco1: port $name has no net"
            }
            return [$bterm getNet]
        }
        default {
            error "eco1: source $source cannot be made"
        }
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco1: source pin $name/$pin has no net"
    }
    return $net
}

# Clock pins wait for a leaf of the tree, found once the cells are placed
set clock_sources [dict create]
foreach input $eco_inputs {
    lassign $input name pin source
    set name [db_name $name]
    set iterm [[dict get $new_insts $name] findITerm $pin]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set clock_sources $name $source
        continue
    }
    $iterm connect [source_net $source]
}

# Changed register inputs: the old cone is cut off and swept below
set cut_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin source
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco1: register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
    if {$old_net ne "NULL"} { lappend cut_nets $old_net }
}

# ============================================================================
# Dead gates
# ============================================================================

# A combinational cell whose outputs drive nothing goes, and so on back
# through its inputs
proc unloaded {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}
set removed_cells {}
proc sweep {net} {
    global removed_cells
    if {![unloaded $net]} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
                return
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            if {![$input isSpecial]} { sweep $input }
        }
    }
}
foreach net $cut_nets { sweep $net }
set planned [lmap entry $eco_dead_gates { db_name [lindex $entry 0] }]
set unplanned {}
foreach name $removed_cells {
    if {$name ni $planned} { lappend unplanned $name }
}
puts "eco1: [llength $removed_cells] dead cells removed, [llength $unplanned] of them not in the patch's list"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the placed pins it connects, taken
# over existing cells first and then over new cells placed before it
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc target_point {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set point [pin_point $other]
            if {$point ne {}} {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} { return {} }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set waiting [dict values $new_insts]
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set point [target_point $inst]
        if {$point eq {}} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco1: [llength $still] new cells connect to nothing placed"
    }
    set waiting $still
}

# Every other cell is locked, so legalization moves only the cells named
proc legalize {movable} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize $new_insts

# ============================================================================
# Clock leaves
# ============================================================================

# Root of a clock pin: back through the tree's buffers and inverters to a
# port or a clock gate
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            return "pin [$inst getName] [[$driver getMTerm] getName]"
        }
        set input NULL
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} { set input $other }
        }
        set net [$input getNet]
    }
    return ""
}

# Each new register takes the clock leaf net and the scan enable net of the
# nearest register of its clock
set registers [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_insts [$inst getName]]} continue
    set inst
}]
set leaf_report {}
foreach inst $new_registers {
    set source [dict get $clock_sources [$inst getName]]
    lassign $source kind name pin
    set wanted [expr {$kind eq "port" ? "port $name" : "pin $name $pin"}]
    lassign [pin_point [$inst findITerm CLK]] x y
    set candidates {}
    foreach other $registers {
        lassign [$other getLocation] ox oy
        lappend candidates [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
    set leaf NULL
    foreach candidate [lsort -integer -index 0 $candidates] {
        set other [lindex $candidate 1]
        if {[clock_root [$other findITerm CLK]] eq $wanted} {
            set leaf [[$other findITerm CLK] getNet]
            set enable [[$other findITerm SE] getNet]
            lappend leaf_report "[$inst getName] [$leaf getName] [format %.1f [expr {[lindex $candidate 0] / double($dbu)}]]"
            break
        }
    }
    if {$leaf eq "NULL"} {
        error "eco1: no register on clock $wanted for [$inst getName]"
    }
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
}
puts "eco1: [llength $new_registers] new registers on clock leaves, scan enable from the same neighbour"
foreach line $leaf_report { puts "eco1: leaf $line um" }

# ============================================================================
# Scan chains
# ============================================================================

# Chains as stitched by scan_chains.tcl
set chains {}
set chain_ports {}
set handle [open $chains_in]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> index scan_in scan_out]} {
        lappend chains {}
        lappend chain_ports [list $scan_in $scan_out]
    } else {
        lset chains end [concat [lindex $chains end] [list $line]]
    }
}
close $handle
set chain_count [llength $chains]

# Sizes stay within one flop: each chain first reaches the smallest even
# size, then the rest go one a chain, each new flop to the nearest member
# of a chain that still takes one
set total [expr {[tcl::mathop::+ {*}[lmap order $chains { llength $order }]] + [llength $new_registers]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set needs {}
foreach order $chains { lappend needs [expr {$base - [llength $order]}] }
foreach need $needs {
    if {$need < 0} { error "eco1: a chain is already longer than $base flops" }
}

set pairs {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set best {}
        foreach name [lindex $chains $chain] {
            lassign [[$block findInst $name] getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $name]
            }
        }
        lappend pairs [list [lindex $best 0] [$inst getName] $chain [lindex $best 1]]
    }
}
set pairs [lsort -integer -index 0 $pairs]
set placed_in [dict create]
foreach round {needed extra} {
    foreach pair $pairs {
        lassign $pair distance name chain member
        if {[dict exists $placed_in $name]} continue
        if {$round eq "needed" && [lindex $needs $chain] <= 0} continue
        if {$round eq "extra" && ([lindex $needs $chain] < 0 || $extra == 0)} continue
        if {$round eq "extra"} { incr extra -1 }
        lset needs $chain [expr {[lindex $needs $chain] - 1}]
        dict set placed_in $name [list $chain $member]
    }
}
if {[dict size $placed_in] != [llength $new_registers]} {
    error "eco1: only [dict size $placed_in] of [llength $new_registers] new flops found a chain"
}

# A new flop goes behind its member: it takes the member's successor's
# scan input net, and its own output feeds that successor
dict for {name place} $placed_in {
    lassign $place chain member
    set inst [dict get $new_insts $name]
    set order [lindex $chains $chain]
    set position [lsearch -exact $order $member]
    if {$position == [llength $order] - 1} {
        set next_term [$block findBTerm [lindex $chain_ports $chain 1]]
    } else {
        set next_term [[$block findInst [lindex $order [expr {$position + 1}]]] findITerm SI]
    }
    set scan_net [$next_term getNet]
    [$inst findITerm SI] connect $scan_net
    set output [[$inst findITerm QN] getNet]
    $next_term disconnect
    $next_term connect $output
    lset chains $chain [linsert $order [expr {$position + 1}] $name]
}

set handle [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chain_ports $chain] scan_in scan_out
    puts $handle "chain $chain $scan_in $scan_out [llength [lindex $chains $chain]]"
    foreach name [lindex $chains $chain] { puts $handle $name }
}
close $handle
set lengths [lmap order $chains { llength $order }]
puts "eco1: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# ============================================================================
# Repair of the changed nets
# ============================================================================

# Nets that the change touched, the only ones open to repair
set touched [dict create]
foreach inst [dict values $new_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}

# Unchanged cells and nets are kept out of the repair
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK")} {
        $net setDoNotTouch 1
    }
}

global_connect
estimate_parasitics -placement
foreach corner $corners {
    puts [format "eco1: before repair, setup %.1f ps and hold %.1f ps at %s" \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $corner]
}
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15

# Repair cells are new as well
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![dict exists $new_insts [$inst getName]]} {
        dict set new_insts [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
legalize $new_insts
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Repair may have removed some of the nets found before it
set routed [dict create]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set routed $name $net }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set routed $name $net
    }
}
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set touched $routed
puts "eco1: [dict size $touched] nets to route"

global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# ============================================================================
# Hold after routing
# ============================================================================

# A new flop's scan output can reach a register of the other clock, and the
# estimate before routing came out short of sign-off's there, so hold is
# repaired once more on this session's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "eco1: routed, hold %.1f ps at fast" [worst_slack -min -corner fast]]

set pins_routed [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_routed [$net getName] [net_pins $net] }
}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK")} {
        $net setDoNotTouch 1
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin 15
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set late_insts [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && ![dict exists $new_insts [$inst getName]]
            && ![fill_cell $inst]} {
        dict set late_insts [$inst getName] $inst
    }
}
set late_cells [dict size $late_insts]
if {$late_cells > 0} {
    legalize $late_insts
    check_placement -verbose
    set new_insts [dict merge $new_insts $late_insts]
}
set late_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_routed $name] || [dict get $pins_routed $name] ne [net_pins $net]} {
        dict set touched $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr late_nets
    }
}
puts "eco1: $late_cells hold buffers after routing, $late_nets nets routed again"
global_route -end_incremental
if {$late_nets > 0} {
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}

set antenna_violations [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco1: $antenna_violations antenna violations"

# ============================================================================
# Figures
# ============================================================================

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set added [expr {[dict size $new_insts]}]
set figures [open $build/eco1_figures.tcl w]
puts $figures "cells_added $added"
puts $figures "cells_removed [llength $removed_cells]"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "nets_routed [dict size $touched]"
close $figures
puts "eco1: $added cells added, [llength $removed_cells] removed, $moved moved, $resized resized, [dict size $touched] nets routed"
set removed_file [open $build/eco1_removed.txt w]
foreach name $removed_cells { puts $removed_file $name }
close $removed_file

write_db $build/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/eco_hold_$corner.rpt
    report_checks -path_delay max -corner $corner -through [get_pins -quiet eco1_*/*] \
        -group_path_count 5 > $build/eco1_paths_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -through [get_pins -quiet eco1_*/*] \
        -group_path_count 5 > $build/eco1_paths_hold_$corner.rpt
}
write_figures eco $build/eco_figures.tcl
