source flow/scripts/common.tcl
source flow/scripts/top_libs.tcl
set input $::env(FLOW_DIR)/2_pdn.odb
source flow/scripts/read_design.tcl

# port buffers
remove_buffers
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density 0.62 \
    -pad_left 1 -pad_right 1
source flow/scripts/top_lane_cones.tcl
source flow/scripts/top_scan_stitch.tcl
source flow/scripts/top_port_buffers.tcl
estimate_parasitics -placement
source flow/scripts/top_lane_margins.tcl

# repair at the slow corner
# The functional SDC holds scan_en and test_mode constant, and the resizer
# leaves constant nets alone, so they are freed while scan_en gets its
# buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# new buffers onto the supply nets
global_connect

write_db $build/3_place.odb

set stage 3_place
source flow/scripts/report.tcl
source flow/scripts/top_report.tcl
