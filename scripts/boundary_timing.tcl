# ============================================================================
# boundary_timing.tcl: port budgets against the hand-off views at SS
# ============================================================================
# openroad -exit -no_init -no_splash scripts/boundary_timing.tcl
#   BOUNDARY_LEF  the block's abstract
#   BOUNDARY_LIB  the block's SS timing model
#   BOUNDARY_DIR  folder for the wrapper netlist and the reports
#   BOUNDARY_PERIOD_PS  the grade's clk period; lite_clk runs at half the rate

source flow/kit.tcl

foreach name {BOUNDARY_LEF BOUNDARY_LIB BOUNDARY_DIR BOUNDARY_PERIOD_PS} {
    if {![info exists ::env($name)]} {
        error "boundary_timing: $name is not set"
    }
}
foreach name {BOUNDARY_LEF BOUNDARY_LIB} {
    if {![file readable $::env($name)]} {
        error "boundary_timing: $name $::env($name) cannot be read"
    }
}
set out $::env(BOUNDARY_DIR)
file mkdir $out

# ============================================================================
# Wrapper netlist from the abstract's pins
# ============================================================================

# The block's cell is the abstract's macro

set file [open $::env(BOUNDARY_LEF)]
set abstract [read $file]
close $file
if {![regexp -line {^MACRO (\S+)$} $abstract -> cell]} {
    error "boundary_timing: the abstract has no MACRO"
}
set widths [dict create]
set directions [dict create]
foreach {- name direction use} [regexp -all -inline -line {^  PIN (\S+)\n\s+DIRECTION (\w+) ;\n\s+USE (\w+)} $abstract] {
    if {$use ne "SIGNAL" && $use ne "CLOCK"} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
        dict set widths $bus [expr {max($known, $bit + 1)}]
    } else {
        set bus $name
        dict set widths $bus 0
    }
    dict set directions $bus [string tolower $direction]
}
if {[dict size $widths] < 40} {
    error "boundary_timing: the abstract gives [dict size $widths] ports, too few for the block"
}

set declarations {}
set connections {}
dict for {bus width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $bus] $range$bus"
    lappend connections "    .$bus\($bus\)"
}
set wrapper $out/boundary_top.v
set file [open $wrapper w]
puts $file "// Wrapper of one $cell, written by scripts/boundary_timing.tcl"
puts $file "module boundary_top ("
puts $file [join $declarations ",\n"]
puts $file ");"
puts $file "  $cell u_block ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

# ============================================================================
# Views
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(BOUNDARY_LEF)
foreach lib [kit_libraries SS] {
    read_liberty $lib
}
read_liberty $::env(BOUNDARY_LIB)
read_verilog $wrapper
link_design boundary_top

# ============================================================================
# Clocks
# ============================================================================

# The model's arcs start at the block's clk pin and include its clock tree,
# which the timer takes out again for an ideal clock, so clk is propagated.
# The chip's registers are clocked at the mean arrival inside the block,
# estimated as the middle of the model's earliest and latest clock tree
# paths at the sharpest slew.
set file [open $::env(BOUNDARY_LIB)]
set model [read $file]
close $file
set tree {}
foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s+cell_rise\(\w+\) \{\s+values\("([\d.]+)} $kind]
    if {![regexp $pattern $model -> value]} {
        error "boundary_timing: the model has no $kind clock tree path"
    }
    lappend tree $value
}
set mean_arrival [expr {([lindex $tree 0] + [lindex $tree 1]) / 2.0}]

set period $::env(BOUNDARY_PERIOD_PS)
if {![string is double -strict $period] || $period <= 0} {
    error "boundary_timing: BOUNDARY_PERIOD_PS '$period' is not a period"
}
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name chip_clk -period $period
create_clock -name chip_lite_clk -period [expr {2 * $period}] -waveform [list 0 [expr {$period / 2.0}]]
set_clock_latency $mean_arrival [get_clocks {chip_clk chip_lite_clk}]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The model times the AXI4-Lite registers from clk, but inside the block
# they take only the lite_clk edges, every second clk edge as lite_phase
# selects. Their paths therefore get two clk cycles for setup, and hold
# stays at the launch edge.
set_multicycle_path -setup 2 -end -from [get_clocks chip_lite_clk] -to [get_clocks clk]
set_multicycle_path -hold  1 -end -from [get_clocks chip_lite_clk] -to [get_clocks clk]
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to [get_clocks chip_lite_clk]
set_multicycle_path -hold  1 -start -from [get_clocks clk] -to [get_clocks chip_lite_clk]

# ============================================================================
# Port budgets
# ============================================================================

# interface, clock, budget (ps), inputs, outputs
set interfaces {
    {lite_phase        chip_clk       500 {lite_phase} {}}
    {"DMA descriptor"  chip_clk       500 {dma_desc_valid dma_desc_data*} {dma_desc_ready}}
    {"DMA source"      chip_clk       500 {dma_src_valid dma_src_data*} {dma_src_ready}}
    {"DMA credit"      chip_clk       500 {} {dma_credit_*}}
    {Completion        chip_clk       440 {cpl_ready} {cpl_valid cpl_data*}}
    {"Engine feed"     chip_clk       625 {feed_credit*} {feed_valid* feed_first* feed_last* feed_data*}}
    {"Engine digest"   chip_clk       625 {dig_valid* dig_data* dig_slot*} {dig_ready*}}
    {"AXI4-Lite"       chip_lite_clk 1100 {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                                           s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}
                                          {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready
                                           s_axil_rvalid s_axil_rdata* irq}}
}
foreach interface $interfaces {
    lassign $interface name clock budget inputs outputs
    if {[llength $inputs]} {
        set_input_delay  -clock $clock -max $budget [get_ports $inputs]
        set_input_delay  -clock $clock -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max $budget [get_ports $outputs]
        set_output_delay -clock $clock -min 0       [get_ports $outputs]
    }
}

# ============================================================================
# Slack by interface
# ============================================================================

proc worst {direction ports kind} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from [get_ports $ports] -path_delay $kind -group_path_count 1]
    } else {
        set ends [find_timing_paths -to [get_ports $ports] -path_delay $kind -group_path_count 1]
    }
    if {[llength $ends] == 0} {
        return ""
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

puts [format "boundary_timing: mean clock arrival inside the block %.1f ps (estimated from the model)" $mean_arrival]
puts [format "%-16s %-4s %8s %12s %12s" Interface Dir "Budget" "Setup (ps)" "Hold (ps)"]
set failed 0
foreach interface $interfaces {
    lassign $interface name clock budget inputs outputs
    foreach direction {in out} ports [list $inputs $outputs] {
        if {[llength $ports] == 0} continue
        set setup [worst $direction $ports max]
        set hold [worst $direction $ports min]
        set verdict PASS
        if {$setup eq "" || $hold eq ""} {
            set verdict FAIL
            incr failed
        } elseif {$setup < 0 || $hold < 0} {
            set verdict FAIL
            incr failed
        }
        puts [format "%s %-16s %-4s %8s %12s %12s" $verdict $name $direction $budget \
            [expr {$setup eq "" ? "none" : $setup}] [expr {$hold eq "" ? "none" : $hold}]]
    }
}

report_checks -path_delay max -group_path_count 5 > $out/boundary_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/boundary_hold.rpt
if {$failed > 0} {
    puts "BOUNDARY FAIL: $failed interface directions miss their budget or have no timed path"
    exit 1
}
puts "BOUNDARY PASS"
