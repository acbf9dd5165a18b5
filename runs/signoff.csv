name,figure,value
ddc_lane,bench_cycles,2629
ddc_lane,bench_in_samples_per_cycle,8
ddc_lane,bench_out_samples_per_cycle,2
ddc_lane,cell_area_um2,4779.43
ddc_lane,core_area_um2,8952.7
ddc_lane,die_area_um2,9376.46
ddc_lane,excepted_endpoints,128
ddc_lane,exceptions,10
ddc_lane,hold_slack_ns,0.00617
ddc_lane,max_delays_ns,0.88889
ddc_lane,period_ns,0.88889
ddc_lane,power_mw,22.5619
ddc_lane,setup_slack_ns,0.021122
ddc_lane,synth_cells,33341
ddc_lane,timed_endpoints,14632
ddc_lane,wire_length_um,155111
fulda_ddc,bench_cycles,2629
fulda_ddc,bench_in_samples_per_cycle,8
fulda_ddc,bench_out_samples_per_cycle,2
fulda_ddc,cell_area_um2,8900.89
fulda_ddc,core_area_um2,68304.3
fulda_ddc,die_area_um2,69931.5
fulda_ddc,excepted_endpoints,264
fulda_ddc,exceptions,14
fulda_ddc,hold_slack_ns,0.002497
fulda_ddc,max_delays_ns,2.66667
fulda_ddc,period_ns,0.88889
fulda_ddc,power_mw,160.902
fulda_ddc,setup_slack_ns,0.011851
fulda_ddc,synth_cells,49988
fulda_ddc,timed_endpoints,38746
fulda_ddc,wire_length_um,789174
