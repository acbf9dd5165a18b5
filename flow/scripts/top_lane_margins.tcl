# setup margin at the lanes' clock pins
# A lane's view folds the lane's clock insertion and its input paths into one
# setup arc without the 5% derate, so the view reads a path into a lane
# better than flat timing does: run top-15's paths from lane[3].u_control into
# u_lane3's ctl_offset and ctl_skew pins read +15.9 to +24.5 ps with the view
# and -22.9 to -14.4 ps flat at SS, 33 to 40 ps apart. The
# checks at the lanes' clock pins take 40 ps more setup uncertainty than the
# SDC's 25 ps, so that repair leaves that gap on them. Placement, the tree,
# global route and the ECO repair with these margins, so that the resizer
# can still move cells for them. Sign-off reads the SDC alone.
set_clock_uncertainty -setup [expr {25 + 40}] [get_pins {u_lane*/clk_core u_lane*/clk_sub}]
# An uncertainty set on a pin replaces the clock's for that pin, and the
# side it leaves out reads 0: with -setup alone, the checks at the lanes'
# pins lost the SDC's 8 ps of hold uncertainty in every stage (a trial on run
# top-34's database read the hold into u_lane0 without any uncertainty, and
# 8 ps less once it was set). The hold side is therefore set with it.
set_clock_uncertainty -hold 8 [get_pins {u_lane*/clk_core u_lane*/clk_sub}]
# Paths out of a lane start with the view's clock-to-output arc, which holds
# the lane's clock insertion and output path likewise: run top-16's eighth
# pass read the wrapped exchange slot from u_lane0 into u_y_exchange (review
# row C1) with +7.6 ps, flat timing with -5.1 ps. The lanes' arcs take 10%
# of late derate in place of the SDC's 5% (24.4 ps on that path's 488 ps
# arc).
set_timing_derate -late -cell_delay 1.10 [get_cells u_lane*]
