# ============================================================================
# clock_targets.tcl: insertion delay and skew at every corner
# ============================================================================
# openroad -exit -no_init -no_splash scripts/clock_targets.tcl
#   CLOCK_DEF   DEF with the built clock tree
#   CLOCK_SPEF  optional SPEF path with CORNER in place of the corner name;
#               without it wires are estimated from the placement

source flow/kit.tcl

set corners {SS TT FF}
set limits [dict create clk 350.0 lite_clk 420.0]
set skew_limit 80.0

if {![info exists ::env(CLOCK_DEF)] || ![file readable $::env(CLOCK_DEF)]} {
    error "clock_targets: CLOCK_DEF is not set or cannot be read"
}

# ============================================================================
# Corners, one session each
# ============================================================================

# A generated clock's latency mixes corners when several are loaded, so the
# script runs itself once for each corner
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach corner $corners {
        set ::env(CLOCK_CORNER) $corner
        set status [catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]
        foreach line [split $output "\n"] {
            if {[regexp {^(PASS|FAIL|NOTE) } $line]} {
                puts $line
            }
        }
        if {$status != 0} {
            incr failed
            if {![regexp -line {^FAIL } $output]} {
                puts "FAIL $corner: the corner's session ended with an error"
                puts [join [lrange [split $output "\n"] end-10 end] "\n"]
            }
        }
    }
    unset ::env(CLOCK_CORNER)
    puts "clock_targets: [expr {[llength $corners] - $failed}] corners passed, $failed failed"
    exit [expr {$failed > 0}]
}

# ============================================================================
# One corner
# ============================================================================

set corner $::env(CLOCK_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [kit_libraries $corner] $macro_libraries] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/websterite_sch.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    if {![file readable $spef]} {
        error "clock_targets: cannot read $spef"
    }
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "NOTE $corner: no SPEF given, so wires are estimated from the placement"
}

# Arrivals of every register and macro clock pin, by clock
set failed 0
set every_pin [dict create]
foreach pin [all_registers -clock_pins] {
    dict set every_pin [get_full_name $pin] 0
}

# A macro clock pin that launches nothing, such as the table memories'
# write clock, is no register clock pin to the timer, so macro pins on a
# clock network are added by clock
set macro_pins [dict create]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
            continue
        }
        incr macro_count
        dict set every_pin [get_full_name $pin] 0
        foreach clock [get_property $pin clocks] {
            dict lappend macro_pins [get_name $clock] $pin
        }
    }
}
# Registers of lite_clk count also as clk's, its master, so they are taken
# out of clk's set
set lite_names [dict create]
foreach pin [all_registers -clock lite_clk -clock_pins] {
    dict set lite_names [get_full_name $pin] 1
}
set earliest {}
set latest {}
dict for {clock limit} $limits {
    set pins {}
    set names [dict create]
    set clock_pins [all_registers -clock $clock -clock_pins]
    if {[dict exists $macro_pins $clock]} {
        lappend clock_pins {*}[dict get $macro_pins $clock]
    }
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        if {[dict exists $names $name]} {
            continue
        }
        dict set names $name 1
        if {$clock eq "lite_clk" || ![dict exists $lite_names $name]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "clock_targets: no register is clocked by $clock"
    }
    set arrivals {}
    foreach pin $pins {
        dict set every_pin [get_full_name $pin] 1
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "clock_targets: [get_full_name $pin] has no clock arrival"
        }
        lappend arrivals $arrival
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend earliest $low
    lappend latest $high
    set ok [expr {$high <= $limit}]
    puts [format "%s insertion/%s/%s: %d pins, %.1f to %.1f ps (at most %.0f ps)" \
        [expr {$ok ? "PASS" : "FAIL"}] $clock $corner [llength $pins] $low $high $limit]
    incr failed [expr {!$ok}]
}

puts "NOTE macro clock pins/$corner: $macro_count on clock networks, counted with their clock"

set unclocked {}
dict for {pin seen} $every_pin {
    if {!$seen} {
        lappend unclocked $pin
    }
}
set ok [expr {[llength $unclocked] == 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] clocked/$corner: [llength $unclocked] clock pins on neither clock [lrange $unclocked 0 4]"
incr failed [expr {!$ok}]

set skew [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
set ok [expr {$skew <= $skew_limit}]
puts [format "%s skew/%s: %.1f ps over both clocks (at most %.0f ps)" [expr {$ok ? "PASS" : "FAIL"}] $corner $skew $skew_limit]
incr failed [expr {!$ok}]

exit [expr {$failed > 0}]
