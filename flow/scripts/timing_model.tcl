source flow/scripts/common.tcl
set input $::env(FLOW_DIR)/3_place.odb

# The SDC leaves out its input driver while DDC_VIEWS is set, because
# write_timing_model would fold the driver into every arc of the view.
set ::env(DDC_VIEWS) 1
source flow/scripts/read_design.tcl
estimate_parasitics -placement

# write_timing_model adds the clocks' source latency to the view.
set_clock_latency -source 0 [all_clocks]
set corner $::env(FLOW_CORNER)
write_timing_model -scene $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib
