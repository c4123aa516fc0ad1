# ============================================================================
# eco.tcl: last hold, setup and slew repairs on the routed design
# ============================================================================

source flow/kit.tcl
set build $::env(BACKEND_BUILD)

read_db $build/route.odb
source flow/timing.tcl
read_constraints 1

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own parasitics when a path is given, with CORNER standing for
# the kit's corner name (SS, FF), else the design is extracted here
proc read_parasitics {} {
    global corners platform_dir
    set kit_corner {slow SS fast FF}
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
        foreach corner $corners {
            set spef [string map [list CORNER [dict get $kit_corner $corner]] $::env(ECO_SPEF)]
            if {![file readable $spef]} {
                error "eco: cannot read $spef"
            }
            read_spef -corner $corner $spef
        }
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    }
}

# Hold keeps a few picoseconds for the difference between this extraction
# and sign-off's; setup and the electrical limits are held at zero
set hold_target  5
set setup_target 0

proc misses {} {
    global corners hold_target setup_target
    set found {}
    foreach corner $corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        if {$setup < $setup_target} {
            lappend found [format "setup %.1f ps at %s" $setup $corner]
        }
        if {$hold < $hold_target} {
            lappend found [format "hold %.1f ps at %s" $hold $corner]
        }
    }
    foreach kind {slew capacitance fanout} {
        set count [sta::max_${kind}_violation_count]
        if {$count > 0} {
            lappend found "$count $kind limits"
        }
    }
    return $found
}

read_parasitics
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/route_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.rpt
write_figures route $build/route_figures.tcl

set before [misses]
if {[llength $before] == 0} {
    puts "eco: nothing to repair"
    write_db $build/eco.odb
    write_figures eco $build/eco_figures.tcl
    exit
}
puts "eco: repairing [join $before {, }]"

# ============================================================================
# Repair
# ============================================================================

# Cells, places and pins before a round, to find what it changed
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# One round: repair on the parasitics in hand, legalize the new and resized
# cells, and route again every net whose pins, cells or places changed
proc repair_round {round} {
    global block build setup_target hold_target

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

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_target
    repair_timing -hold -hold_margin $hold_target

    # only new and resized cells move in legalization
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    set rerouted 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: round $round, [dict size $touched] nets changed, $rerouted of them lose their wires"

    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}

# A round estimates the nets that it changes from global routes, so a hold
# path that it leaves within a picosecond or two of the target can fall short
# once routed. Up to three rounds run, each timed on this session's own
# extraction, because the repaired nets are new to any earlier one.
set after $before
for {set round 1} {$round <= 3 && [llength $after] > 0} {incr round} {
    repair_round $round
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set after [misses]
    if {[llength $after]} {
        puts "eco: round $round leaves [join $after {, }]"
    }
}

set antenna_violations [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations"

write_db $build/eco.odb

# ============================================================================
# Result
# ============================================================================

foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 \
        -format full_clock_expanded > $build/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 > $build/eco_hold_$corner.rpt
}
write_figures eco $build/eco_figures.tcl
if {[llength $after]} {
    puts "eco: still open: [join $after {, }]"
} else {
    puts "eco: every target met"
}
