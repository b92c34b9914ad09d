name,figure,value
frydek_bhs,bench_carrier_words_per_cycle,1
frydek_bhs,bench_ingress_words_per_cycle,1
frydek_bhs,bench_workload_drops,0
frydek_bhs,cell_area_um2,2.68876e+06
frydek_bhs,core_area_um2,6.09311e+06
frydek_bhs,die_area_um2,7.57229e+06
frydek_bhs,excepted_endpoints,16932
frydek_bhs,exceptions,16
frydek_bhs,hold_slack_ns,0.117094
frydek_bhs,max_delays_ns,63.7645
frydek_bhs,period_ns,7.843
frydek_bhs,power_mw,52.554
frydek_bhs,setup_slack_ns,0.675336
frydek_bhs,synth_cells,115048
frydek_bhs,timed_endpoints,109230
frydek_bhs,wire_length_um,1.22686e+07
frydek_bhs_eco,bench_carrier_words_per_cycle,1
frydek_bhs_eco,bench_ingress_words_per_cycle,1
frydek_bhs_eco,bench_workload_drops,0
frydek_bhs_eco,cell_area_um2,2.68931e+06
frydek_bhs_eco,core_area_um2,6.09311e+06
frydek_bhs_eco,die_area_um2,7.57229e+06
frydek_bhs_eco,excepted_endpoints,16932
frydek_bhs_eco,exceptions,16
frydek_bhs_eco,hold_slack_ns,0.097094
frydek_bhs_eco,max_delays_ns,63.7645
frydek_bhs_eco,period_ns,7.843
frydek_bhs_eco,power_mw,52.5597
frydek_bhs_eco,setup_slack_ns,0.675336
frydek_bhs_eco,synth_cells,148598
frydek_bhs_eco,timed_endpoints,109230
frydek_bhs_eco,wire_length_um,1.22699e+07
frydek_bhs_metal,bench_carrier_words_per_cycle,1
frydek_bhs_metal,bench_ingress_words_per_cycle,1
frydek_bhs_metal,bench_workload_drops,0
frydek_bhs_metal,cell_area_um2,2.49033e+06
frydek_bhs_metal,core_area_um2,6.09311e+06
frydek_bhs_metal,die_area_um2,7.57229e+06
frydek_bhs_metal,excepted_endpoints,13436
frydek_bhs_metal,exceptions,16
frydek_bhs_metal,hold_slack_ns,0.096033
frydek_bhs_metal,max_delays_ns,63.7645
frydek_bhs_metal,period_ns,7.843
frydek_bhs_metal,power_mw,52.2218
frydek_bhs_metal,setup_slack_ns,0.498576
frydek_bhs_metal,synth_cells,109812
frydek_bhs_metal,timed_endpoints,97238
frydek_bhs_metal,wire_length_um,1.13826e+07
