name,figure,value
rxdf,bench_input_stall_cycles,0
rxdf,bench_otuc4_frame_cycles,956
rxdf,cell_area_um2,8235.25
rxdf,core_area_um2,19587.2
rxdf,die_area_um2,21179
rxdf,excepted_endpoints,608
rxdf,exceptions,14
rxdf,hold_slack_ns,0.009582
rxdf,max_delays_ns,0.8888
rxdf,period_ns,0.8888
rxdf,power_mw,92.1569
rxdf,setup_slack_ns,0.119026
rxdf,synth_cells,44096
rxdf,timed_endpoints,46384
rxdf,wire_length_um,523848
rxdf_1g25,bench_input_stall_cycles,0
rxdf_1g25,bench_otuc4_frame_cycles,956
rxdf_1g25,cell_area_um2,8236.85
rxdf_1g25,core_area_um2,19587.2
rxdf_1g25,die_area_um2,21179
rxdf_1g25,excepted_endpoints,608
rxdf_1g25,exceptions,14
rxdf_1g25,hold_slack_ns,0.009752
rxdf_1g25,max_delays_ns,0.8
rxdf_1g25,period_ns,0.8
rxdf_1g25,power_mw,98.3087
rxdf_1g25,setup_slack_ns,0.058033
rxdf_1g25,synth_cells,44313
rxdf_1g25,timed_endpoints,46384
rxdf_1g25,wire_length_um,534108
rxdf_1g25lp,bench_input_stall_cycles,0
rxdf_1g25lp,bench_otuc4_frame_cycles,956
rxdf_1g25lp,cell_area_um2,8228.97
rxdf_1g25lp,cell_power_mw,32.2231
rxdf_1g25lp,core_area_um2,19587.2
rxdf_1g25lp,die_area_um2,21179
rxdf_1g25lp,excepted_endpoints,608
rxdf_1g25lp,exceptions,14
rxdf_1g25lp,hold_slack_ns,0.009634
rxdf_1g25lp,max_delays_ns,0.8
rxdf_1g25lp,period_ns,0.8
rxdf_1g25lp,power_mw,66.8839
rxdf_1g25lp,setup_slack_ns,0.068197
rxdf_1g25lp,synth_cells,44358
rxdf_1g25lp,timed_endpoints,46428
rxdf_1g25lp,wire_length_um,522725
rxdf_1g25n,bench_input_stall_cycles,0
rxdf_1g25n,bench_otuc4_frame_cycles,956
rxdf_1g25n,cell_area_um2,8290.42
rxdf_1g25n,cell_power_mw,31.7919
rxdf_1g25n,core_area_um2,16599.3
rxdf_1g25n,die_area_um2,17996.2
rxdf_1g25n,excepted_endpoints,608
rxdf_1g25n,exceptions,14
rxdf_1g25n,hold_slack_ns,0.010286
rxdf_1g25n,max_delays_ns,0.8
rxdf_1g25n,period_ns,0.8
rxdf_1g25n,power_mw,66.4696
rxdf_1g25n,setup_slack_ns,0.0706
rxdf_1g25n,synth_cells,44358
rxdf_1g25n,timed_endpoints,46428
rxdf_1g25n,wire_length_um,472742
rxdf_1g25n_eco,bench_input_stall_cycles,0
rxdf_1g25n_eco,bench_otuc4_frame_cycles,956
rxdf_1g25n_eco,cell_area_um2,8290.42
rxdf_1g25n_eco,cell_power_mw,31.7553
rxdf_1g25n_eco,core_area_um2,16599.3
rxdf_1g25n_eco,die_area_um2,17996.2
rxdf_1g25n_eco,excepted_endpoints,608
rxdf_1g25n_eco,exceptions,14
rxdf_1g25n_eco,hold_slack_ns,0.010286
rxdf_1g25n_eco,max_delays_ns,0.8
rxdf_1g25n_eco,period_ns,0.8
rxdf_1g25n_eco,power_mw,66.3867
rxdf_1g25n_eco,setup_slack_ns,0.0706
rxdf_1g25n_eco,synth_cells,44291
rxdf_1g25n_eco,timed_endpoints,46432
rxdf_1g25n_eco,wire_length_um,472786
rxdf_1g25r,bench_input_stall_cycles,0
rxdf_1g25r,bench_otuc4_frame_cycles,956
rxdf_1g25r,cell_area_um2,8326.52
rxdf_1g25r,cell_power_mw,31.8126
rxdf_1g25r,core_area_um2,16599.3
rxdf_1g25r,die_area_um2,17996.2
rxdf_1g25r,excepted_endpoints,616
rxdf_1g25r,exceptions,14
rxdf_1g25r,hold_slack_ns,0.003902
rxdf_1g25r,max_delays_ns,0.8
rxdf_1g25r,period_ns,0.8
rxdf_1g25r,power_mw,66.443
rxdf_1g25r,setup_slack_ns,0.064614
rxdf_1g25r,synth_cells,44396
rxdf_1g25r,timed_endpoints,46467
rxdf_1g25r,wire_length_um,473824
rxdf_eco,bench_input_stall_cycles,0
rxdf_eco,bench_otuc4_frame_cycles,956
rxdf_eco,cell_area_um2,8235.25
rxdf_eco,core_area_um2,19587.2
rxdf_eco,die_area_um2,21179
rxdf_eco,excepted_endpoints,608
rxdf_eco,exceptions,14
rxdf_eco,hold_slack_ns,0.009582
rxdf_eco,max_delays_ns,0.8888
rxdf_eco,period_ns,0.8888
rxdf_eco,power_mw,92.0865
rxdf_eco,setup_slack_ns,0.119026
rxdf_eco,synth_cells,44096
rxdf_eco,timed_endpoints,46384
rxdf_eco,wire_length_um,523866
