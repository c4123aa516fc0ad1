# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================
# openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
#   FLOORPLAN_DEF  floorplan DEF (utilization)
#   PLACED_DEF     placed DEF (everything else)
#   FLOW_SETTINGS  the flow's settings file
#   SCAN_CHAINS    chain file, required once the design holds scan flops

source flow/kit.tcl

set failed 0
set passed 0
set skipped 0

proc verdict {ok name detail {offenders {}}} {
    global failed passed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
        foreach offender [lrange $offenders 0 9] {
            puts "     $offender"
        }
        if {[llength $offenders] > 10} {
            puts "     ... [expr {[llength $offenders] - 10}] more"
        }
    }
}

proc skip {name reason} {
    global skipped
    incr skipped
    puts "SKIP $name: $reason"
}

proc required_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "check_floorplan: $variable is not set"
    }
    set path $::env($variable)
    if {![file readable $path]} {
        error "check_floorplan: $variable names $path, which cannot be read"
    }
    return $path
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_filler {master} {
    return [string match "*TAPCELL*" [$master getName]] || [string match "*WELLTAP*" [$master getType]] \
        || [string match "ENDCAP*" [$master getType]] || [string match "*FILL*" [$master getName]] \
        || [string match "*DECAP*" [$master getName]]
}

# ============================================================================
# Inputs
# ============================================================================

set floorplan_def [required_file FLOORPLAN_DEF]
set placed_def [required_file PLACED_DEF]
set settings_file [required_file FLOW_SETTINGS]

# Settings are read in an interpreter of their own, so that they cannot
# clobber this script's variables
set settings [interp create]
$settings eval [list source $settings_file]
foreach name {core_width core_height pin_margin core_utilization core_aspect macro_halo signal_layers clock_layers scan_chain_count} {
    if {![$settings eval [list info exists $name]]} {
        error "check_floorplan: $settings_file sets no $name"
    }
    set setting($name) [$settings eval [list set $name]]
}
interp delete $settings

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

