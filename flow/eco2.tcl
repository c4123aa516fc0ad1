# ============================================================================
# eco2.tcl: metal-only ECO 2 on revision 3's spare cells
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
source flow/spare_settings.tcl
set start $::env(ECO_START)
set build $::env(ECO_BUILD)
file mkdir $build

read_db $start
source flow/timing.tcl
read_constraints 1
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New wires stay on these layers; M6, M7 and the vias that reach them keep
# every shape of revision 3
set eco_layers {M2 M5}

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

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

source $::env(LAYOUT_HOOKS)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# ============================================================================
# Free spares
# ============================================================================

# A spare is free while its output is open; the two inverters of a set are
# one kind
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> set_name label]} continue
    if {$label in {tie_low tie_high flop}} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {$used} continue
    dict lappend free [regsub {_[ab]$} $label ""] $inst
}
puts "eco2: free spares [join [lmap {label insts} $free { format "%d %s" [llength $insts] $label }] {, }]"

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Anchors of the patch gates
# ============================================================================

# A gate's anchor is the mean of the cells that it reads and feeds; gates
# between patch gates only take their neighbours' anchors, which a few
# rounds settle
set neighbours [dict create]
set fixed_points [dict create]
foreach gate $spare_gates {
    set name [lindex $gate 0]
    dict set neighbours $name {}
    dict set fixed_points $name {}
}
proc add_point {name point} {
    global fixed_points
    dict lappend fixed_points $name $point
}
foreach input $spare_inputs {
    lassign $input name pin source
    lassign $source kind source_name source_pin
    switch $kind {
        new { dict lappend neighbours $name $source_name; dict lappend neighbours $source_name $name }
        pin { add_point $name [center [$block findInst [db_name $source_name]]] }
        port {
            set box [[lindex [[$block findBTerm $source_name] getBPins] 0] getBBox]
            add_point $name [list [$box xMin] [$box yMin]]
        }
    }
}
foreach endpoint $spare_endpoints {
    lassign $endpoint name pin source
    if {[lindex $source 0] eq "new"} {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "eco2: register $name is not in the layout" }
        add_point [lindex $source 1] [center $inst]
    }
}

set anchors [dict create]
dict for {name points} $fixed_points {
    if {[llength $points]} {
        dict set anchors $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
                                     [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    set next $anchors
    dict for {name points} $fixed_points {
        set all $points
        foreach other [dict get $neighbours $name] {
            if {[dict exists $anchors $other]} { lappend all [dict get $anchors $other] }
        }
        if {[llength $all]} {
            dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $all { lindex $p 0 }]] / [llength $all]}] \
                                      [expr {[tcl::mathop::+ {*}[lmap p $all { lindex $p 1 }]] / [llength $all]}]]
        }
    }
    set anchors $next
}

# ============================================================================
# Spares taken into use
# ============================================================================

