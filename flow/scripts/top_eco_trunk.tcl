# Clears the trunk of the last ECO pass's wires: every signal net too close
# to a trunk wire loses its wires and is routed again, on guides that span
# its pins on M2 to M5. The route follows in a session of its own
# (flow/scripts/top_eco_route.tcl, started by flow/top.mk).
source flow/scripts/common.tcl
lassign $::env(FLOW_ECO_PASS) eco_input eco_output
set build $::env(FLOW_DIR)
read_db $build/$eco_input.odb
source flow/scripts/top_trunk_neighbours.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcell [ord::microns_to_dbu 4.32]
set die [$block getDieArea]

# clearance rule
# The router kept only part of the trunk rule's raised spacing when it routed
# other nets beside the trunk: on guides below M6, eco_wire_16_net18674 came
# back on M6 0.064 um from clk_core_root (run top-42). The nets routed again
# therefore carry a rule of their own, which asks the table's spacing beside
# the trunk on M6 and M7.
set trunk_rule [$block findNonDefaultRule trunk]
set clearance [$block findNonDefaultRule trunk_clearance]
if {$clearance eq "NULL"} {
    set clearance [odb::dbTechNonDefaultRule_create $block trunk_clearance]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set rule [odb::dbTechLayerRule_create $clearance $layer]
        $rule setWidth [$layer getWidth]
        set spacing [$layer getSpacing]
        if {[$layer getName] in {M6 M7}} {
            set trunk_width [[$trunk_rule getLayerRule $layer] getWidth]
            set spacing [$layer getSpacing $trunk_width [ord::microns_to_dbu 1000]]
        }
        $rule setSpacing $spacing
    }
}

set close_nets [trunk_neighbours]
foreach net $close_nets {
    utl::info FLW 167 "[$net getName] runs closer to a trunk wire than the spacing table allows: routed again under the clearance rule"
    $net setNonDefaultRule $clearance
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    foreach layer {M2 M3 M4 M5} {
        set rect [odb::Rect]
        $rect init [expr {max(int($x0) - $gcell, [$die xMin])}] [expr {max(int($y0) - $gcell, [$die yMin])}] \
            [expr {min(int($x1) + $gcell, [$die xMax])}] [expr {min(int($y1) + $gcell, [$die yMax])}]
        set tech_layer [$tech findLayer $layer]
        odb::dbGuide_create $net $tech_layer $tech_layer $rect 0
    }
}
utl::info FLW 168 "[llength $close_nets] nets too close to the trunk"

write_db $build/${eco_output}_unrouted.odb
set channel [open $build/${eco_output}_route_mode w]
puts $channel [expr {[llength $close_nets] ? "incremental" : "none"}]
close $channel
