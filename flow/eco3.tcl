# ============================================================================
# eco3.tcl: metal-only ECO 3 on revision 5's spare cells
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
source $::env(SPARE_SETTINGS)
source flow/held_layers.tcl
source flow/wire_cut.tcl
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
# every shape of revision 5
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
puts "eco3: free spares [join [lmap {label insts} $free { format "%d %s" [llength $insts] $label }] {, }]"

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
if {![info exists spare_registers]} { set spare_registers {} }
foreach entry $spare_registers {
    dict set neighbours [lindex $entry 0] {}
    dict set fixed_points [lindex $entry 0] {}
}
proc add_point {name point {weight 1}} {
    global fixed_points
    for {set copy 0} {$copy < $weight} {incr copy} {
        dict lappend fixed_points $name $point
    }
}

# Wires between patch gates weigh more than those to old cells, so that a
# cone's gates close up and its long wires come at its inputs. A wire into a
# register, and one from an old pin with less than critical_slack of setup
# slack, weigh as much: a first trial placed the last gates of the sampled
# count 70 to 140 um from its register and from the compare that feeds it,
# and missed setup by 5.8 ps on a path that had 434 ps.
set chain_weight 4
set critical_slack 600.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
proc pin_weight {name pin} {
    global block chain_weight critical_slack
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    set found [get_pins -quiet [$iterm getName /]]
    if {$found eq ""} { return 1 }
    set slack [get_property [lindex $found 0] slack_max]
    return [expr {$slack ne "" && $slack < $critical_slack ? $chain_weight : 1}]
}
foreach input [concat $spare_inputs [lmap entry $spare_registers { list [lindex $entry 0] D [lindex $entry 1] }]] {
    lassign $input name pin source
    lassign $source kind source_name source_pin
    switch $kind {
        new { dict lappend neighbours $name $source_name; dict lappend neighbours $source_name $name }
        pin { add_point $name [center [$block findInst [db_name $source_name]]] [pin_weight $source_name $source_pin] }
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
        if {$inst eq "NULL"} { error "eco3: register $name is not in the layout" }
        add_point [lindex $source 1] [center $inst] $chain_weight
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
# New registers on spare flops
# ============================================================================

# Each new register takes the free spare flop nearest to its anchor. A spare
# flop loads at every clk edge and keeps its place in its scan chain, so the
# register's enable and reset are logic at its D input, and only a flop whose
# clock pin reaches the clk port through buffers and inverters alone serves.
proc root_clocked {register} {
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return 0
}

set flops_taken {}
set register_flops [dict create]
foreach entry $spare_registers {
    set register [lindex $entry 0]
    if {![dict exists $anchors $register]} { error "eco3: register $register reaches no placed cell" }
    lassign [dict get $anchors $register] x y
    set best NULL
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]] || [$inst getName] in [dict values $register_flops]} continue
        if {[held_shapes [[$inst findITerm QN] getNet]] || ![root_clocked $inst]} continue
        lassign [center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco3: no free spare flop for $register" }
    dict set register_flops $register $best
    puts [format "eco3: %s holds %s, %.1f um from its anchor" [$best getName] $register [expr {$best_distance / double($dbu)}]]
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
    if {![dict exists $anchors $name]} { error "eco3: patch gate $name reaches no placed cell" }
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
    if {$best eq ""} { error "eco3: no free spare $label for $name" }
    dict set free $label [lsearch -all -inline -not -exact [dict get $free $label] $best]
    dict set taken $name $best
    lappend distances [expr {$best_distance / double($dbu)}]
}
puts [format "eco3: %d spares taken, %.1f um from their anchors at most, %.1f um on average" \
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

proc gate_cost {name point} {
    global fixed_points neighbours taken spare_point chain_weight register_flops
    lassign $point x y
    set cost 0
    foreach fixed [dict get $fixed_points $name] {
        incr cost [expr {abs([lindex $fixed 0] - $x) + abs([lindex $fixed 1] - $y)}]
    }
    foreach other [dict get $neighbours $name] {
        if {[dict exists $register_flops $other]} {
            lassign [center [dict get $register_flops $other]] ox oy
        } else {
            lassign [dict get $spare_point [dict get $taken $other]] ox oy
        }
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
puts [format "eco3: weighted wire length of the choice %.0f um, %.0f um before the moves" \
    [expr {[total_cost] / double($dbu)}] [expr {$before_cost / double($dbu)}]]

# Taken spares become logic, and the tie nets are edited
dict for {name inst} $taken { $inst setDoNotTouch 0 }
set tie_nets [lmap net [$block getNets] { expr {[regexp {^spare_\d+_(zero|one)$} [$net getName]] ? $net : [continue]} }]
foreach net $tie_nets { $net setDoNotTouch 0 }

# Outputs first, so that patch gates can read each other. A register's
# flop keeps its output net, which carries its scan hop.
set net_index 0
dict for {name inst} $taken {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [odb::dbNet_create $block "eco3_net_$net_index"]
            incr net_index
            $iterm connect $net
        }
    }
}
dict for {register inst} $register_flops {
    $inst setDoNotTouch 0
    dict set taken $register $inst
}

# ============================================================================
# Held layers
# ============================================================================

# A net with wires or vias on a held layer must not change, and a new load
# would make the router route it again. Such a source is read from an equal
# net behind buffers or an inverter pair that has none.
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
# its place in the scan chain. Given a point, the copy is the free spare
# flop nearest to it instead.
set ties_taken {}
set copy_inputs {}
proc nearest_free_flop {target} {
    global block flops_taken
    lassign $target x y
    set best NULL
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop [$inst getName]] || [$inst getName] in $flops_taken} continue
        if {[$inst getName] in [lmap flop [dict values $::register_flops] { $flop getName }]} continue
        if {[held_shapes [[$inst findITerm QN] getNet]]} continue
        lassign [center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# A copy equals its register only if both load at every clk edge, so the
# register's clock pin must reach the clk port as the spare flops' pins do
# (root_clocked, above)
proc flop_copy {net {target {}}} {
    global block flops_taken
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set register [$driver getInst]
    if {![string match SDF* [[$register getMaster] getName]] || ![root_clocked $register]} {
        error "eco3: [$net getName] has wires on a held layer, no equal net without, and no register on the clk tree to copy"
    }
    set data [[$register findITerm D] getNet]
    if {$target eq {}} { set target [center $register] }
    lassign [nearest_free_flop $target] best best_distance
    if {$best eq "NULL"} { error "eco3: no free spare flop for [$register getName]" }
    lappend flops_taken [$best getName]
    set data [held_free_tap $data $best]
    set input [$best findITerm D]
    $input disconnect
    lappend ::copy_inputs [list $input $data]
    puts [format "eco3: %s copies %s, %.1f um from the point served" [$best getName] [$register getName] [expr {$best_distance / 1000.0}]]
    return [[$best findITerm QN] getNet]
}

# The nearest equal net without held wires; an inverse one is read through
# a free spare inverter beside its driver
set tap_inverters 0
set tap_cache [dict create]
proc held_free_tap {net spare {target {}}} {
    global free block net_index tap_inverters tap_cache taken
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
        set copy [flop_copy $net $target]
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
    if {$inverter eq ""} { error "eco3: no free spare inverter" }
    dict set free inv [lsearch -all -inline -not -exact [dict get $free inv] $inverter]
    $inverter setDoNotTouch 0
    set input [cell_input $inverter]
    $input disconnect
    $input connect $best
    set output [odb::dbNet_create $block "eco3_net_$net_index"]
    incr net_index
    [cell_output $inverter] connect $output
    incr tap_inverters
    dict set taken "tap_inverter_$tap_inverters" $inverter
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
            if {$inst eq "NULL"} { error "eco3: source cell $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco3: source pin $name/$pin has no net" }
            return [held_free_tap $net $spare]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco3: port $name has no net" }
            return [$bterm getNet]
        }
        const {
            regexp {^(spare_\d+)_} [$spare getName] -> set_name
            if {$name eq "0"} {
                return [[[$block findInst ${set_name}_tie_low] findITerm L] getNet]
            }
            set cell [$block findInst ${set_name}_tie_high]
            set tie [$cell findITerm H]
            if {[$tie getNet] eq "NULL"} {
                $cell setDoNotTouch 0
                $tie connect [odb::dbNet_create $block "${set_name}_one"]
                $cell setDoNotTouch 1
                lappend ::ties_taken [$cell getName]
            }
            return [$tie getNet]
        }
    }
    error "eco3: source $source cannot be made"
}

