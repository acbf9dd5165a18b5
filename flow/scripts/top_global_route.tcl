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

# Overflow that is left after the congestion iterations stops the stage, by
# the router's own verdict: without -allow_congestion it ends in an error. The
# database is kept under another name, so that its congestion map can be read
# and nothing routes it. The congestion report alone is no verdict: in run
# top-12 it listed 24 gcells one track over, while the router's final report
# had no overflow on any layer.
proc route_without_overflow {} {
    global build
    set congestion_report $build/reports/5_1_congestion.rpt
    file delete $congestion_report
    if {[catch {global_route -congestion_iterations 20 -verbose \
            -congestion_report_file $congestion_report} message]} {
        write_db $build/5_1_grt_congested.odb
        utl::error FLW 81 "global route left overflow ($message), see $congestion_report"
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

# The chains of lanes 2 and 3 cross about 600 um of the strip to the west
# edge. In run top-11 their nets kept repeaters 150 to 200 um apart, and with
# the routed parasitics of both corners a stage took up to 201 ps at SS, so
# that scan_out missed its one-period bound by 111.8 ps. The nets between the
# scan ports and the lanes' scan pins are buffered here to a wire length of
# 80 um, every other net held out of that pass.
proc scan_path_nets {} {
    set nets [dict create]
    set block [ord::get_db_block]
    set front {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
            if {[$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
        }
    }
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { lappend front [$other getNet] }
            }
        }
    }
    return [dict keys $nets]
}
set scan_nets [get_nets -quiet [scan_path_nets]]
utl::info FLW 86 "[llength $scan_nets] nets between the scan ports and the lanes"
if {[llength $scan_nets] < 112} {
    utl::error FLW 87 "only [llength $scan_nets] nets found between the 112 scan ports and the lanes"
}
set_dont_touch [get_nets *]
unset_dont_touch $scan_nets
repair_design -max_wire_length 80
unset_dont_touch [get_nets *]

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