read_def $floorplan_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getInsts]] == 0} {
    error "check_floorplan: $floorplan_def holds no instances"
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_filler $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target $setting(core_utilization)
verdict [expr {abs($utilization - 0.48) <= 0.01 && abs($target - 0.48) < 1e-6}] utilization \
    [format "cells %.1f + macros %.1f over core %.1f um2 = %.2f%% (target 48%% within 1 point, flow setting %s)" \
        $cell_area $macro_area $core_area [expr {100 * $utilization}] $target]

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set die [$block getDieArea]
set core [$block getCoreArea]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
# The specification's outline, fixed at RTL freeze, or the derivative's that
# the make gives as core and die sizes: the settings and the layout must both
# give it, to the database unit
set spec_core {262.872 175.230}
set spec_die  {267.192 179.550}
if {[info exists ::env(SPEC_OUTLINE)] && $::env(SPEC_OUTLINE) ne ""} {
    if {[llength $::env(SPEC_OUTLINE)] != 4} {
        error "check_floorplan: SPEC_OUTLINE needs core and die width and height"
    }
    set spec_core [lrange $::env(SPEC_OUTLINE) 0 1]
    set spec_die  [lrange $::env(SPEC_OUTLINE) 2 3]
}
proc same_um {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}
set fixed [expr {[same_um [microns [$core dx]] [lindex $spec_core 0]] && [same_um [microns [$core dy]] [lindex $spec_core 1]]
              && [same_um [microns [$die dx]] [lindex $spec_die 0]] && [same_um [microns [$die dy]] [lindex $spec_die 1]]
              && [same_um $setting(core_width) [lindex $spec_core 0]] && [same_um $setting(core_height) [lindex $spec_core 1]]}]
verdict [expr {$fixed && abs($core_ratio / 1.5 - 1) <= 0.01 && abs($die_ratio / 1.5 - 1) <= 0.01 && $setting(core_aspect) == 1.5}] outline \
    [format "core %.3f x %.3f um (%.4f), die %.3f x %.3f um (%.4f), %.1f um2; fixed outline core %s x %s, die %s x %s um, 3:2 within 1%%" \
        [microns [$core dx]] [microns [$core dy]] $core_ratio [microns [$die dx]] [microns [$die dy]] $die_ratio \
        [expr {[microns [$die dx]] * [microns [$die dy]]}] {*}$spec_core {*}$spec_die]

# ============================================================================
# Macro keep-outs
# ============================================================================

set halo [expr {round(1.5 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    error "check_floorplan: $placed_def holds no macros"
}

# A macro needs a halo of 1.5 um on every side, or a placement blockage
# over the ring
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box_of [$blockage getBBox]]
}
set bare {}
foreach inst $macros {
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL" && [$halo_box xMin] >= $halo && [$halo_box yMin] >= $halo \
            && [$halo_box xMax] >= $halo && [$halo_box yMax] >= $halo} {
        continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set ring [list [list [expr {$x0 - $halo}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $halo}] $y1] \
        [list $x0 [expr {$y0 - $halo}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
    set covered 1
    foreach side $ring {
        set hit 0
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            lassign $side sx0 sy0 sx1 sy1
            if {$bx0 <= $sx0 && $by0 <= $sy0 && $bx1 >= $sx1 && $by1 >= $sy1} {
                set hit 1
                break
            }
        }
        set covered [expr {$covered && $hit}]
    }
    if {!$covered} {
        lappend bare [$inst getName]
    }
}
verdict [expr {[llength $bare] == 0 && $setting(macro_halo) >= 1.5}] keep_out_halos \
    "[llength $macros] macros, [llength $bare] without a 1.5 um halo or blockage (flow setting $setting(macro_halo) um)" $bare

# Standard cells inside a keep-out, judged only once they sit on legal sites
set intruders {}
set legal 1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_of [$inst getBBox]] cx0 cy0 cx1 cy1
    if {($cx0 - $row_origin) % $site_width != 0} {
        set legal 0
    }
    foreach macro $macros {
        lassign [box_of [$macro getBBox]] x0 y0 x1 y1
        if {[overlap [list $cx0 $cy0 $cx1 $cy1] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
            lappend intruders "[$inst getName] near [$macro getName]"
            break
        }
    }
}
if {$legal} {
    verdict [expr {[llength $intruders] == 0}] keep_out_cells \
        "[llength $intruders] standard cells within 1.5 um of a macro" $intruders
} else {
    skip keep_out_cells "cells are not legalized yet ([llength $intruders] lie within 1.5 um of a macro after global placement)"
}

# ============================================================================
# Pin sides and layers
# ============================================================================

# Expected edge of a port bit
proc pin_side {name} {
    if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit]} {
        return unknown
    }
    if {$bit eq ""} {
        set bit 0
    }
    switch -glob -- $base {
        dma_* - cpl_* { return west }
        clk - rst_n - lite_rst_n - lite_phase { return west_south }
        s_axil_* - irq { return south_west }
        scan_* { return south }
        feed_data - dig_data { set port [expr {$bit / 64}] }
        dig_slot { set port [expr {$bit / 7}] }
        feed_valid - feed_first - feed_last - feed_credit - dig_valid - dig_ready { set port $bit }
        default { return unknown }
    }
    return [expr {$port < 4 ? "north" : "east"}]
}

lassign [box_of $die] die_x0 die_y0 die_x1 die_y1
set tolerance [expr {round(0.5 * $dbu)}]
set wrong_side {}
set wrong_layer {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced $name
        continue
    }
    set expected [pin_side $name]
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            lassign [box_of $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {$x0 - $die_x0 <= $tolerance} {
                set edge west
            } elseif {$die_x1 - $x1 <= $tolerance} {
                set edge east
            } elseif {$y0 - $die_y0 <= $tolerance} {
                set edge south
            } elseif {$die_y1 - $y1 <= $tolerance} {
                set edge north
            } else {
                set edge inside
            }
            set ok [expr {$edge eq $expected}]
            if {$expected eq "west_south"} {
                set ok [expr {$edge eq "west" && ($y0 + $y1) / 2 < ($die_y0 + $die_y1) / 2}]
            } elseif {$expected eq "south_west"} {
                set ok [expr {$edge eq "south" && ($x0 + $x1) / 2 < ($die_x0 + $die_x1) / 2}]
            }
            if {!$ok} {
                lappend wrong_side "$name on $edge, expected $expected"
            }
            set want [expr {$edge in {west east} ? "M4" : "M5"}]
            if {$layer ne $want} {
                lappend wrong_layer "$name on $layer at the $edge edge, expected $want"
            }
        }
    }
}
verdict [expr {[llength $unplaced] == 0 && $pin_count > 0}] pins_placed "$pin_count signal ports, [llength $unplaced] without a pin" $unplaced
verdict [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] pins off their interface's edge" $wrong_side
verdict [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] pins off M4 (west, east) or M5 (north, south)" $wrong_layer

