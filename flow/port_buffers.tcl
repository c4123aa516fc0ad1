# ============================================================================
# port_buffers.tcl: a buffer at every signal port after repair
# ============================================================================

# Timing repair may remove a port buffer that buffer_ports placed, which
# leaves the port on logic. Such a port gets a new buffer next to its pin,
# of the cell that buffer_ports chose.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set buffer_cell ""
    foreach inst [$block getInsts] {
        if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            set buffer_cell [[$inst getMaster] getName]
            break
        }
    }
    if {$buffer_cell eq ""} {
        error "port_buffers: no port buffer of buffer_ports found"
    }
    set restored 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set pin [sta::get_port_pin [get_ports [$bterm getName]]]
        if {[sta::is_clock_src $pin]} continue
        # a port on logic: an input that meets anything but buffers and
        # inverters, or an output driven by anything else or a tie cell
        set logic 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set buffer [string match {[BI][UN][FV]*} [$master getName]]
            if {[$iterm isOutputSignal]} {
                set logic [expr {$logic || !$buffer && ![string match TIE* [$master getName]]}]
            } elseif {[$bterm getIoType] eq "INPUT"} {
                set logic [expr {$logic || !$buffer}]
            }
        }
        if {!$logic} continue

        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set name port_buffer_$restored
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location $location \
                -buffer_name $name -net_name ${name}_net
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
                -buffer_name $name -net_name ${name}_net
        }
        puts "port_buffers: [$bterm getName] buffered again"
        incr restored
    }
    return $restored
}
