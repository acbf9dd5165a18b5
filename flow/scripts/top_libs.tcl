set lane_views $::env(LANE_VIEWS)
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The memory has one typical view, read at both corners and derated by the SDC.
set extra_lefs [list $lane_views/ddc_lane.lef]
set extra_libs [dict create \
    slow [list $sram_lib $lane_views/ddc_lane_slow.lib] \
    fast [list $sram_lib $lane_views/ddc_lane_fast.lib]]
