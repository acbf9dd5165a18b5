# Clears the trunk of the last ECO pass's wires: every signal net too close
# to a trunk wire loses its wires and is routed again below M6, on guides
# that span its pins on M2 to M5. The route follows in a session of its own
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
set close_nets [trunk_neighbours]
foreach net $close_nets {
    utl::info FLW 167 "[$net getName] runs closer to a trunk wire than the spacing table allows: routed again below M6"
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
