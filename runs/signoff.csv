name,figure,value
sabha_bf,bench_snapshot_cycles,5641
sabha_bf,cell_area_um2,456829
sabha_bf,core_area_um2,5.95589e+06
sabha_bf,die_area_um2,6.19251e+06
sabha_bf,excepted_endpoints,6026
sabha_bf,exceptions,8
sabha_bf,hold_slack_ns,0.128576
sabha_bf,max_delays_ns,12.5
sabha_bf,period_ns,12.5
sabha_bf,power_mw,96.9339
sabha_bf,setup_slack_ns,0.615909
sabha_bf,synth_cells,36044
sabha_bf,timed_endpoints,26751
sabha_bf,wire_length_um,2.02513e+06
sabha_bf-eco,bench_snapshot_cycles,5641
sabha_bf-eco,cell_area_um2,456832
sabha_bf-eco,core_area_um2,5.95589e+06
sabha_bf-eco,die_area_um2,6.19251e+06
sabha_bf-eco,eco_cells_added_or_moved,107
sabha_bf-eco,excepted_endpoints,6026
sabha_bf-eco,exceptions,8
sabha_bf-eco,hold_slack_ns,0.128576
sabha_bf-eco,max_delays_ns,12.5
sabha_bf-eco,period_ns,12.5
sabha_bf-eco,power_mw,96.9391
sabha_bf-eco,setup_slack_ns,0.615909
sabha_bf-eco,synth_cells,36263
sabha_bf-eco,timed_endpoints,26751
sabha_bf-eco,wire_length_um,2.03028e+06
