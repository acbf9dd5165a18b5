source flow/scripts/common.tcl
set input $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/scripts/read_design.tcl
set_propagated_clock [all_clocks]

# global route
pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
set parasitics global_routing
set stage 5_1_grt_before_repair
source flow/scripts/report.tcl

# repair on routed parasitics
# The routed wires of long nets of high fanout switch slower than this
# estimate, so the slew and load limits get a margin. With 20% for slew, the
# 96 loads of one control net in the south-west corner of run lane-14 read up
# to 331.9 ps once routed, against the 320 ps limit, so slew gets 30%. The
# eastern chains end near the east edge and run over 100 um to their scan_out
# buffers in the west half, so long wires are cut as well. The second pass
# takes the nets that hold buffers have lengthened. Hold gets 13 ps here and
# in the tree stage: with 10 ps the routed lane kept 3.8 ps (run lane-11) and
# with 15 ps 10.3 ps for 786 more hold buffers (run lane-12, 54.0%
# utilisation), and flat timing reads hold inside the lane 4 to 6 ps worse
# than the lane alone.
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 60
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 13
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 60
detailed_placement
check_placement -verbose
# At the derived outline the incremental router stopped with a wrapped edge
# usage (GRT-0228, usage=65535, run lane-11), so the nets are then routed
# again from the start.
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repaired.rpt} message]} {
    utl::warn FLW 133 "incremental global route stopped ($message), every net routed again"
    global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $build/reports/5_1_grt_congestion_repaired.rpt
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# antennas
# The kit's technology LEF has no antenna rules, so the check is run for the
# record and no diodes are placed.
check_antennas -report_file $build/reports/5_1_grt_antennas.rpt

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/5_1_grt.odb

set stage 5_1_grt
source flow/scripts/report.tcl
source flow/scripts/lane_clocks.tcl
