# ============================================================================
# websterite_sch.sdc: clocks, port budgets and exceptions by mode
# ============================================================================

# Times in ps, capacitance in fF. Sign-off names the mode, func or shift.
# Without a mode the file gives func with scan_en free and timed as a clk
# input, for the layout flow: shift paths then get hold repair beside the
# functional ones, and the scan_en tree gets setup repair.
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode layout
}
set shift_mode [expr {$sdc_mode eq "shift"}]

# ============================================================================
# Clocks
# ============================================================================

# Speed grade, from sign-off's mode variables or the flow's environment
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade ""
}

# clk period by grade: 800 MHz for release 1.0 and for the 16-bank
# derivative b16, 1 GHz for the 1ghz grade
set grade_periods {"" 1250 1ghz 1000 b16 1250}
if {![dict exists $grade_periods $grade]} {
    error "websterite_sch.sdc: unknown speed grade '$grade'"
}
set clk_period [dict get $grade_periods $grade]

# clk: 100 MHz in shift
if {$shift_mode} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $clk_period [get_ports clk]
}

# lite_clk at the output of the kit clock gate in u_lite_clock_gate
set lite_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_lite_clock_gate*]
set lite_gate_out [get_pins -of_objects $lite_gate -filter "direction == output"]
if {$shift_mode} {
    # scan_en opens the gate in shift, so lite_clk equals clk
    create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 1 $lite_gate_out
} else {
    # the gate passes every second clk pulse, enabled by the registered lite_phase
    create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} $lite_gate_out
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Mode select. Shift and layout leave scan_en free, so that its paths to
# the SE pins and the gates' test enables are timed against its input delay.
if {$sdc_mode eq "func"} {
    # func: the scan muxes pass functional data
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views are typical only, so they carry the wider derate. A setup
# check takes the late factor and a hold check the early one, so both check
# factors are 1.10 to lengthen setup and hold alike.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. Every port
# has 3000 ps in shift.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]

proc port_budget {clock budget inputs outputs} {
    global shift_mode
    if {$shift_mode} {
        set budget 3000
    }
    if {[llength $inputs]} {
        set_input_delay  {*}$clock -max $budget [get_ports $inputs]
        set_input_delay  {*}$clock -min 0       [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget [get_ports $outputs]
        set_output_delay {*}$clock -min 0       [get_ports $outputs]
    }
}

# clk ports
port_budget $core_clock  500 {lite_phase} {}
port_budget $core_clock  500 {dma_desc_valid dma_desc_data* dma_src_valid dma_src_data*} \
                             {dma_desc_ready dma_src_ready dma_credit_*}
port_budget $core_clock  440 {cpl_ready} {cpl_valid cpl_data*}
port_budget $core_clock  625 {feed_credit* dig_valid* dig_data* dig_slot*} \
                             {feed_valid* feed_first* feed_last* feed_data* dig_ready*}

# scan_en has the clk ports' budget outside shift, so the layout flow
# repairs its tree at the core period
port_budget $core_clock  500 {scan_en} {}
port_budget $core_clock 3000 {scan_in*} {scan_out*}

# lite_clk ports
port_budget $lite_clock 1100 {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                              s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready} \
                             {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                              s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}

# ============================================================================
# Exceptions
# ============================================================================

# Scan ports carry no functional data outside shift. Their setup is timed in
# shift at its own period, and hold stays, as the same wires shift.
if {!$shift_mode} {
    # scan_in reaches only scan inputs that scan_en at 0 leaves unselected
    set_false_path -setup -from [get_ports scan_in*]
    # scan_out is read by nothing outside shift
    set_false_path -setup -to [get_ports scan_out*]
}

# rst_n and lite_rst_n are asynchronous at the pins and enter two-flop
# synchronizers. The bound keeps the wire to the first stage within a core
# cycle. Hold has no meaning for an input without a clock.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}] $clk_period
# no hold check on the asynchronous resets
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
