# ============================================================================
# wire_cut.tcl: cuts a routed net back from one of its pins
# ============================================================================

# A net's wire as a list of shapes: {segment LAYER X0 Y0 X1 Y1},
# {via VIA X Y} and {patch LAYER X Y DX0 DY0 DX1 DY1}
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set layer ""
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch $op \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT {
                set layer [[$decoder getLayer] getName]
                set last {}
            } \
            $odb::dbWireDecoder_POINT {
                set point [$decoder getPoint]
                if {$last ne {}} { lappend shapes [list segment $layer {*}$last {*}$point] }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend shapes [list via [[$decoder getTechVia] getName] {*}$last]
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_RECT {
                lappend shapes [list patch $layer {*}$last {*}[$decoder getRect]]
            } \
            $odb::dbWireDecoder_ITERM - \
            $odb::dbWireDecoder_BTERM {} \
            default {
                error "wire_cut: wire opcode $op is not handled"
            }
    }
    return $shapes
}

# Layers that a via joins, bottom first
proc via_layers {name} {
    set via [[ord::get_db_tech] findVia $name]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Writes a list of shapes back as the net's wire, replacing the old one
proc write_shapes {net shapes} {
    set tech [ord::get_db_tech]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach shape $shapes {
        switch [lindex $shape 0] {
            segment {
                lassign $shape kind layer x0 y0 x1 y1
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x0 $y0
                $encoder addPoint $x1 $y1
            }
            via {
                lassign $shape kind name x y
                lassign [via_layers $name] bottom
                $encoder newPath [$tech findLayer $bottom] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia $name]
            }
            patch {
                lassign $shape kind layer x y dx0 dy0 dx1 dy1
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx0 $dy0 $dx1 $dy1
            }
        }
    }
    $encoder end
}

# Nodes of a shape: layer and point at each end
proc shape_nodes {shape} {
    switch [lindex $shape 0] {
        segment {
            lassign $shape kind layer x0 y0 x1 y1
            return [list [list $layer $x0 $y0] [list $layer $x1 $y1]]
        }
        via {
            lassign $shape kind name x y
            lassign [via_layers $name] bottom top
            return [list [list $bottom $x $y] [list $top $x $y]]
        }
        patch {
            lassign $shape kind layer x y
            return [list [list $layer $x $y]]
        }
    }
}

# Whether a node lies on a segment of the same layer, ends excluded
proc on_segment {node shape} {
    lassign $node layer x y
    lassign $shape kind shape_layer x0 y0 x1 y1
    if {$kind ne "segment" || $layer ne $shape_layer} { return 0 }
    if {[list $x $y] eq [list $x0 $y0] || [list $x $y] eq [list $x1 $y1]} { return 0 }
    return [expr {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)}]
}

# Cuts the wire back from a pin that the net loses: the shapes from the
# pin's access up to the first junction, other pin or shape on a held
# layer are removed, so that the held layers keep every shape and the pin
# is free for another net. Returns the number of shapes removed, or -1
# where the pin's access is not found.
proc cut_wire_at_pin {net iterm held} {
    set shapes [wire_shapes [$net getWire]]
    set box [$iterm getBBox]
    set pins {}
    foreach other [$net getITerms] {
        if {$other ne $iterm} { lappend pins [$other getBBox] }
    }

    # Shapes on each node, a segment's inner points included
    set touching [dict create]
    set index 0
    foreach shape $shapes {
        foreach node [shape_nodes $shape] { dict lappend touching $node $index }
        incr index
    }
    set index 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "segment"} {
            dict for {node members} $touching {
                if {[on_segment $node $shape] && $index ni $members} { dict lappend touching $node $index }
            }
        }
        incr index
    }

    # The access: a via whose bottom lies on the pin's shape, which the
    # router reaches on M1 or M2
    proc inside {box x y} {
        return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
    }
    set start {}
    set index 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind name x y
            if {[lindex [via_layers $name] 0] in {M1 M2} && [inside $box $x $y]} { lappend start $index }
        }
        incr index
    }
    set lowest [lmap index $start { expr {[lindex [via_layers [lindex $shapes $index 1]] 0] eq "M1" ? $index : [continue]} }]
    if {[llength $lowest] == 1} { set start $lowest }
    if {[llength $start] != 1} { return -1 }

    # Walk from the access while each node joins exactly two segments or
    # vias; patches ride along with the nodes that they sit on
    set removed [list [lindex $start 0]]
    set passed {}
    set frontier [lindex [shape_nodes [lindex $shapes [lindex $start 0]]] 1]
    while {1} {
        set members [dict get $touching $frontier]
        set next [lmap member $members { expr {$member in $removed || [lindex $shapes $member 0] eq "patch" ? [continue] : $member} }]
        lassign $frontier layer x y
        set at_pin 0
        foreach other $pins {
            if {[inside $other $x $y]} { set at_pin 1 }
        }
        if {[llength $next] != 1 || $at_pin} break
        set shape [lindex $shapes [lindex $next 0]]
        set layers [expr {[lindex $shape 0] eq "via" ? [via_layers [lindex $shape 1]] : [list [lindex $shape 1]]}]
        set held_shape [expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] in $held || [lindex $layers 1] in $held : [lindex $layers 0] in $held}]
        if {$held_shape} {
            # The last segment below the held via stays, so that the via's
            # landing keeps the layer's least area
            set last [lindex $removed end]
            if {[lindex $shapes $last 0] eq "segment" && [lindex $shapes $last 1] eq [lindex $frontier 0]} {
                set removed [lrange $removed 0 end-1]
                set passed [lrange $passed 0 end-1]
            }
            break
        }
        lappend removed [lindex $next 0]
        lappend passed $frontier
        set nodes [shape_nodes $shape]
        set frontier [expr {[lindex $nodes 0] eq $frontier ? [lindex $nodes end] : [lindex $nodes 0]}]
    }
    set index 0
    foreach shape $shapes {
        if {[lindex $shape 0] eq "patch" && [lindex [shape_nodes $shape] 0] in $passed} { lappend removed $index }
        incr index
    }

    set kept {}
    set index 0
    foreach shape $shapes {
        if {$index ni $removed} { lappend kept $shape }
        incr index
    }
    write_shapes $net $kept
    return [llength $removed]
}