# Gates with the most fixed neighbours choose first, each the nearest free
# spare of its kind
set order [lsort -integer -decreasing -index 1 [lmap gate $spare_gates {
    list [lindex $gate 0] [llength [dict get $fixed_points [lindex $gate 0]]] [lindex $gate 1]
}]]
set taken [dict create]
set distances {}
foreach entry $order {
    lassign $entry name weight label
    if {![dict exists $anchors $name]} { error "eco2: patch gate $name reaches no placed cell" }
    lassign [dict get $anchors $name] x y
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free $label] {
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco2: no free spare $label for $name" }
    dict set free $label [lsearch -all -inline -not -exact [dict get $free $label] $best]
    dict set taken $name $best
    lappend distances [expr {$best_distance / double($dbu)}]
}
puts [format "eco2: %d spares taken, %.1f um from their anchors at most, %.1f um on average" \
    [dict size $taken] [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]

# ============================================================================
# Wire length of the choice
# ============================================================================

# The first choice takes each gate alone, so gates of one cone can land in
# sets far apart. Moves to free spares and swaps of like gates follow while
# they shorten the Manhattan length from each gate to the pins it connects.
set spare_point [dict create]
dict for {label insts} $free {
    foreach inst $insts { dict set spare_point $inst [center $inst] }
}
dict for {name inst} $taken { dict set spare_point $inst [center $inst] }
set gate_label [dict create]
foreach gate $spare_gates { dict set gate_label [lindex $gate 0] [lindex $gate 1] }

# Wires between patch gates weigh more than those to old cells, so that a
# cone's gates close up and its long wires come at its inputs
set chain_weight 4

proc gate_cost {name point} {
    global fixed_points neighbours taken spare_point chain_weight
    lassign $point x y
    set cost 0
    foreach fixed [dict get $fixed_points $name] {
        incr cost [expr {abs([lindex $fixed 0] - $x) + abs([lindex $fixed 1] - $y)}]
    }
    foreach other [dict get $neighbours $name] {
        lassign [dict get $spare_point [dict get $taken $other]] ox oy
        incr cost [expr {$chain_weight * (abs($ox - $x) + abs($oy - $y))}]
    }
    return $cost
}
proc total_cost {} {
    global taken spare_point
    set cost 0
    dict for {name inst} $taken { incr cost [gate_cost $name [dict get $spare_point $inst]] }
    return $cost
}

set before_cost [total_cost]
for {set round 0} {$round < 8} {incr round} {
    set improved 0
    foreach name [dict keys $taken] {
        set inst [dict get $taken $name]
        set label [dict get $gate_label $name]
        set here [gate_cost $name [dict get $spare_point $inst]]
        set best_inst ""
        set best_gain 0
        foreach candidate [dict get $free $label] {
            set gain [expr {$here - [gate_cost $name [dict get $spare_point $candidate]]}]
            if {$gain > $best_gain} {
                set best_gain $gain
                set best_inst $candidate
            }
        }
        if {$best_inst ne ""} {
            dict set free $label [concat [lsearch -all -inline -not -exact [dict get $free $label] $best_inst] [list $inst]]
            dict set taken $name $best_inst
            incr improved
            continue
        }
        foreach other [dict keys $taken] {
            set other_inst [dict get $taken $other]
            if {$other eq $name || [dict get $gate_label $other] ne $label} continue
            if {$other in [dict get $neighbours $name]} continue
            set old [expr {$here + [gate_cost $other [dict get $spare_point $other_inst]]}]
            set new [expr {[gate_cost $name [dict get $spare_point $other_inst]] + [gate_cost $other [dict get $spare_point $inst]]}]
            if {$new < $old} {
                dict set taken $name $other_inst
                dict set taken $other $inst
                incr improved
                break
            }
        }
    }
    if {$improved == 0} break
}
puts [format "eco2: weighted wire length of the choice %.0f um, %.0f um before the moves" \
    [expr {[total_cost] / double($dbu)}] [expr {$before_cost / double($dbu)}]]

# Taken spares become logic, and the tie nets are edited
dict for {name inst} $taken { $inst setDoNotTouch 0 }
set tie_nets [lmap net [$block getNets] { expr {[regexp {^spare_\d+_(zero|one)$} [$net getName]] ? $net : [continue]} }]
foreach net $tie_nets { $net setDoNotTouch 0 }

# Outputs first, so that patch gates can read each other
set net_index 0
dict for {name inst} $taken {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "eco2_net_$net_index"]
            incr net_index
            $iterm connect $net
        }
    }
}

# ============================================================================
# Held layers
# ============================================================================

# A net with wires or vias on a held layer must not change, and a new load
# would make the router route it again. Such a source is read from an equal
# net behind buffers or an inverter pair that has none.
source flow/held_layers.tcl

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# Nets of the same value or its inverse: through buffers and inverters
# either way, each with its parity
proc equal_nets {net} {
    set found [dict create $net 0]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current parity depth
        if {$depth > 6} continue
        set steps {}
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set flip [string match INV* $master]
            if {!$flip && ![string match BUF* $master]} continue
            if {[$iterm isInputSignal]} {
                lappend steps [list [[cell_output $inst] getNet] [expr {$parity ^ $flip}]]
            } else {
                lappend steps [list [[cell_input $inst] getNet] [expr {$parity ^ $flip}]]
            }
        }
        foreach step $steps {
            lassign $step next next_parity
            if {$next eq "NULL" || [dict exists $found $next]} continue
            if {[$next getSigType] eq "CLOCK"} continue
            dict set found $next $next_parity
            lappend queue [list $next $next_parity [expr {$depth + 1}]]
        }
    }
    return $found
}

