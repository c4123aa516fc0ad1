# ============================================================================
# floorplan.tcl: outline, macros, taps, power grid and pins
# ============================================================================

source flow/kit.tcl
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set num_banks $::env(NUM_BANKS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [kit_libraries SS] $macro_libraries] { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design websterite_sch
read_sdc constraints/websterite_sch.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The core's size is fixed in the settings; the netlist's cells and macros
# are only measured against it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Sizes as whole numbers of sites and rows
set site_width 0.054
set row_height 0.270
proc steps {name value step} {
    set count [expr {round($value / $step)}]
    if {abs($value / $step - $count) > 1e-6} {
        error "floorplan: $name $value um is not a whole number of $step um steps"
    }
    return $count
}
set core_width [expr {[steps core_width $core_width $site_width] * $site_width}]
set core_height [expr {[steps core_height $core_height $row_height] * $row_height}]
set margin_x [expr {[steps pin_margin $pin_margin $site_width] * $site_width}]
set margin_y [expr {[steps pin_margin $pin_margin $row_height] * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Margin for the pins
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] $die_x1 $die_y1]

# ============================================================================
# Macros
# ============================================================================

# Grid snap for macro origins: placement sites across, rows up
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro pins sit on the M4 tracks (0.012 um plus 0.048 um steps from the
# origin) only if the origin's y is a multiple of 0.048 um. With the row
# height that gives a 2.16 um grid, or the router finds no access points.
set macro_y_step 2.160

proc place_block {inst x y orientation} {
    global site_width macro_y_step
    place_macro -macro_name [$inst getName] \
        -location [list [snap $x $site_width] [snap $y $macro_y_step]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Source banks by bank index, from the generate block's name
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: bank macro [$inst getName] has no g_bank index"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != $num_banks} {
    error "floorplan: found [dict size $banks] banks, expected $num_banks"
}
lassign [macro_size [dict get $banks 0]] bank_width bank_height

# Bank groups of four stand upright as two facing pairs. Lane 0 is
# mirrored so that its pins face lane 1 across a channel, and lanes 2 and 3
# repeat the pair. The channel opens on the central band at its lower (north
# arc) or upper (south arc) end.
set back_gap [expr {2 * $macro_halo}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set group_width [expr {2 * $pair_width + $back_gap}]

# Each arc holds as many groups as fit side by side between the side
# strips: two of them at either bank count. The north arc fills first, west
# to east, then the south arc. A fifth group (20 banks) stands in the central
# band east of the crossbar, between the arcs' channel mouths.
set groups [expr {$num_banks / 4}]
set row_room [expr {$core_width - 2 * $side_strip}]
set per_arc [expr {int(($row_room + $group_gap) / ($group_width + $group_gap))}]
set arcs [dict create north {} south {} band {}]
for {set group 0} {$group < $groups} {incr group} {
    if {[llength [dict get $arcs north]] < min($per_arc, ($groups + 1) / 2)} {
        dict lappend arcs north $group
    } elseif {[llength [dict get $arcs south]] < $per_arc} {
        dict lappend arcs south $group
    } else {
        dict lappend arcs band $group
    }
}

set core_center_x [expr {($core_x0 + $core_x1) / 2}]
set band_y0 [expr {$core_y0 + $south_strip + $bank_height}]
set band_y1 [expr {$core_y1 - $north_strip - $bank_height}]

# Lane origins of a group whose west edge is at x
proc lane_origins {x} {
    global bank_width bank_channel pair_width back_gap
    return [list \
        $x \
        [expr {$x + $bank_width + $bank_channel}] \
        [expr {$x + $pair_width + $back_gap}] \
        [expr {$x + $pair_width + $back_gap + $bank_width + $bank_channel}]]
}

dict for {arc members} $arcs {
    set count [llength $members]
    if {$count == 0} continue
    set arc_width [expr {$count * $group_width + ($count - 1) * $group_gap}]
    switch $arc {
        north {
            set x [expr {$core_center_x - $arc_width / 2}]
            set y [expr {$core_y1 - $north_strip - $bank_height}]
        }
        south {
            set x [expr {$core_center_x - $arc_width / 2}]
            set y [expr {$core_y0 + $south_strip}]
        }
        band {
            set x [expr {$core_x1 - $side_strip - $arc_width}]
            set y [expr {($band_y0 + $band_y1 - $bank_height) / 2}]
            if {$x < $core_center_x + $group_gap || $band_y1 - $band_y0 < $bank_height + 4 * $macro_halo} {
                error "floorplan: no room in the central band for groups $members"
            }
        }
    }
    if {$x < $core_x0 + $side_strip} {
        error "floorplan: $arc groups $members are $arc_width um wide, core $core_width um"
    }
    foreach group $members {
        foreach lane {0 1 2 3} lane_x [lane_origins $x] orientation {MY R0 MY R0} {
            place_block [dict get $banks [expr {$group * 4 + $lane}]] $lane_x $y $orientation
        }
        set x [expr {$x + $group_width + $group_gap}]
    }
    puts "floorplan: $arc groups $members"
}

# Table memories in the central band, west of the crossbar, with the
# controller. Each faces west onto its own gap of logic.
set table_names {u_job_table_low u_job_table_high u_primary_digests u_shadow_digests}
set x [expr {$core_x0 + 0.22 * $core_width}]
foreach name $table_names {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro under $name, found [llength $found]"
    }
    set inst [lindex $found 0]
    lassign [macro_size $inst] width height
    set x [expr {$x + $table_gap}]
    place_block $inst $x [expr {($band_y0 + $band_y1 - $height) / 2}] R0
    set x [expr {$x + $width}]
}

# Halos on every macro
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set margin [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# Every macro placed inside the core, on the grid, clear of the others'
# halos
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: macro $name is off the manufacturing grid"
    }
    if {[$box yMin] % round(0.048 * $dbu)} {
        error "floorplan: macro $name pins are off the M4 tracks"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $margin && [$near xMin] < [$box xMax] + $margin &&
            [$box yMin] < [$near yMax] + $margin && [$near yMin] < [$box yMax] + $margin} {
            error "floorplan: macro $name is within the halo of [$other getName]"
        }
    }
}

# ============================================================================
# Taps and power grid
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

source flow/pins.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_db $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
report_design_area