# A register output that the patch reads from far feeds the patch through
# a spare buffer beside its driver, so that the old paths from it keep
# their load. A trial at 1 GHz missed setup by 147 ps through one such
# buffer that drove 12 inputs across the controller from lite_edge_q, so
# wide fanouts are split as follows.
set isolate_distance [expr {round(40.0 * $dbu)}]
set copy_distance [expr {round(40.0 * $dbu)}]
set reach [dict create]
set reach_count [dict create]
set reach_x [dict create]
set reach_y [dict create]
foreach input $spare_inputs {
    lassign $input name pin source
    if {[lindex $source 0] ne "pin"} continue
    lassign [center [$block findInst [db_name [lindex $source 1]]]] x y
    lassign [center [dict get $taken $name]] sx sy
    dict incr reach $source [expr {abs($sx - $x) + abs($sy - $y)}]
    dict incr reach_count $source
    dict incr reach_x $source $sx
    dict incr reach_y $source $sy
}
# Free spare buffer nearest to a point, driven by a net. A set's spare
# AND2x2 and OR2x2, with both inputs on one net, are buffers of the same
# strength as its BUFx2, so any of the three left free by the patch serves.
set buffer_kinds {buf and2 or2}
set buffers_taken 0
set buffer_sources [dict create]
# The choice is the nearest to the point, or, given a target, the one that
# serves a wire from the point to the target best: a weak driver wants a
# short wire to the buffer ("weak": twice the first leg plus the second),
# a buffer wants the wire split in halves ("split": the longer leg plus a
# quarter of both).
proc nearest_buffer {x y {target {}} {mode near}} {
    global free buffer_kinds
    set best ""
    set best_kind ""
    set best_cost 1e30
    set best_distance 0
    if {$target ne {}} { lassign $target tx ty }
    foreach kind $buffer_kinds {
        if {![dict exists $free $kind]} continue
        foreach inst [dict get $free $kind] {
            lassign [center $inst] bx by
            set gap [expr {abs($bx - $x) + abs($by - $y)}]
            switch $mode {
                near { set cost $gap }
                weak { set cost [expr {2 * $gap + abs($bx - $tx) + abs($by - $ty)}] }
                split {
                    set rest [expr {abs($bx - $tx) + abs($by - $ty)}]
                    set cost [expr {max($gap, $rest) + 0.25 * ($gap + $rest)}]
                }
            }
            if {$cost < $best_cost} {
                set best $inst
                set best_kind $kind
                set best_cost $cost
                set best_distance $gap
            }
        }
    }
    return [list $best $best_kind $best_distance]
}
proc take_buffer {x y input_net source {target {}} {mode near}} {
    global free block net_index taken buffers_taken buffer_sources
    lassign [nearest_buffer $x $y $target $mode] best kind
    if {$best eq ""} { error "eco3: no free spare buffer for [join $source /]" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    $best setDoNotTouch 0
    foreach input [$best getITerms] {
        if {![$input isInputSignal]} continue
        set tie [$input getNet]
        set kept [expr {$tie ne "NULL" && [$tie isDoNotTouch]}]
        if {$kept} { $tie setDoNotTouch 0 }
        $input disconnect
        if {$kept} { $tie setDoNotTouch 1 }
        $input connect $input_net
    }
    set net [odb::dbNet_create $block "eco3_net_$net_index"]
    incr net_index
    [$best findITerm Y] connect $net
    incr buffers_taken
    dict set buffer_sources $source 1
    dict set taken "buffer_$buffers_taken" $best
    return $net
}

# A cell that passes its input: a buffer, or a spare AND2 or OR2 taken as one
proc buffer_like {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return 1 }
    if {![regexp {^(AND2|OR2)x} $master]} { return 0 }
    set nets [lsort -unique [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]]
    return [expr {[llength $nets] == 1}]
}