# A register's output with held wires and no equal net without comes from
# the nearest spare flop, which takes the register's data input and keeps
# its place in the scan chain
set flops_taken {}
proc flop_copy {net} {
    global block flops_taken
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set register [$driver getInst]
    if {![string match SDF* [[$register getMaster] getName]]} {
        error "eco2: [$net getName] has wires on a held layer, no equal net without, and no register driver"
    }
    set data [[$register findITerm D] getNet]
    lassign [center $register] x y
    set best NULL
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]] || [$inst getName] in $flops_taken} continue
        if {[held_shapes [[$inst findITerm QN] getNet]]} continue
        lassign [center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco2: no free spare flop for [$register getName]" }
    lappend flops_taken [$best getName]
    set data [held_free_tap $data $best]
    set input [$best findITerm D]
    $input disconnect
    $input connect $data
    puts [format "eco2: %s copies %s, %.1f um away" [$best getName] [$register getName] [expr {$best_distance / 1000.0}]]
    return [[$best findITerm QN] getNet]
}

# The nearest equal net without held wires; an inverse one is read through
# a free spare inverter beside its driver
set tap_inverters 0
set tap_cache [dict create]
proc held_free_tap {net spare} {
    global free block net_index tap_inverters tap_cache
    if {![held_shapes $net]} { return $net }
    if {[dict exists $tap_cache [$net getName]]} { return [dict get $tap_cache [$net getName]] }
    lassign [center $spare] x y
    set best NULL
    set best_parity 0
    set best_distance 1e30
    dict for {candidate parity} [equal_nets $net] {
        if {[held_shapes $candidate]} continue
        foreach iterm [$candidate getITerms] {
            lassign [center [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y) + $parity * 20000}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_parity $parity
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        set copy [flop_copy $net]
        dict set tap_cache [$net getName] $copy
        return $copy
    }
    if {!$best_parity} {
        dict set tap_cache [$net getName] $best
        return $best
    }

    set driver NULL
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [center $driver] dx dy
    set inverter ""
    set gap_best 1e30
    foreach inst [dict get $free inv] {
        lassign [center $inst] ix iy
        set gap [expr {abs($ix - $dx) + abs($iy - $dy)}]
        if {$gap < $gap_best} {
            set inverter $inst
            set gap_best $gap
        }
    }
    if {$inverter eq ""} { error "eco2: no free spare inverter" }
    dict set free inv [lsearch -all -inline -not -exact [dict get $free inv] $inverter]
    $inverter setDoNotTouch 0
    set input [cell_input $inverter]
    $input disconnect
    $input connect $best
    set output [odb::dbNet_create $block "eco2_net_$net_index"]
    incr net_index
    [cell_output $inverter] connect $output
    incr tap_inverters
    dict set tap_cache [$net getName] $output
    return $output
}

# Net that a patch source names; a constant comes from the spare's own set
proc source_net {source spare} {
    global block taken tap_inverters
    lassign $source kind name pin
    switch $kind {
        new {
            return [[[dict get $taken $name] findITerm $pin] getNet]
        }
        pin {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "eco2: source cell $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco2: source pin $name/$pin has no net" }
            return [held_free_tap $net $spare]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco2: port $name has no net" }
            return [$bterm getNet]
        }
        const {
            regexp {^(spare_\d+)_} [$spare getName] -> set_name
            if {$name eq "0"} {
                return [[[$block findInst ${set_name}_tie_low] findITerm L] getNet]
            }
            set tie [[$block findInst ${set_name}_tie_high] findITerm H]
            if {[$tie getNet] eq "NULL"} {
                $tie connect [odb::dbNet_create $block "${set_name}_one"]
            }
            return [$tie getNet]
        }
    }
    error "eco2: source $source cannot be made"
}

