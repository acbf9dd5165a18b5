# signal nets too close to the trunk
# Returns the signal nets with a wire on M6 or M7 closer to a trunk wire than
# the spacing table asks beside the trunk rule's width (0.072 um). The router
# holds the rule's spacing only in part: run top-42's first ECO pass left 27
# such nets, which the second pass routed again, and its last pass left one
# (sign-off's routing check: clk_core_root and eco_wire_16_net18674 on M6).
# Nets under the clearance rule of flow/scripts/top_eco_trunk.tcl are signal
# nets here.
proc trunk_net {net} {
    set rule [$net getNonDefaultRule]
    return [expr {$rule ne "NULL" && [$rule getName] ne "trunk_clearance"}]
}

proc trunk_neighbours {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set trunk_rule [$block findNonDefaultRule trunk]
    if {$trunk_rule eq "NULL"} {
        utl::error FLW 164 "no trunk rule in the database"
    }
    set spacing [dict create]
    foreach layer_name {M6 M7} {
        set layer [$tech findLayer $layer_name]
        set rule [$trunk_rule getLayerRule $layer]
        if {$rule eq "NULL"} {
            utl::error FLW 165 "the trunk rule has no $layer_name width"
        }
        dict set spacing $layer_name [$layer getSpacing [$rule getWidth] [ord::microns_to_dbu 1000]]
    }

    set trunk_rects {}
    foreach net [$block getNets] {
        if {![trunk_net $net]} continue
        lappend trunk_rects {*}[trunk_wire_rects $net]
    }
    if {![llength $trunk_rects]} {
        utl::error FLW 166 "no trunk wires on M6 or M7"
    }

    set close_nets {}
    foreach net [$block getNets] {
        if {[trunk_net $net] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        set close 0
        foreach rect [trunk_wire_rects $net] {
            lassign $rect layer_name a b c d
            foreach trunk $trunk_rects {
                lassign $trunk trunk_layer e f g h
                if {$trunk_layer ne $layer_name} continue
                set dx [expr {max(0, max($a, $e) - min($c, $g))}]
                set dy [expr {max(0, max($b, $f) - min($d, $h))}]
                if {hypot($dx, $dy) < [dict get $spacing $layer_name]} { set close 1; break }
            }
            if {$close} break
        }
        if {$close} { lappend close_nets $net }
    }
    return $close_nets
}

proc trunk_wire_rects {net} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer_name [[$shape getTechLayer] getName]
            if {$layer_name ni {M6 M7}} continue
            lappend rects [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $rects
}