# Points split into groups by a few rounds of k-means, seeded along x
proc group_points {points groups} {
    set order [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $groups} {incr index} {
        lappend centres [lindex $order [expr {int(($index + 0.5) * [llength $order] / $groups)}]]
    }
    for {set round 0} {$round < 10} {incr round} {
        set labels {}
        foreach point $points {
            lassign $point px py
            set best 0
            set best_distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend labels $best
        }
        set next {}
        for {set index 0} {$index < $groups} {incr index} {
            set members [lsearch -all -exact $labels $index]
            if {$members eq {}} {
                lappend next [lindex $centres $index]
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign [lindex $points $member] px py
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
            }
            lappend next [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }
        set centres $next
    }
    return $labels
}

set buffered [dict create]
set copied 0
set grouped_buffers 0
set group_fanout 3
set group_reach [expr {round(60.0 * $dbu)}]
proc centre_of_pins {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc centre_of {members} {
    global taken
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign [center [dict get $taken [lindex $member 0]]] mx my
        set sum_x [expr {$sum_x + $mx}]
        set sum_y [expr {$sum_y + $my}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Setup slack of the old nets that the patch may read, before any change
# to them. A trial that buffered every far read under 600 ps lost 130 ps:
# the buffers beside the intake's compare at the south edge were taken, and
# the nearest free one lay 48 um away.
set isolate_slack 300.0
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set old_slack [dict create]
foreach input $spare_inputs {
    set source [lindex $input 2]
    if {[lindex $source 0] ne "pin"} continue
    set inst [$block findInst [db_name [lindex $source 1]]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [lindex $source 2]] getNet]
    if {$net eq "NULL" || [dict exists $old_slack [$net getName]]} continue
    foreach candidate [concat [list $net] [dict keys [equal_nets $net]]] {
        foreach iterm [$candidate getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$iterm getName /]]
            if {$pin ne ""} { dict set old_slack [$candidate getName] [get_property $pin slack_max] }
        }
    }
}
puts "eco3: setup slack read on [dict size $old_slack] old nets"

dict for {source distance} $reach {
    set driver [$block findInst [db_name [lindex $source 1]]]
    if {![[$driver getMaster] isSequential] || $distance < $isolate_distance} continue
    set net [[$driver findITerm [lindex $source 2]] getNet]
    set members [lsearch -all -inline -index 2 -exact $spare_inputs $source]
    lassign [center $driver] x y

    # Inputs in groups by place, at most group_fanout each
    set groups [expr {int(ceil([llength $members] / double($group_fanout)))}]
    set group_members [dict create]
    if {$groups > 1} {
        set points [lmap member $members { center [dict get $taken [lindex $member 0]] }]
        foreach member $members group [group_points $points $groups] {
            dict lappend group_members $group $member
        }
    } else {
        dict set group_members 0 $members
    }

    # A register read at more inputs than one buffer serves, copy_distance
    # or further away on average, is copied into a spare flop at each group
    # where a free one lies nearer to the group than the register does
    set copy [expr {[llength $members] > $group_fanout && $distance >= [llength $members] * $copy_distance
        && [string match SDF* [[$driver getMaster] getName]] && [root_clocked $driver]}]
    set base_feed ""
    dict for {group grouped} $group_members {
        set centre [centre_of $grouped]
        if {$copy} {
            lassign [nearest_free_flop $centre] flop flop_distance
            set register_distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$flop ne "NULL" && $flop_distance < $register_distance} {
                set feed [flop_copy $net $centre]
                if {![dict exists $tap_cache [$net getName]]} { dict set tap_cache [$net getName] $feed }
                incr copied
                foreach member $grouped { dict set buffered [lrange $member 0 1] $feed }
                continue
            }
        }

        # Otherwise the group reads a buffer of its own beside the feed's
        # driver, the register or the spare inverter of a held source, so
        # that each buffer drives one wire; a group farther than
        # group_reach from it reads it through one more buffer at its
        # centre. One buffer beside the driver shared by every group drove
        # five group buffers 11 to 120 um away in a trial at 1 GHz, and
        # broke the slew limit at 0.39 ns. A copy has no old loads to keep
        # apart, so it drives a buffer at each group itself.
        if {$base_feed eq ""} {
            set base_feed [held_free_tap $net $driver [centre_of $members]]
            foreach iterm [$base_feed getITerms] {
                if {[$iterm isOutputSignal]} { set feed_driver [$iterm getInst] }
            }
            set feed_copy [string match spare_*_flop [$feed_driver getName]]
            lassign [center $feed_driver] fx fy
        }
        if {[dict size $group_members] == 1} {
            set group_net [expr {$feed_copy ? $base_feed : [take_buffer $fx $fy $base_feed $source]}]
        } else {
            set beside [expr {$feed_copy ? $base_feed : [take_buffer $fx $fy $base_feed $source]}]
            set gap [expr {abs([lindex $centre 0] - $fx) + abs([lindex $centre 1] - $fy)}]
            if {$gap > $group_reach || $feed_copy} {
                set group_net [take_buffer {*}$centre $beside $source]
                incr grouped_buffers
            } else {
                set group_net $beside
            }
        }
        foreach member $grouped { dict set buffered [lrange $member 0 1] $group_net }
    }
}
puts "eco3: [dict size $buffer_sources] old nets feed the patch through $buffers_taken spare buffers, $grouped_buffers of them at groups of inputs; $copied groups read a copy in a spare flop"

