name,figure,value
ddc_lane,bench_cycles,2629
ddc_lane,bench_in_samples_per_cycle,8
ddc_lane,bench_out_samples_per_cycle,2
ddc_lane,cell_area_um2,4796.16
ddc_lane,core_area_um2,8952.7
ddc_lane,die_area_um2,9376.46
ddc_lane,excepted_endpoints,128
ddc_lane,exceptions,10
ddc_lane,hold_slack_ns,0.007143
ddc_lane,max_delays_ns,0.88889
ddc_lane,period_ns,0.88889
ddc_lane,power_mw,22.486
ddc_lane,setup_slack_ns,0.003126
ddc_lane,synth_cells,33519
ddc_lane,timed_endpoints,14632
ddc_lane,wire_length_um,153443
fulda_ddc,bench_cycles,2629
fulda_ddc,bench_in_samples_per_cycle,8
fulda_ddc,bench_out_samples_per_cycle,2
fulda_ddc,cell_area_um2,9090.92
fulda_ddc,core_area_um2,67665.8
fulda_ddc,die_area_um2,69285.9
fulda_ddc,excepted_endpoints,264
fulda_ddc,exceptions,14
fulda_ddc,hold_slack_ns,0.001926
fulda_ddc,max_delays_ns,2.66667
fulda_ddc,period_ns,0.88889
fulda_ddc,power_mw,162.046
fulda_ddc,setup_slack_ns,0.011223
fulda_ddc,synth_cells,50900
fulda_ddc,timed_endpoints,39162
fulda_ddc,wire_length_um,769462
