# ============================================================================
# spares.tcl: spare cell sets over the placed rows
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set out $::env(SPARES_BUILD)
file mkdir $out

read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_thread_count $threads

# The plan of revision 3 unless the make names another
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
    source $::env(SPARE_SETTINGS)
} else {
    source flow/spare_settings.tcl
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ============================================================================
# Free area and control registers
# ============================================================================

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_w [expr {[microns [$core xMax]] - $core_x}]
set core_h [expr {[microns [$core yMax]] - $core_y}]

# Macros with their halo and a set's own width beside them
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set margin [expr {$macro_halo + 2.0}]
    lappend keep_out [list \
        [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
        [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc kept_out {x y} {
    global keep_out
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc control_register {name} {
    global control_units
    foreach pattern $control_units {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Registers by quarter tile
set quarter [expr {$spare_pitch / 2.0}]
set registers [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    lassign [$inst getLocation] x y
    set key [list [expr {int(([microns $x] - $core_x) / $quarter)}] [expr {int(([microns $y] - $core_y) / $quarter)}]]
    set is_control [control_register [$inst getName]]
    if {[dict exists $registers $key]} {
        lassign [dict get $registers $key] all control
    } else {
        lassign {0 0} all control
    }
    dict set registers $key [list [expr {$all + 1}] [expr {$control + $is_control}]]
}

# Registers of the units that a plan gives a second set in each quarter
# tile that holds enough of them (none in revision 3's plan)
set reach_registers [dict create]
if {[info exists reach_units]} {
    foreach inst $scan_flops {
        set in_unit 0
        foreach pattern $reach_units {
            if {[string match $pattern [$inst getName]]} { set in_unit 1 }
        }
        if {!$in_unit} continue
        lassign [$inst getLocation] x y
        dict incr reach_registers [list [expr {int(([microns $x] - $core_x) / $quarter)}] [expr {int(([microns $y] - $core_y) / $quarter)}]]
    }
}

# ============================================================================
# Set sites
# ============================================================================

# Base sites at tile centres, dense sites at quarter-tile centres
set sites {}
set columns [expr {int(ceil($core_w / $spare_pitch))}]
set rows [expr {int(ceil($core_h / $spare_pitch))}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_x + ($column + 0.5) * $spare_pitch}]
        set y [expr {$core_y + ($row + 0.5) * $spare_pitch}]
        if {$x < $core_x + $core_w - 2.0 && $y < $core_y + $core_h - 2.0 && ![kept_out $x $y]} {
            lappend sites [list base $x $y 0]
        }
    }
}
set quarter_columns [expr {int(ceil($core_w / $quarter))}]
set quarter_rows [expr {int(ceil($core_h / $quarter))}]
for {set column 0} {$column < $quarter_columns} {incr column} {
    for {set row 0} {$row < $quarter_rows} {incr row} {
        if {![dict exists $registers [list $column $row]]} continue
        lassign [dict get $registers [list $column $row]] all control
        if {$control < $control_minimum || $control < $control_share * $all} continue
        set x [expr {$core_x + ($column + 0.5) * $quarter}]
        set y [expr {$core_y + ($row + 0.5) * $quarter}]
        if {$x < $core_x + $core_w - 2.0 && $y < $core_y + $core_h - 2.0 && ![kept_out $x $y]} {
            lappend sites [list dense $x $y $control]

            # A second set a quarter of the tile away, over the units
            # that a plan names
            set reach [list $column $row]
            set offset [expr {$quarter / 4.0}]
            if {[dict exists $reach_registers $reach] && [dict get $reach_registers $reach] >= $reach_minimum
                    && ![kept_out [expr {$x + $offset}] [expr {$y + $offset}]]} {
                lappend sites [list dense [expr {$x + $offset}] [expr {$y + $offset}] 0]
            }
        }
    }
}

# A plan's least count over the control units holds however the registers
# fall: short of it, the control tiles with the most control registers get
# a second set, a quarter of the tile the other way
proc control_tile {x y} {
    global registers core_x core_y quarter control_minimum control_share
    set key [list [expr {int(($x - $core_x) / $quarter)}] [expr {int(($y - $core_y) / $quarter)}]]
    if {![dict exists $registers $key]} { return 0 }
    lassign [dict get $registers $key] all control
    expr {$control >= $control_minimum && $control >= $control_share * $all}
}

set over_control 0
foreach site $sites {
    if {[control_tile [lindex $site 1] [lindex $site 2]]} { incr over_control }
}
set control_least [dict get $spare_sets_minimum control]
set offset [expr {$quarter / 4.0}]
foreach site [lsort -integer -decreasing -index 3 [lsearch -all -inline -index 0 $sites dense]] {
    if {$over_control >= $control_least} break
    lassign $site kind x y
    set x [expr {$x - $offset}]
    set y [expr {$y - $offset}]
    if {[kept_out $x $y] || ![control_tile $x $y]} continue
    lappend sites [list dense $x $y 0]
    incr over_control
}
puts "spares: $over_control sets over the control units, at least $control_least planned"

# Spare flops go to the dense sites with the most control registers
set ranked [lsort -integer -decreasing -index 3 [lsearch -all -inline -index 0 $sites dense]]
set flop_sites {}
foreach site [lrange $ranked 0 [expr {$spare_flops - 1}]] {
    lappend flop_sites [lrange $site 1 2]
}
if {[llength $flop_sites] < $spare_flops} {
    error "spares: only [llength $flop_sites] dense sites for $spare_flops spare flops"
}

# ============================================================================
# Cells
# ============================================================================

proc new_cell {name master_name x y} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_pins {inst} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend pins $pin }
    }
    return $pins
}

set index 0
set spare_insts {}
set flop_insts {}
set counts [dict create base 0 dense 0]
foreach site $sites {
    lassign $site kind x y
    set prefix [format "spare_%03d" $index]
    dict incr counts $kind

    set tie_low [new_cell ${prefix}_tie_low $tie_low_cell $x $y]
    set tie_high [new_cell ${prefix}_tie_high $tie_high_cell $x $y]
    set tie_net [odb::dbNet_create $block ${prefix}_zero]
    [$tie_low findITerm L] connect $tie_net
    lappend spare_insts $tie_low $tie_high

    foreach {label master_name} $set_cells {
        set inst [new_cell ${prefix}_$label $master_name $x $y]
        foreach pin [input_pins $inst] { $pin connect $tie_net }
        lappend spare_insts $inst
    }

    if {[lsearch -exact $flop_sites [list $x $y]] >= 0} {
        set flop [new_cell ${prefix}_flop $flop_cell $x $y]
        [$flop findITerm D] connect $tie_net
        lappend flop_insts $flop
    }

    $tie_net setDoNotTouch 1
    incr index
}

# Gates and ties are held against repair; flops stay free, because the
# clock tree builder stops on a held sink
foreach inst $spare_insts { $inst setDoNotTouch 1 }

# ============================================================================
# Spare flops: clock root, scan enable and chains
# ============================================================================

# Chains from the placement stage, by flop name
set chains {}
set chain_file [open $build/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> number scan_in scan_out length]} {
        lappend chains [list $number $scan_in $scan_out {}]
    } else {
        lset chains end 3 [concat [lindex $chains end 3] [list $line]]
    }
}
close $chain_file
set added [lrepeat [llength $chains] 0]