set reads [dict create]
foreach input $spare_inputs {
    lassign $input name pin source
    set spare [dict get $taken $name]
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    if {[dict exists $buffered [list $name $pin]]} {
        $iterm connect [dict get $buffered [list $name $pin]]
        continue
    }
    set net [source_net $source $spare]
    if {[lindex $source 0] ni {pin port} || ![dict exists $nets_before [$net getName]]} {
        $iterm connect $net
        continue
    }
    dict lappend reads [$net getName] $iterm
}

# Any other old net that the patch reads from far, such as an equal net of
# a held source, also feeds it through a spare buffer beside its driver
# where its old paths have less than isolate_slack of setup slack. A trial
# at 1 GHz lost 230 ps on old paths through two such nets that gained 20 fF
# each. Buffering every far read took so many buffers that the last ones
# lay far from their nets.
set isolated 0
dict for {name iterms} $reads {
    set net [$block findNet $name]
    set net_driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set net_driver [$iterm getInst] }
    }
    set distance 0
    if {$net_driver ne ""} {
        lassign [center $net_driver] x y
        foreach iterm $iterms {
            lassign [center [$iterm getInst]] lx ly
            incr distance [expr {abs($lx - $x) + abs($ly - $y)}]
        }
    }
    set slack [expr {[dict exists $old_slack $name] ? [dict get $old_slack $name] : -1e30}]
    if {$distance >= $isolate_distance && $slack < $isolate_slack} {
        set net [take_buffer $x $y $net [list net $name]]
        incr isolated
    }
    foreach iterm $iterms { $iterm connect $net }
}
puts "eco3: $isolated more old nets feed the patch through a spare buffer"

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
    set cell [$block findInst ${best}_tie_high]
    set tie [$cell findITerm H]
    if {[$tie getNet] eq "NULL"} {
        # A tie cell is do-not-touch, which bars a new connection too
        $cell setDoNotTouch 0
        $tie connect [odb::dbNet_create $block "${best}_one"]
        $cell setDoNotTouch 1
        lappend ::ties_taken [$cell getName]
    }
    return [$tie getNet]
}

