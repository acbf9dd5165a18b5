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

# In this mode scan_out only carries the last flop of each chain, which the tester never samples, so it gets
# most of the cycle. The chain outputs of lanes 2 and 3 cross most of the strip to the west edge.
set scan_input_delay 355
set scan_output_delay 100
source [file join [file dirname [info script]] fulda_ddc.interfaces.sdc]
