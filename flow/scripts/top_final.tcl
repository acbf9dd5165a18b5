source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/6_eco.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]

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
