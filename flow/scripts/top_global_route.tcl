source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]

# global route
# With the shared 0.25 adjustment the router stopped at 117 overflow after 20
# iterations, in four gcells on M4 to M6, so the top routes with 0.20.
set_global_routing_layer_adjustment M2-$top_layer 0.20

# Overflow that is left after the congestion iterations stops the stage. The
# database is kept under another name, so that its congestion map can be read
# and nothing routes it.
proc route_without_overflow {} {
    global build
    set congestion_report $build/reports/5_1_congestion.rpt
    file delete $congestion_report
    global_route -congestion_iterations 20 -allow_congestion -verbose \
        -congestion_report_file $congestion_report
    if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
        write_db $build/5_1_grt_congested.odb
        utl::error FLW 81 "global route left overflow, see $congestion_report"
    }
    estimate_parasitics -global_routing
}
route_without_overflow
set stage 5_1_grt_before_repair
source flow/scripts/top_routed_report.tcl

# repair on global-route parasitics
# Without repair here, the routed wires took setup from +0.8 ps at placement
# to -409.9 ps (run top-10), on long nets that the congestion iterations had
# detoured. The test pins are freed as in the earlier stages. A wire length
# limit of 60 um, as in the lane, kept repair_design busy for over 40 minutes
# at this size, so only slew and load get their margins.
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

# antennas
repair_antennas -iterations 5
check_antennas -report_file $build/reports/5_1_antennas.rpt

global_connect
write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide

source flow/scripts/top_clock_points.tcl
report_clock_points $build/reports/5_1_grt_clock_points.rpt

set stage 5_1_grt
source flow/scripts/top_routed_report.tcl
source flow/scripts/top_report.tcl
report_clock_skew > $build/reports/5_1_grt_skew.rpt
