source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]

# filler and decap cells
# They go in ahead of routing, as in the lane, and each threshold needs its
# own fillers to continue its implant. With one threshold's fillers after
# routing, run top-10 stopped at DPL-0050 once its route had finished.
set fill_cells {}
foreach threshold {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route
if {![grt::have_routes]} {
    read_guides $build/5_1_grt.guide
}
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_route_antennas.rpt


# The database is written before extraction, which drops the router's
# patches from it.
write_db $build/5_route.odb

# The extraction annotates one corner only in the session (run top-11's
# report read +167.4 ps of setup on it), so its SPEF is written and read back
# for each corner, as in the ECO and the final stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
set stage 5_route
source flow/scripts/top_routed_report.tcl
source flow/scripts/top_report.tcl
report_clock_skew > $build/reports/5_route_skew.rpt