# A register input whose old net has wires on a held layer keeps that net.
# Where the net's driver and its other loads fall idle, the driver is set
# to pass one input through, with the others tied, and that input reads
# the new logic.
set idle_gates [lmap entry $spare_idle_gates { db_name [lindex $entry 0] }]
set reused {}
set held_endpoints {}
set cut_nets [dict create]
# Ways to make a gate pass one input, or its inverse: each other input is
# tied to 0 or 1, or left on its net where the output no longer depends on
# it. Fewest ties first.
proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    set output [cell_output $inst]
    set function [get_property [lindex [get_lib_pins */$master/[[$output getMTerm] getName]] 0] function]
    set pins [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]} }]
    set test [regsub -all {\m([A-Za-z]\w*)\M} [string map {* && + ||} $function] {$value(\1)}]
    set found {}
    foreach invert {0 1} {
        foreach pin $pins {
            set others [lsearch -all -inline -not -exact $pins $pin]
            set choices 1
            foreach other $others { set choices [expr {$choices * 3}] }
            for {set code 0} {$code < $choices} {incr code} {
                set ties {}
                set kept {}
                set rest $code
                foreach other $others {
                    set choice [expr {$rest % 3}]
                    set rest [expr {$rest / 3}]
                    if {$choice == 2} { lappend kept $other } else { lappend ties $other $choice }
                }
                set passes 1
                for {set bits 0} {$passes && $bits < (1 << [llength $kept])} {incr bits} {
                    foreach {other tie} $ties { set value($other) $tie }
                    set index 0
                    foreach other $kept {
                        set value($other) [expr {($bits >> $index) & 1}]
                        incr index
                    }
                    set value($pin) 0
                    set low [expr $test]
                    set value($pin) 1
                    set high [expr $test]
                    if {$low != $invert || $high != !$invert} { set passes 0 }
                }
                if {$passes} { lappend found [list $pin $invert $ties] }
            }
        }
    }
    return [lsort -command {apply {{a b} { expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]} }}} $found]
}

proc reuse_driver {old net} {
    global idle_gates block reused free net_index taken
    set driver NULL
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver getName] ni $idle_gates} { return 0 }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && [$inst getName] ni $idle_gates} { return 0 }
    }
    # Only inputs whose nets have no held wires may leave their nets
    set setting {}
    foreach candidate [pass_through $driver] {
        lassign $candidate pin invert ties
        set moved [concat [list $pin] [dict keys $ties]]
        if {[llength [lmap name $moved { expr {[set moved_net [[$driver findITerm $name] getNet]] ne "NULL" && [held_shapes $moved_net] ? $name : [continue]} }]] == 0} {
            set setting $candidate
            break
        }
    }
    if {$setting eq {}} {
        lappend ::held_endpoints [$driver getName]
        return 0
    }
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
        set net [odb::dbNet_create $block "eco3_net_$net_index"]
        incr net_index
        [cell_output $inverter] connect $net
        dict set taken "pass_inverter_[$driver getName]" $inverter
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
    if {$old ne "NULL" && [held_shapes $old]} {
        if {[reuse_driver $old $net]} continue

        # Otherwise the old net keeps its held shapes as a stub, cut back
        # from this pin to the first junction or held shape
        set cut [cut_wire_at_pin $old $iterm $held_layers]
        if {$cut > 0} {
            dict set cut_nets [$old getName] 1
        } else {
            puts "eco3: [$old getName] cannot be cut back from [$iterm getName] ($cut)"
        }
    }
    $iterm disconnect
    $iterm connect $net
}
# Data inputs of the new registers, off their tie
foreach entry $spare_registers {
    lassign $entry register source
    set flop [dict get $register_flops $register]
    set input [$flop findITerm D]
    $input disconnect
    $input connect [source_net $source $flop]
}
puts "eco3: [llength $spare_registers] new registers on spare flops: [join [lmap {register flop} $register_flops { format "%s %s" [$flop getName] $register }] {, }]"

