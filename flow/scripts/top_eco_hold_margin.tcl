# hold margin behind the lanes
# The lanes' fast view moves each output arc to the lane's earliest arrival
# by one shift for every load, and run top-16's ninth pass found 62
# endpoints behind the lanes below 20 ps of hold after the eighth had taken
# them to 15 ps. In this session the registers that a lane output reaches
# take 5 ps more hold uncertainty than the SDC's 8 ps, so that the ECO's hold
# margin leaves 5 ps more on them. The earlier stages leave this out: on
# run top-19's tree it took 1,800 more hold buffers into the south band,
# whose first global route was still in its congestion iterations after an
# hour (run top-18's had none).
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set lane_loads {}
foreach path_end [find_timing_paths -path_delay min -through $lane_outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend lane_loads [get_cells -of_objects [get_property $path_end endpoint]]
}
set_clock_uncertainty -hold [expr {8 + 5}] [get_pins -of_objects $lane_loads -filter "is_clock"]
# A pin's uncertainty replaces the clock's on both sides, and the side left
# out reads 0: set with -hold alone, these registers lost the SDC's 25 ps of
# setup uncertainty, and run top-34's second pass read +9.7 ps of setup where
# its database read -11.6 ps into u_align/ready_q[3]. The setup side keeps
# the SDC's value, except at a lane's own clock pins, which keep the lanes'
# setup margin (flow/scripts/top_lane_margins.tcl).
set top_loads {}
foreach cell $lane_loads {
    if {[get_property $cell ref_name] ne "ddc_lane"} { lappend top_loads $cell }
}
set_clock_uncertainty -setup 25 [get_pins -of_objects $top_loads -filter "is_clock"]
utl::info FLW 131 "[llength $lane_loads] registers behind the lanes with 5 ps more hold uncertainty"
