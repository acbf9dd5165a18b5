create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
create_clock -name clk_sub0 -period 5000 [get_ports clk_sub0]
create_clock -name clk_sub1 -period 5000 [get_ports clk_sub1]
create_clock -name clk_sub2 -period 5000 [get_ports clk_sub2]
create_clock -name clk_sub3 -period 5000 [get_ports clk_sub3]

# Scan shift holds the test pins high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester drives and samples the scan ports half a shift period from the clock edge.
set scan_input_delay 2500
set scan_output_delay 2500
source [file join [file dirname [info script]] fulda_ddc.interfaces.sdc]