# A register output that the patch reads from far feeds the patch through
# a spare buffer beside the register, so that the old paths from it keep
# their load
set isolate_distance [expr {round(40.0 * $dbu)}]
set reach [dict create]
foreach input $spare_inputs {
    lassign $input name pin source
    if {[lindex $source 0] ne "pin"} continue
    lassign [center [$block findInst [db_name [lindex $source 1]]]] x y
    lassign [center [dict get $taken $name]] sx sy
    dict incr reach $source [expr {abs($sx - $x) + abs($sy - $y)}]
}
set buffered [dict create]
dict for {source distance} $reach {
    set driver [$block findInst [db_name [lindex $source 1]]]
    if {![[$driver getMaster] isSequential] || $distance < $isolate_distance} continue
    lassign [center $driver] x y
    set best ""
    set best_distance 1e30
    foreach inst [dict get $free buf] {
        lassign [center $inst] bx by
        set gap [expr {abs($bx - $x) + abs($by - $y)}]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "eco2: no free spare buffer for [join $source /]" }
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $best]
    $best setDoNotTouch 0
    set input [$best findITerm A]
    $input disconnect
    $input connect [source_net $source $best]
    set net [odb::dbNet_create $block "eco2_net_$net_index"]
    incr net_index
    [$best findITerm Y] connect $net
    dict set buffered $source $net
    dict set taken "buffer_[dict size $buffered]" $best
}
puts "eco2: [dict size $buffered] old nets feed the patch through a spare buffer"

foreach input $spare_inputs {
    lassign $input name pin source
    set spare [dict get $taken $name]
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    if {[dict exists $buffered $source]} {
        $iterm connect [dict get $buffered $source]
    } else {
        $iterm connect [source_net $source $spare]
    }
}

# Tie net of the set nearest to a cell
proc nearest_tie {inst value} {
    global block
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    foreach tie [$block getInsts] {
        if {![regexp {^(spare_\d+)_tie_low$} [$tie getName] -> set_name]} continue
        lassign [center $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best $set_name
            set best_distance $distance
        }
    }
    if {$value == 0} {
        return [[[$block findInst ${best}_tie_low] findITerm L] getNet]
    }
    set tie [[$block findInst ${best}_tie_high] findITerm H]
    if {[$tie getNet] eq "NULL"} {
        $tie connect [odb::dbNet_create $block "${best}_one"]
    }
    return [$tie getNet]
}

# A register input whose old net has wires on a held layer keeps that net.
# Where the net's driver and its other loads fall idle, the driver is set
# to pass one input through, with the others tied, and that input reads
# the new logic.
set idle_gates [lmap entry $spare_idle_gates { db_name [lindex $entry 0] }]
set reused {}
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    set output [cell_output $inst]
    set function [get_property [lindex [get_lib_pins */$master/[[$output getMTerm] getName]] 0] function]
    set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    set test [regsub -all {\m([A-Za-z]\w*)\M} [string map {* && + ||} $function] {$value(\1)}]
    foreach invert {0 1} {
        foreach pin $pins {
            set others [lsearch -all -inline -not -exact $pins $pin]
            for {set bits 0} {$bits < (1 << [llength $others])} {incr bits} {
                set index 0
                foreach other $others {
                    set value($other) [expr {($bits >> $index) & 1}]
                    incr index
                }
                set value($pin) 0
                set low [expr $test]
                set value($pin) 1
                set high [expr $test]
                if {$low == $invert && $high == !$invert} {
                    set ties {}
                    foreach other $others { lappend ties $other $value($other) }
                    return [list $pin $invert $ties]
                }
            }
        }
    }
    return {}
}

