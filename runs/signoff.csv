name,figure,value
frydek_bhs,bench_carrier_words_per_cycle,1
frydek_bhs,bench_ingress_words_per_cycle,1
frydek_bhs,bench_workload_drops,0
frydek_bhs,cell_area_um2,2.40457e+06
frydek_bhs,core_area_um2,5.98177e+06
frydek_bhs,die_area_um2,7.44959e+06
frydek_bhs,hold_slack_ns,0.034795
frydek_bhs,period_ns,7.843
frydek_bhs,power_mw,89.1053
frydek_bhs,setup_slack_ns,0.420944
frydek_bhs,synth_cells,108055
frydek_bhs,wire_length_um,1.06269e+07
