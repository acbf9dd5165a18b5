source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/6_eco_trunk.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]

# open routes and the trunk's clearance, on the last route's parasitics
foreach corner $corners {
    read_spef -corner $corner $build/6_eco_trunk.spef
}
set annotation $build/reports/final_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 111 "no count of partly unannotated drivers in $annotation"
}
if {$partial > 0} {
    utl::error FLW 112 "$partial nets left with open routes, see $annotation"
}
source flow/scripts/top_trunk_neighbours.tcl
set close_nets [trunk_neighbours]
if {[llength $close_nets]} {
    utl::error FLW 169 "[llength $close_nets] nets closer to the trunk than the spacing table allows, [[lindex $close_nets 0] getName] first"
}

source flow/scripts/top_clock_points.tcl
source flow/scripts/top_port_clock_balance.tcl

# hand-off database, layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the
# fast corner alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

set stage final
source flow/scripts/top_routed_report.tcl
source flow/scripts/top_report.tcl
report_clock_skew > $build/reports/final_skew.rpt
