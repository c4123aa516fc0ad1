# ============================================================================
# held_nets.tcl: nets with wires on the held layers
# ============================================================================

read_db $::env(HELD_START)
source flow/held_layers.tcl

set handle [open $::env(HELD_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![held_shapes $net]} continue
    puts $handle [$net getName]
    incr count
}
close $handle
puts "held_nets: $count nets with wires on [join $held_layers {, }]"
