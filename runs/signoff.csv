name,figure,value
purcell_edp,bench_gain_step_cycles,2
purcell_edp,bench_hr_msps,560.004
purcell_edp,bench_hr_traffic_from_ns,15194
purcell_edp,bench_hr_traffic_to_ns,51765.1
purcell_edp,bench_lr_msps,400
purcell_edp,bench_lr_traffic_from_ns,15211.6
purcell_edp,bench_lr_traffic_to_ns,66411.6
purcell_edp,cell_area_um2,786718
purcell_edp,core_area_um2,2.00818e+06
purcell_edp,die_area_um2,2.0702e+06
purcell_edp,die_aspect,1.4884
purcell_edp,excepted_endpoints,12284
purcell_edp,exceptions,18
purcell_edp,hold_slack_ns,0.060993
purcell_edp,max_delays_ns,7
purcell_edp,period_ns,7.1428
purcell_edp,power_mw,87.7523
purcell_edp,setup_slack_ns,0.13463
purcell_edp,synth_cells,49029
purcell_edp,timed_endpoints,51187
purcell_edp,wire_length_um,3.5782e+06
purcell_edp_eco,bench_gain_step_cycles,2
purcell_edp_eco,bench_hr_msps,560.004
purcell_edp_eco,bench_hr_traffic_from_ns,15194
purcell_edp_eco,bench_hr_traffic_to_ns,51765.1
purcell_edp_eco,bench_lr_msps,400
purcell_edp_eco,bench_lr_traffic_from_ns,15211.6
purcell_edp_eco,bench_lr_traffic_to_ns,66411.6
purcell_edp_eco,cell_area_um2,786934
purcell_edp_eco,core_area_um2,2.00818e+06
purcell_edp_eco,die_area_um2,2.0702e+06
purcell_edp_eco,die_aspect,1.4884
purcell_edp_eco,excepted_endpoints,12284
purcell_edp_eco,exceptions,18
purcell_edp_eco,hold_slack_ns,0.060828
purcell_edp_eco,max_delays_ns,7
purcell_edp_eco,period_ns,7.1428
purcell_edp_eco,power_mw,87.752
purcell_edp_eco,setup_slack_ns,0.134627
purcell_edp_eco,synth_cells,48957
purcell_edp_eco,timed_endpoints,51187
purcell_edp_eco,wire_length_um,3.58035e+06
