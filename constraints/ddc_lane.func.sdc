create_clock -name clk_core -period 888.89 [get_ports clk_core]
create_clock -name clk_sub -period 888.89 [get_ports clk_sub]

# Functional mode holds the test pins low, so every scan flop takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan ports keep the functional budgets in this mode.
set scan_input_delay 355
set scan_output_delay 400
source [file join [file dirname [info script]] ddc_lane.interfaces.sdc]
