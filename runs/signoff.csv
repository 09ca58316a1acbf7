name,figure,value
sabha_bf,bench_snapshot_cycles,5641
sabha_bf,cell_area_um2,475946
sabha_bf,core_area_um2,5.95589e+06
sabha_bf,die_area_um2,6.19251e+06
sabha_bf,excepted_endpoints,29930
sabha_bf,exceptions,10
sabha_bf,hold_slack_ns,0.133732
sabha_bf,max_delays_ns,72.5
sabha_bf,period_ns,12.5
sabha_bf,power_mw,76.0274
sabha_bf,setup_slack_ns,0.418676
sabha_bf,synth_cells,39821
sabha_bf,timed_endpoints,60050
sabha_bf,wire_length_um,2.10088e+06
sabha_bf-eco,bench_snapshot_cycles,5641
sabha_bf-eco,cell_area_um2,475946
sabha_bf-eco,core_area_um2,5.95589e+06
sabha_bf-eco,die_area_um2,6.19251e+06
sabha_bf-eco,eco_cells_added_or_moved,0
sabha_bf-eco,excepted_endpoints,29930
sabha_bf-eco,exceptions,10
sabha_bf-eco,hold_slack_ns,0.133471
sabha_bf-eco,max_delays_ns,72.5
sabha_bf-eco,period_ns,12.5
sabha_bf-eco,power_mw,76.0364
sabha_bf-eco,setup_slack_ns,0.418676
sabha_bf-eco,synth_cells,39631
sabha_bf-eco,timed_endpoints,60050
sabha_bf-eco,wire_length_um,2.10823e+06