# ============================================================================
# Macro orientation
# ============================================================================

# The edge that carries a macro's signal pins, as placed
proc pin_edge {inst} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
        if {$px0 == $x0} {
            dict incr edges west
        } elseif {$px1 == $x1} {
            dict incr edges east
        } elseif {$py0 == $y0} {
            dict incr edges south
        } elseif {$py1 == $y1} {
            dict incr edges north
        } else {
            dict incr edges inside
        }
    }
    if {[dict size $edges] != 1} {
        return mixed
    }
    return [lindex [dict keys $edges] 0]
}

# The strip in front of a pin edge, depth um deep, without its halo
proc front_strip {inst edge depth} {
    global dbu
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set reach [expr {round($depth * $dbu)}]
    switch $edge {
        west  { return [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
        east  { return [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
        south { return [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
        north { return [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    }
}

proc macro_keep_out {inst} {
    global halo
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    return [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Every pin edge looks onto at least 8 um free of other macros and their
# halos, room for the buffers of about 64 pins
set channel_floor 8.0
set blocked {}
set edge_of [dict create]
foreach inst $macros {
    set edge [pin_edge $inst]
    dict set edge_of $inst $edge
    if {$edge in {mixed inside}} {
        lappend blocked "[$inst getName]: signal pins on no single edge"
        continue
    }
    set strip [front_strip $inst $edge $channel_floor]
    foreach other $macros {
        if {$other ne $inst && [overlap $strip [macro_keep_out $other]]} {
            lappend blocked "[$inst getName] ([$inst getOrient], pins $edge) faces [$other getName]"
        }
    }
}
verdict [expr {[llength $blocked] == 0}] macro_pin_channels \
    "[llength $macros] macros, [llength $blocked] whose pin edge does not open on an $channel_floor um channel" $blocked

# Banks stand upright in facing pairs: each bank's pins face the pins of
# another bank across a channel, and the channel's end on the central band
# is open
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set unpaired {}
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $inst
    }
}
foreach inst $banks {
    set edge [dict get $edge_of $inst]
    if {$edge ni {west east}} {
        lappend unpaired "[$inst getName]: pins on the $edge edge, not upright"
        continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set partner {}
    set gap 0
    foreach other $banks {
        if {$other eq $inst} continue
        set other_edge [dict get $edge_of $other]
        lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
        if {$oy0 != $y0 || $oy1 != $y1} continue
        if {$edge eq "east" && $other_edge eq "west" && $ox0 > $x1} {
            if {$partner eq "" || $ox0 - $x1 < $gap} {
                set partner $other
                set gap [expr {$ox0 - $x1}]
            }
        } elseif {$edge eq "west" && $other_edge eq "east" && $ox1 < $x0} {
            if {$partner eq "" || $x0 - $ox1 < $gap} {
                set partner $other
                set gap [expr {$x0 - $ox1}]
            }
        }
    }
    if {$partner eq ""} {
        lappend unpaired "[$inst getName] ([$inst getOrient]): no bank faces its $edge pins"
        continue
    }
    if {$edge eq "east"} {
        set channel [list $x1 $y0 [expr {$x1 + $gap}] $y1]
    } else {
        set channel [list [expr {$x0 - $gap}] $y0 $x0 $y1]
    }
    foreach other $macros {
        if {$other ne $inst && $other ne $partner && [overlap $channel [macro_keep_out $other]]} {
            lappend unpaired "[$inst getName]: [$other getName] stands in its channel"
        }
    }
    lassign $channel chx0 chy0 chx1 chy1
    set depth [expr {round($channel_floor * $dbu)}]
    if {($y0 + $y1) / 2 > $core_mid_y} {
        set mouth [list $chx0 [expr {$chy0 - $depth}] $chx1 $chy0]
    } else {
        set mouth [list $chx0 $chy1 $chx1 [expr {$chy1 + $depth}]]
    }
    foreach other $macros {
        if {$other ne $inst && $other ne $partner && [overlap $mouth [macro_keep_out $other]]} {
            lappend unpaired "[$inst getName]: the channel's end toward the central band is closed by [$other getName]"
        }
    }
}
verdict [expr {[llength $banks] > 0 && [llength $unpaired] == 0}] bank_pairs \
    "[llength $banks] banks, [llength $unpaired] not in a facing pair with an open channel" $unpaired

# ============================================================================
# Routing layers
# ============================================================================

# Signals on M1 to M7 only; M8 and M9 belong to the chip
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer M7] getRoutingLevel]
lassign $setting(signal_layers) signal_bottom signal_top
lassign $setting(clock_layers) clock_bottom clock_top
set high_settings {}
foreach {kind layer} [list signal $signal_top clock $clock_top] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] > $top_routing} {
        lappend high_settings "$kind layers reach $layer"
    }
}
verdict [expr {[llength $high_settings] == 0}] routing_settings \
    "flow routes signals on $signal_bottom-$signal_top and clocks on $clock_bottom-$clock_top" $high_settings

proc layer_too_high {layer} {
    global top_routing
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing}]
}

set high_wires {}
set routed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed_nets
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } else {
                set layer [$decoder getLayer]
            }
            if {[layer_too_high $layer]} {
                lappend high_wires "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {[layer_too_high $layer]} {
                lappend high_wires "[$net getName] (special) on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_too_high [$box getTechLayer]]} {
                lappend high_wires "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {[llength $high_wires] == 0}] routing_layers \
    "$routed_nets signal nets routed, [llength $high_wires] nets or pins above M7" $high_wires

# ============================================================================
# Scan chains
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
    if {[dict size $scan_flops] > 0} {
        error "check_floorplan: the design holds [dict size $scan_flops] scan flops but SCAN_CHAINS is not set"
    }
    skip scan_chains "the design holds no scan flops yet"
} else {
    # chain INDEX SCAN_IN SCAN_OUT COUNT, then COUNT flop names in shift order
    set chains [dict create]
    set problems {}
    set handle [open [required_file SCAN_CHAINS]]
    set current {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> index scan_in scan_out count]} {
            if {[dict exists $chains $index]} {
                error "check_floorplan: chain $index is listed twice (line $number)"
            }
            dict set chains $index [dict create in $scan_in out $scan_out count $count flops {}]
            set current $index
        } elseif {$current ne "" && [llength $line] == 1} {
            dict with chains $current {
                lappend flops $line
            }
        } else {
            error "check_floorplan: chain file line $number cannot be read: $line"
        }
    }
    close $handle

    set lengths {}
    dict for {index chain} $chains {
        set flops [dict get $chain flops]
        lappend lengths [llength $flops]
        if {[llength $flops] != [dict get $chain count]} {
            lappend problems "chain $index lists [llength $flops] flops, its header says [dict get $chain count]"
        }
        if {[dict get $chain in] ne "scan_in\[$index\]" || [dict get $chain out] ne "scan_out\[$index\]"} {
            lappend problems "chain $index runs from [dict get $chain in] to [dict get $chain out]"
        }
        foreach flop $flops {
            if {![dict exists $scan_flops $flop]} {
                lappend problems "chain $index: $flop is not a scan flop of the design"
            } elseif {[dict get $scan_flops $flop] != 0} {
                lappend problems "chain $index: $flop is on a chain already"
            } else {
                dict set scan_flops $flop 1
            }
        }
    }
    dict for {flop seen} $scan_flops {
        if {!$seen} {
            lappend problems "$flop is on no chain"
        }
    }
    set longest [tcl::mathfunc::max {*}[concat 0 $lengths]]
    set shortest [tcl::mathfunc::min {*}[concat $longest $lengths]]
    set count [dict size $chains]
    verdict [expr {$count == 10 && $setting(scan_chain_count) == 10 && [llength $problems] == 0}] scan_chains \
        "$count chains, [dict size $scan_flops] scan flops, [llength $problems] problems" $problems
    verdict [expr {$count > 0 && $longest - $shortest <= 1}] scan_balance \
        "chains hold $shortest to $longest flops (at most one apart)"
}

