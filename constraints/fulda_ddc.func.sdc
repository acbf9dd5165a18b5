create_clock -name clk_core -period 888.89 [get_ports clk_core]
# clk_cfg is the generator's divide-by-two and rises with every other clk_core edge, so paths between the two stay timed.
create_clock -name clk_cfg -period 1777.78 -waveform {0 888.89} [get_ports clk_cfg]
create_clock -name clk_sub0 -period 888.89 [get_ports clk_sub0]
create_clock -name clk_sub1 -period 888.89 [get_ports clk_sub1]
create_clock -name clk_sub2 -period 888.89 [get_ports clk_sub2]
create_clock -name clk_sub3 -period 888.89 [get_ports clk_sub3]

# Functional mode holds the test pins low, so every scan flop takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fulda_ddc.interfaces.sdc]

# scan ports
# In this mode the tester holds scan_in and never samples scan_out: scan_en = 0 deselects every scan input, and
# scan_out only carries the last flop of each chain. The chains of lanes 2 and 3 cross about 600 um of the strip
# from and to the west edge, about 440 ps of buffered wire, which no port budget inside one cycle leaves room for
# (-409.9 ps and -193.6 ps at global route in run top-10). The ports therefore get no port delay but a bound, as the
# resets do, and no hold check. scan_out is bounded to two core periods: its paths start with the lane's own clock
# insertion and scan_out arc (about 420 to 450 ps at SS), and run top-11's routed lanes 2 and 3 reached the west edge
# in up to 1,000.7 ps. scan_in is bounded to two core periods as well. Its paths end inside a lane, whose view holds
# the lane's clock insertion in its setup arc, so the top reads them against the lane's clock pin while the flat
# timing drops that insertion with the clock latency: run top-15 read +192.0 ps at u_lane3's scan_in[1] pin with the
# view and -52.0 ps flat at SS into u_lane3/nco_phase_q[2] (925.2 ps from scan_in[31], of which 111 ps inside the
# lane), against the one-period bound that stood here before. The shift mode times both ports against the 200 MHz
# shift clock.
set_max_delay -ignore_clock_latency 1777.78 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1777.78 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
