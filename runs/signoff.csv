name,figure,value
sabha_bf,bench_snapshot_cycles,5641
sabha_bf,cell_area_um2,456171
sabha_bf,core_area_um2,5.95589e+06
sabha_bf,die_area_um2,6.19251e+06
sabha_bf,excepted_endpoints,6046
sabha_bf,exceptions,8
sabha_bf,hold_slack_ns,0.124776
sabha_bf,max_delays_ns,12.5
sabha_bf,period_ns,12.5
sabha_bf,power_mw,75.9093
sabha_bf,setup_slack_ns,0.542709
sabha_bf,synth_cells,35969
sabha_bf,timed_endpoints,26810
sabha_bf,wire_length_um,2.03762e+06
sabha_bf-eco,bench_snapshot_cycles,5641
sabha_bf-eco,cell_area_um2,456171
sabha_bf-eco,core_area_um2,5.95589e+06
sabha_bf-eco,die_area_um2,6.19251e+06
sabha_bf-eco,eco_cells_added_or_moved,98
sabha_bf-eco,excepted_endpoints,6046
sabha_bf-eco,exceptions,8
sabha_bf-eco,hold_slack_ns,0.124776
sabha_bf-eco,max_delays_ns,12.5
sabha_bf-eco,period_ns,12.5
sabha_bf-eco,power_mw,75.9156
sabha_bf-eco,setup_slack_ns,0.542709
sabha_bf-eco,synth_cells,35983
sabha_bf-eco,timed_endpoints,26810
sabha_bf-eco,wire_length_um,2.04209e+06
