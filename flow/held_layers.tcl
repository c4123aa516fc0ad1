# ============================================================================
# held_layers.tcl: layers that a metal-only ECO keeps
# ============================================================================

set held_layers {V5 M6 V6 M7 V7 M8 V8 M9}

proc held_shapes {net} {
    global held_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            if {[[$decoder getLayer] getName] in $held_layers} { return 1 }
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            if {[[$via getTopLayer] getName] in $held_layers} { return 1 }
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            if {[[$via getTopLayer] getName] in $held_layers} { return 1 }
        }
    }
    return 0
}