# A copy's data input hangs on the register's data net far from its
# driver, which broke the slew limit at 0.70 ns in a trial, so each data
# net feeds its copies through a spare buffer beside its driver, and one
# more beside each copy 40 um or more away
set copy_buffers 0
set copy_data [dict create]
foreach entry $copy_inputs {
    lassign $entry input data
    dict lappend copy_data $data $input
}
dict for {data inputs} $copy_data {
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} { lassign [center [$iterm getInst]] x y }
    }
    set shared [take_buffer $x $y $data [list copy [$data getName]]]
    incr copy_buffers
    foreach input $inputs {
        lassign [center [$input getInst]] cx cy
        set feed $shared
        if {abs($cx - $x) + abs($cy - $y) >= $isolate_distance} {
            set feed [take_buffer $cx $cy $shared [list copy [$data getName]]]
            incr copy_buffers
        }
        $input connect $feed
    }
}
puts "eco3: [llength $copy_inputs] spare flop copies fed through $copy_buffers spare buffers"

puts "eco3: [llength $reused] idle drivers pass the new logic to register inputs with held wires: [join $reused {, }]"
puts "eco3: [llength $held_endpoints] register inputs leave a net with held wires, whose idle driver cannot pass the new logic without moving another one: [join $held_endpoints {, }]"
puts "eco3: [dict size $cut_nets] of those nets cut back from the register, with their held shapes kept"
puts "eco3: $tap_inverters held sources read through a spare inverter"


# ============================================================================
# Slew of the changed nets
# ============================================================================

# Spares are the smallest cells, and a trial broke the slew limit of 320 ps
# at SS on 45 pins of the change, up to 0.70 ns. A changed net whose worst
# load slew, on the placement's estimate, exceeds slew_target moves its
# loads in the change onto a spare buffer beside the driver, for up to two
# rounds. Old loads stay on their nets. A buffer at the loads or a chain of
# them took buffers from so far away that setup failed by up to 1 ns.
set slew_target 240.0
set slew_reach [expr {round(15.0 * $dbu)}]
set slew_buffers 0
set slew_cells [concat [dict values $taken] [lmap name $flops_taken { $block findInst $name }]]
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
    set checked [dict create]
    set fixes {}
    foreach inst $slew_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $checked $net]} continue
            if {[regexp {^spare_\d+_(zero|one)$} [$net getName]]} continue
            dict set checked $net 1
            set worst 0.0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set pin [get_pins -quiet [$load getName]]
                if {$pin eq ""} continue
                set slew [get_property $pin slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst > $slew_target} { lappend fixes $net }
        }
    }
    if {$fixes eq {}} break
    foreach net $fixes {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        lassign [center $driver] x y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] ni $slew_cells} continue
            lassign [center [$iterm getInst]] lx ly
            lappend loads [list [expr {abs($lx - $x) + abs($ly - $y)}] $iterm]
        }
        if {$loads eq {}} continue

        # The change's loads move to a buffer beside the driver, which
        # drives the long wire in place of a small spare or an old cell,
        # where a free buffer lies within slew_reach of the driver
        set iterms [lmap entry $loads { lindex $entry 1 }]
        lassign [nearest_buffer $x $y] near kind gap
        if {$near eq "" || $gap > $slew_reach} continue
        if {[llength $iterms] == [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] && [buffer_like $driver]} continue
        set output [take_buffer $x $y $net [list slew [$net getName]]]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        lappend slew_cells [lindex [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        incr slew_buffers
    }
    estimate_parasitics -placement
}
puts "eco3: $slew_buffers spare buffers taken for the slew of the changed nets in $round rounds"

foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(zero|one)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# A net that only gains loads keeps its wires, which the router extends to
# the new pins; a net that lost a pin is routed again, since its old wire
# still reaches that pin. The nets are compared with a reference: revision
# 5 for the change, and the state before each round of slew repair after
# it. Every net routed in any round counts in routed_all.
set touched [dict create]
set routed_all [dict create]
set extended 0
set net_kinds {}
set released_count 0
proc mark_changed {reference} {
    global block touched extended net_kinds cut_nets routed_all
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $cut_nets $name]} continue
        if {[dict exists $reference $name] && [dict get $reference $name] eq [net_pins $net]} continue
        dict set touched $name $net
        dict set routed_all $name 1
        set lost 1
        if {[dict exists $reference $name]} {
            set now [net_pins $net]
            set lost [llength [lmap pin [dict get $reference $name] { expr {$pin in $now ? [continue] : $pin} }]]
        }
        lappend net_kinds "$name [expr {![dict exists $reference $name] ? "new" : $lost ? "lost" : "gained"}]"
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {$lost} {
            odb::dbWire_destroy $wire
        } else {
            incr extended
        }
    }
}

# Every signal net without held wires stays below them, so that a
# neighbour that the router takes up again cannot climb to M6
proc keep_low {} {
    global block eco_layers
    set low_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [held_shapes $net]} continue
        lappend low_nets [$net getName]
    }
    route_nets_on_layers $low_nets $eco_layers
}

# Every net that is not routed in the round, clock nets too, is made
# special while the router runs, so that it keeps its wires as they are
# and routes around them. With only the nets with held wires kept,
# sign-off counted about 10% more rerouted nets than the change touched.
# Where the router leaves markers, the changed nets among them are routed
# afresh, together with any kept neighbour without held wires, for up to
# three more rounds.
proc route_touched {label} {
    global block touched build dbu released_count routed_all
    set frozen_nets {}
    set frozen_held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        if {[held_shapes $net]} { incr frozen_held }
        $net setSpecial
        lappend frozen_nets $net
    }
    puts "eco3: $label: [dict size $touched] nets to route, [llength $frozen_nets] nets kept out of the routing, $frozen_held of them with held wires"

    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1

    for {set round 0} {$round < 3} {incr round} {
        set file [open $build/eco_drc.rpt]
        set report [read $file]
        close $file
        set candidates [lmap name [lsort -unique [regexp -all -inline -- {net:\S+} $report]] { $block findNet [string range $name 4 end] }]

        # Signal nets on the cells within 2 um of a marker join them
        set margin [expr {round(2.0 * $dbu)}]
        foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
            set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                          [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
            foreach inst [$block getInsts] {
                set cell [$inst getBBox]
                if {[$cell xMax] < [lindex $box 0] || [$cell xMin] > [lindex $box 2] || [$cell yMax] < [lindex $box 1] || [$cell yMin] > [lindex $box 3]} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend candidates [$iterm getNet] }
                }
            }
        }
        set released {}
        foreach net [lsort -unique $candidates] {
            if {$net eq "NULL" || [held_shapes $net]} continue
            if {[dict exists $touched [$net getName]] || [$net isSpecial]} { lappend released $net }
        }
        if {$released eq {}} break
        global_route -start_incremental
        foreach net $released {
            if {![dict exists $touched [$net getName]]} {
                $net clearSpecial
                dict set touched [$net getName] $net
                dict set routed_all [$net getName] 1
                set frozen_nets [lsearch -all -inline -not -exact $frozen_nets $net]
                incr released_count
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    }
    puts "eco3: $label: $round more routing rounds for the router's markers"
    foreach net $frozen_nets { $net clearSpecial }
}

mark_changed $nets_before
puts "eco3: $extended nets keep their wires and gain loads"
keep_low
route_touched "change"

# ============================================================================
# Slew repair on the routed change
# ============================================================================

# The estimate before routing misses long nets of the change: the first
# sign-off run read 45 pins over the limit. The routed nets are extracted,
# and a changed net with a load over post_slew_target (the layout tool read
# 20 to 30 ps more than sign-off on the same pins) is buffered as follows,
# then routed again, for up to post_slew_rounds rounds. Old loads stay on
# their nets, so old paths keep their driver.
# * A driver weaker than a spare buffer gives the change's loads to a free
#   spare buffer near it on the way to them (nearest_buffer, "weak"). The
#   nearest one alone lay 68 um off the way in a trial.
# * A buffer gives its loads more than buffer_reach away, in up to two
#   groups by place, each to a spare buffer halfway to the group
#   (nearest_buffer, "split"), which halves the wire. A buffer at the group leaves the long wire on the
#   first buffer: in a trial each round then added one more buffer to the
#   same path, four in all.
set post_slew_target 300.0
set post_slew_rounds 3
set buffer_reach [expr {round(60.0 * $dbu)}]
set post_buffers 0

proc drive_strength {inst} {
    if {[regexp {x(p?)(\d+)(f?)_} [[$inst getMaster] getName] -> fraction number]} {
        return [expr {$fraction eq "p" ? 0.5 : $number}]
    }
    return 1
}

