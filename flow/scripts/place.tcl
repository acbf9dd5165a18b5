source flow/scripts/common.tcl
set input $::env(FLOW_DIR)/2_pdn.odb
source flow/scripts/read_design.tcl

# port buffers
# The synthesis buffers go first, so that timing-driven placement sizes the
# nets itself. Each port that switches gets a buffer of its own.
remove_buffers
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density 0.62 \
    -pad_left 1 -pad_right 1
source flow/scripts/scan_stitch.tcl
estimate_parasitics -placement

# repair at the slow corner
# The functional SDC holds scan_en and test_mode constant, and the resizer
# leaves constant nets alone. They are freed here so that scan_en gets its
# buffer tree and the shift paths are repaired with the rest.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# supplies of the cells that repair added
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/3_place.odb

set stage 3_place
source flow/scripts/report.tcl