set clock_net [[$block findBTerm clk] getNet]

foreach flop $flop_insts {
    lassign [$flop getLocation] flop_x flop_y

    # Nearest chain member on the clock root, in a chain that still takes one
    set best {}
    set best_distance 1e30
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {[lindex $added $chain] >= $flops_per_chain} continue
        set position 0
        foreach name [lindex $chains $chain 3] {
            set member [$block findInst $name]
            if {[[$member findITerm CLK] getNet] eq $clock_net} {
                lassign [$member getLocation] x y
                set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $chain $position $member]
                }
            }
            incr position
        }
    }
    if {$best eq ""} { error "spares: no chain member for [$flop getName]" }
    lassign $best chain position member

    # The spare goes in ahead of the member
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$member findITerm SE] getNet]
    set member_in [$member findITerm SI]
    set previous [$member_in getNet]
    $member_in disconnect
    [$flop findITerm SI] connect $previous
    set hop [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm QN] connect $hop
    $member_in connect $hop

    set order [lindex $chains $chain 3]
    lset chains $chain 3 [linsert $order $position [$flop getName]]
    lset added $chain [expr {[lindex $added $chain] + 1}]
}

global_connect

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
check_placement -verbose

set chain_out [open $out/scan_chains.txt w]
foreach chain $chains {
    lassign $chain number scan_in scan_out order
    puts $chain_out "chain $number $scan_in $scan_out [llength $order]"
    foreach name $order { puts $chain_out $name }
}
close $chain_out

# Every spare outside the keep-out
set inside 0
foreach inst [concat $spare_insts $flop_insts] {
    set box [$inst getBBox]
    foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] {
        lassign $corner x y
        foreach macro [$block getInsts] {
            if {[[$macro getMaster] getType] ne "BLOCK"} continue
            set macro_box [$macro getBBox]
            set halo [dbu $macro_halo]
            if {$x > [$macro_box xMin] - $halo && $x < [$macro_box xMax] + $halo
                    && $y > [$macro_box yMin] - $halo && $y < [$macro_box yMax] + $halo} {
                incr inside
            }
        }
    }
}
if {$inside} { error "spares: $inside spare cell corners inside a macro halo" }

write_db $out/place.odb
write_def $out/place.def
write_verilog -remove_cells {TAPCELL*} $out/place.v

set lengths [lmap chain $chains { llength [lindex $chain 3] }]
set spare_area 0.0
foreach inst [concat $spare_insts $flop_insts] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares: %d sets (%d base, %d dense), %d logic and tie cells, %d flops, %.1f um2" \
    $index [dict get $counts base] [dict get $counts dense] [llength $spare_insts] [llength $flop_insts] $spare_area]
puts "spares: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