set slew_taken [dict create]
proc note_slew_buffer {net} {
    global slew_taken
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set slew_taken [[$iterm getInst] getName] 1 }
    }
}

proc slew_fix {net} {
    global block nets_before buffer_reach post_buffers slew_taken
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq ""} { return 0 }
    set old_pins [expr {[dict exists $nets_before [$net getName]] ? [dict get $nets_before [$net getName]] : {}}]
    set moved [lmap iterm $loads { expr {[$iterm getName] in $old_pins ? [continue] : $iterm} }]
    if {$moved eq {}} { return 0 }
    lassign [center $driver] x y

    if {![buffer_like $driver] || [drive_strength $driver] < 2} {
        # Once its loads sit behind a buffer of an earlier round, a weak
        # driver gets no second one: that only lengthens the path
        if {[llength [lmap iterm $moved { expr {[dict exists $slew_taken [[$iterm getInst] getName]] ? [continue] : 1} }]] == 0} {
            return 0
        }
        set output [take_buffer $x $y $net [list slew [$net getName]] [centre_of_pins $moved] weak]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        note_slew_buffer $output
        incr post_buffers
        return 1
    }

    set far {}
    foreach iterm $moved {
        lassign [center [$iterm getInst]] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $buffer_reach} { lappend far $iterm }
    }
    if {$far eq {}} { return 0 }
    set points [lmap iterm $far { center [$iterm getInst] }]
    set groups [expr {[llength $far] > 1 ? 2 : 1}]
    set labels [expr {$groups > 1 ? [group_points $points $groups] : [lrepeat [llength $far] 0]}]
    for {set group 0} {$group < $groups} {incr group} {
        set members {}
        foreach iterm $far label $labels { if {$label == $group} { lappend members $iterm } }
        if {$members eq {}} continue
        set output [take_buffer $x $y $net [list slew [$net getName]] [centre_of_pins $members] split]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $output
        }
        note_slew_buffer $output
        incr post_buffers
    }
    return 1
}

for {set slew_round 0} {$slew_round < $post_slew_rounds} {incr slew_round} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set fixes {}
    set worst_all 0.0
    foreach name [dict keys $routed_all] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst > $worst_all} { set worst_all $worst }
        if {$worst > $post_slew_target} { lappend fixes [list $net $worst] }
    }
    puts [format "eco3: slew round %d: %d routed nets over %.0f ps, worst %.0f ps" $slew_round [llength $fixes] $post_slew_target $worst_all]
    if {$fixes eq {}} break

    set reference [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set reference [$net getName] [net_pins $net] }
    }
    global_route -start_incremental
    set fixed 0
    foreach entry $fixes {
        lassign $entry net worst
        if {[slew_fix $net]} {
            incr fixed
        } else {
            puts [format "eco3: slew round %d: %s at %.0f ps has no load of the change to buffer" $slew_round [$net getName] $worst]
        }
    }
    mark_changed $reference
    keep_low
    route_touched "slew round $slew_round"
    puts "eco3: slew round $slew_round: $fixed nets buffered, $post_buffers spare buffers taken after routing so far"
}
set touched [dict create]
foreach name [dict keys $routed_all] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
puts "eco3: $post_buffers spare buffers taken for the slew of the routed change"
puts "eco3: $released_count kept neighbours routed again for the router's markers"
set handle [open $build/eco3_nets.txt w]
puts $handle [join $net_kinds "\n"]
close $handle

set antenna_violations [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco3: $antenna_violations antenna violations"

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
set handle [open $build/eco3_flops.txt w]
foreach name $flops_taken { puts $handle $name }
close $handle
set figures [open $build/eco3_figures.tcl w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "spares_taken [dict size $taken]"
puts $figures "nets_routed [dict size $touched]"
close $figures
puts "eco3: $added cells added, $removed removed, $moved moved, $resized resized, [dict size $taken] spares taken, [dict size $touched] nets routed"
if {$added || $removed || $moved || $resized} {
    error "eco3: the base layers changed"
}

# Every spare taken into use, for the floorplan check
set used_file [open $build/eco3_spares.txt w]
dict for {name inst} $taken { puts $used_file "[$inst getName] $name" }
foreach name $flops_taken { puts $used_file "$name copy" }
foreach name [lsort -unique $ties_taken] { puts $used_file "$name tie" }
close $used_file

write_db $build/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/eco_hold_$corner.rpt
    set spares [get_pins -quiet [lmap inst [dict values $taken] { format "%s/*" [$inst getName] }]]
    report_checks -path_delay max -corner $corner -through $spares -group_path_count 5 > $build/eco3_paths_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -through $spares -group_path_count 5 > $build/eco3_paths_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -violators > $build/eco_electrical.rpt
write_figures eco $build/eco_figures.tcl