proc reuse_driver {old net} {
    global idle_gates block reused free net_index
    set driver NULL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver getName] ni $idle_gates} { return 0 }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && [$inst getName] ni $idle_gates} { return 0 }
    }
    set setting [pass_through $driver]
    if {$setting eq {}} { return 0 }
    lassign $setting pin invert ties
    if {$invert} {
        set inverter [lindex [dict get $free inv] 0]
        lassign [center $driver] dx dy
        set gap_best 1e30
        foreach inst [dict get $free inv] {
            lassign [center $inst] ix iy
            set gap [expr {abs($ix - $dx) + abs($iy - $dy)}]
            if {$gap < $gap_best} {
                set inverter $inst
                set gap_best $gap
            }
        }
        dict set free inv [lsearch -all -inline -not -exact [dict get $free inv] $inverter]
        $inverter setDoNotTouch 0
        [cell_input $inverter] disconnect
        [cell_input $inverter] connect $net
        set net [odb::dbNet_create $block "eco2_net_$net_index"]
        incr net_index
        [cell_output $inverter] connect $net
    }
    set input [$driver findITerm $pin]
    $input disconnect
    $input connect $net
    foreach {other value} $ties {
        set iterm [$driver findITerm $other]
        $iterm disconnect
        $iterm connect [nearest_tie $driver $value]
    }
    lappend reused [$driver getName]
    return 1
}

# Changed register inputs; the rest of the old cone stays in place, idle
foreach endpoint $spare_endpoints {
    lassign $endpoint name pin source
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    set spare [expr {[lindex $source 0] eq "new" ? [dict get $taken [lindex $source 1]] : ""}]
    set net [source_net $source $spare]
    set old [$iterm getNet]
    if {$old ne "NULL" && [held_shapes $old] && [reuse_driver $old $net]} continue
    $iterm disconnect
    $iterm connect $net
}
puts "eco2: [llength $reused] idle drivers pass the new logic to register inputs with held wires: [join $reused {, }]"
puts "eco2: $tap_inverters held sources read through a spare inverter"

foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(zero|one)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# A net that only gains loads keeps its wires, which the router extends to
# the new pins; a net that lost a pin is routed again, since its old wire
# still reaches that pin
set touched [dict create]
set extended 0
set net_kinds {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
        set lost 1
        if {[dict exists $nets_before $name]} {
            set now [net_pins $net]
            set lost [llength [lmap pin [dict get $nets_before $name] { expr {$pin in $now ? [continue] : $pin} }]]
        }
        lappend net_kinds "$name [expr {![dict exists $nets_before $name] ? "new" : $lost ? "lost" : "gained"}]"
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {$lost} {
            odb::dbWire_destroy $wire
        } else {
            incr extended
        }
    }
}
puts "eco2: $extended nets keep their wires and gain loads"
set handle [open $build/eco2_nets.txt w]
puts $handle [join $net_kinds "\n"]
close $handle
# Every signal net without held wires stays below them, so that a
# neighbour that the router takes up again cannot climb to M6
set low_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [held_shapes $net]} continue
    lappend low_nets [$net getName]
}
route_nets_on_layers $low_nets $eco_layers
puts "eco2: [dict size $touched] nets to route on [join $eco_layers -]"

# Nets with held wires that the change does not touch are made special for
# the routing, so that the router keeps them as they are and routes around
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    if {[held_shapes $net]} {
        $net setSpecial
        lappend frozen_nets $net
    }
}
puts "eco2: [llength $frozen_nets] nets with held wires kept out of the routing"

global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
foreach net $frozen_nets { $net clearSpecial }

set antenna_violations [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco2: $antenna_violations antenna violations"

# ============================================================================
# Figures
# ============================================================================

set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { incr added; continue }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set handle [open $build/eco2_flops.txt w]
foreach name $flops_taken { puts $handle $name }
close $handle
set figures [open $build/eco2_figures.tcl w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "spares_taken [dict size $taken]"
puts $figures "nets_routed [dict size $touched]"
close $figures
puts "eco2: $added cells added, $removed removed, $moved moved, $resized resized, [dict size $taken] spares taken, [dict size $touched] nets routed"
if {$added || $removed || $moved || $resized} {
    error "eco2: the base layers changed"
}

set used_file [open $build/eco2_spares.txt w]
dict for {name inst} $taken { puts $used_file "[$inst getName] $name" }
close $used_file

write_db $build/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/eco_hold_$corner.rpt
    set spares [get_pins -quiet [lmap inst [dict values $taken] { format "%s/*" [$inst getName] }]]
    report_checks -path_delay max -corner $corner -through $spares -group_path_count 5 > $build/eco2_paths_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -through $spares -group_path_count 5 > $build/eco2_paths_hold_$corner.rpt
}
write_figures eco $build/eco_figures.tcl
