# ============================================================================
# path_classes.tcl: worst slack of each path class at both corners
# ============================================================================
# PATHS_DB      database to read, placed or routed
# PATHS_STAGE   place (ideal clocks) or a later stage (propagated clocks)
# PATHS_SPEF    optional parasitics; otherwise placement or global routes

source flow/kit.tcl
read_db $::env(PATHS_DB)
source flow/timing.tcl

set tree_built [expr {$::env(PATHS_STAGE) ne "place"}]
read_constraints $tree_built
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(PATHS_SPEF)
    }
} elseif {$tree_built} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set banks  [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
set tables [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
set bank_address [get_pins -of_objects $banks -filter "name =~ addr_in* || name == ce_in"]
set bank_write   [get_pins -of_objects $banks -filter "name =~ wd_in* || name == we_in"]
set bank_read    [get_pins -of_objects $banks -filter "name =~ rd_out*"]
set table_read   [get_pins -of_objects $tables -filter "name =~ rdata_out*"]
set table_input  [get_pins -of_objects $tables -filter "direction == input && name != rclk && name != wclk"]
set control_regs [get_cells -hierarchical -filter "is_sequential == 1" u_dispatch_control.*]
set register_regs [get_cells -hierarchical -filter "is_sequential == 1" u_register_block.*]
set inputs  [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] {*clk}]

# class name, then the report's path options
set classes [list \
    [list "stage R (arbiter to bank address)" -to $bank_address] \
    [list "stage M (bank read data)"          -through $bank_read] \
    [list "write path (data to banks)"        -to $bank_write] \
    [list "table memory read"                 -through $table_read] \
    [list "table memory write"                -to $table_input] \
    [list "controller registers"              -to $control_regs] \
    [list "register interface registers"      -to $register_regs] \
    [list "input ports"                       -from [get_ports $inputs]] \
    [list "output ports"                      -to [all_outputs]] \
    [list "every path"]]

foreach entry $classes {
    set name [lindex $entry 0]
    set options [lrange $entry 1 end]
    set figures {}
    foreach {kind corner} {max slow min fast} {
        # one path comes from each path group, so the worst is picked here
        set paths [find_timing_paths -path_delay $kind -corner $corner {*}$options -group_path_count 1]
        if {[llength $paths] == 0} {
            error "path_classes: no $kind path for $name"
        }
        set path [lindex [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0 0]
        lappend figures [format "%s %s %.1f ps to %s" \
            [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts "paths: [format %-36s $name] [join $figures {; }]"
}