# ============================================================================
# Spare cells
# ============================================================================

# Revision 3 and later: complete sets, tied inputs, open outputs, none in a
# halo, and the least set count of each region
if {![info exists ::env(SPARES)] || $::env(SPARES) eq ""} {
    skip spare_cells "a revision without spare cells"
} else {
    set plan [interp create]
    $plan eval [list source [required_file SPARE_SETTINGS]]
    foreach name {spare_pitch control_share control_minimum control_units spare_sets_minimum spare_flops set_cells tie_low_cell tie_high_cell flop_cell} {
        if {![$plan eval [list info exists $name]]} {
            error "check_floorplan: the spare plan sets no $name"
        }
        set spare($name) [$plan eval [list set $name]]
    }
    interp delete $plan

    # The repair after the clock tree may size a spare flop up or change
    # its threshold voltage, or buffer its scan hop for hold, so a spare
    # flop is any size and flavour of the planned scan flop, and its output
    # may reach the next scan input through buffers or inverters, which the
    # repair also uses in pairs as a buffer
    regsub {x\d+(p\d+)?_} $spare(flop_cell) {x*_} flop_family
    regsub {_[A-Z]+$} $flop_family {_*} flop_family
    proc scan_hop_only {net depth} {
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
            set inst [$load getInst]
            if {$depth >= 6 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                if {[$output getNet] eq "NULL" || ![scan_hop_only [$output getNet] [expr {$depth + 1}]]} { return 0 }
            }
        }
        return 1
    }

    # Control registers by quarter tile
    set quarter [expr {round($spare(spare_pitch) / 2.0 * $dbu)}]
    lassign [box_of [$block getCoreArea]] core_x0 core_y0
    set tile_registers [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set key [list [expr {($x - $core_x0) / $quarter}] [expr {($y - $core_y0) / $quarter}]]
        set control 0
        foreach pattern $spare(control_units) {
            if {[string match $pattern [$inst getName]]} { set control 1 }
        }
        if {![dict exists $tile_registers $key]} { dict set tile_registers $key {0 0} }
        lassign [dict get $tile_registers $key] all controls
        dict set tile_registers $key [list [expr {$all + 1}] [expr {$controls + $control}]]
    }

    # Spares by set
    set sets [dict create]
    set kinds [dict create]
    foreach {label master} $spare(set_cells) { dict set kinds $master [expr {[dict exists $kinds $master] ? [dict get $kinds $master] + 1 : 1}] }
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_(\S+)$} [$inst getName] -> set_name label]} continue
        dict lappend sets $set_name $inst
    }

    # Spares that a metal-only ECO took into use, from its list
    set taken {}
    if {[info exists ::env(SPARES_TAKEN)] && $::env(SPARES_TAKEN) ne ""} {
        set file [open [required_file SPARES_TAKEN]]
        foreach line [split [read $file] "\n"] {
            if {[llength $line] > 0} { lappend taken [lindex $line 0] }
        }
        close $file
        if {$taken eq {}} { error "check_floorplan: the list of spares taken is empty" }
    }
    set taken_faults {}
    set taken_kinds [dict create]

    set incomplete {}
    set open_inputs {}
    set driven_outputs {}
    set in_halo {}
    set flops {}
    set region_sets [dict create control 0 other 0]
    set region_kinds [dict create]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
    dict for {set_name members} $sets {
        set found [dict create]
        set tie_net ""
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            set master [[$inst getMaster] getName]
            dict incr found $master
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            if {$master eq $spare(tie_low_cell)} { set tie_net [[$inst findITerm L] getNet] }
            foreach macro $macros {
                if {[overlap [box_of [$inst getBBox]] [macro_keep_out $macro]]} {
                    lappend in_halo "[$inst getName] in the halo of [$macro getName]"
                }
            }
        }
        set center [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set key [list [expr {([lindex $center 0] - $core_x0) / $quarter}] [expr {([lindex $center 1] - $core_y0) / $quarter}]]
        set region other
        if {[dict exists $tile_registers $key]} {
            lassign [dict get $tile_registers $key] all controls
            if {$controls >= $spare(control_minimum) && $controls >= $spare(control_share) * $all} { set region control }
        }
        dict incr region_sets $region

        # Kinds of the set
        set expected [dict merge $kinds [dict create $spare(tie_low_cell) 1 $spare(tie_high_cell) 1]]
        foreach master [dict keys $found] {
            if {[string match $flop_family $master]} { dict unset found $master }
        }
        if {[lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $expected]} {
            lappend incomplete "$set_name holds [dict size $found] kinds, the plan [dict size $expected]"
        }
        dict for {master count} $found {
            dict set region_kinds $region $master [expr {[dict exists $region_kinds $region $master] ? [dict get $region_kinds $region $master] + $count : $count}]
        }

        # A spare in use has every input on a net and its output loaded
        foreach inst $members {
            if {[$inst getName] ni $taken} continue
            set master [[$inst getMaster] getName]
            dict incr taken_kinds $master
            foreach pin [$inst getITerms] {
                if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$pin getNet]
                if {[$pin isInputSignal] && $net eq "NULL"} {
                    lappend taken_faults "[$inst getName]/[[$pin getMTerm] getName] open"
                }
                if {[$pin isOutputSignal]} {
                    set loads [expr {$net eq "NULL" ? {} : [lsearch -all -inline -not [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [[$load getMTerm] getName] : ""} }] ""]}]
                    if {$loads eq {} || $loads eq "SI"} {
                        lappend taken_faults "[$inst getName]/[[$pin getMTerm] getName] drives nothing in use"
                    }
                }
            }
        }

        # Inputs on the set's tie-low net, outputs open but a flop's scan hop
        foreach inst $members {
            set master [[$inst getMaster] getName]
            if {[$inst getName] in $taken} {
                if {[string match $flop_family $master]} { lappend flops [$inst getName] }
                continue
            }
            if {$master in [list $spare(tie_low_cell)]} continue
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set name [$mterm getName]
                set net [$pin getNet]
                if {[$pin isInputSignal]} {
                    if {[string match $flop_family $master] && $name in {SI SE CLK}} {
                        if {$net eq "NULL"} { lappend open_inputs "[$inst getName]/$name" }
                    } elseif {$tie_net eq "" || $tie_net eq "NULL" || $net ne $tie_net} {
                        lappend open_inputs "[$inst getName]/$name"
                    }
                } elseif {[$pin isOutputSignal] && $net ne "NULL"} {
                    if {[string match $flop_family $master]} {
                        if {![scan_hop_only $net 0]} {
                            set loads [lsearch -all -inline -not [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [[$load getMTerm] getName] : ""} }] ""]
                            lappend driven_outputs "[$inst getName]/$name drives [join $loads]"
                        }
                    } else {
                        lappend driven_outputs "[$inst getName]/$name"
                    }
                }
            }
            if {[string match $flop_family $master]} { lappend flops [$inst getName] }
        }
    }

    set cell_count 0
    dict for {set_name members} $sets { incr cell_count [llength $members] }
    verdict [expr {[dict size $sets] > 0 && [llength $incomplete] == 0}] spare_sets \
        "[dict size $sets] sets, $cell_count cells, [llength $incomplete] sets unlike the plan" $incomplete
    set short {}
    dict for {region least} $spare(spare_sets_minimum) {
        if {[dict get $region_sets $region] < $least} { lappend short "$region: [dict get $region_sets $region] sets, at least $least planned" }
    }
    verdict [expr {[llength $short] == 0}] spare_regions \
        "[dict get $region_sets control] sets over the control units, [dict get $region_sets other] elsewhere" $short
    foreach region {control other} {
        if {[dict exists $region_kinds $region]} {
            puts "     $region: [join [lmap {master count} [dict get $region_kinds $region] { format "%d %s" $count $master }] {, }]"
        }
    }
    if {$taken ne {}} {
        set missing [lsearch -all -inline -not -regexp [lmap name $taken { expr {[$block findInst $name] eq "NULL" ? $name : ""} }] {^$}]
        verdict [expr {[llength $taken_faults] == 0 && [llength $missing] == 0}] spare_taken \
            "[llength $taken] spares taken into use ([join [lmap {master count} $taken_kinds { format "%d %s" $count $master }] {, }]), [llength $taken_faults] with an open input or no load, [llength $missing] not in the layout" \
            [concat $taken_faults $missing]
    }
    verdict [expr {[llength $open_inputs] == 0}] spare_ties "[llength $open_inputs] free spare inputs off their tie cell" $open_inputs
    verdict [expr {[llength $driven_outputs] == 0}] spare_outputs "[llength $driven_outputs] free spare outputs in use" $driven_outputs
    verdict [expr {[llength $in_halo] == 0}] spare_halos "[llength $in_halo] spare cells inside a macro halo" $in_halo
    verdict [expr {[llength $flops] == $spare(spare_flops)}] spare_flops \
        "[llength $flops] spare flops, [expr {$spare(spare_flops)}] planned, each on a chain" 
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: $passed passed, $failed failed, $skipped skipped"
if {$failed > 0} {
    exit 1
}
