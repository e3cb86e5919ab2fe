name,figure,value
zuera_rg,bench_burst_end_ns,7165
zuera_rg,bench_burst_start_ns,7146
zuera_rg,bench_fill_to_cancel_cycles,12
zuera_rg,bench_fills_per_kcycle,3522
zuera_rg,cell_area_um2,9659.51
zuera_rg,core_area_um2,36536.5
zuera_rg,die_area_um2,36664.6
zuera_rg,excepted_endpoints,14527
zuera_rg,exceptions,14
zuera_rg,hold_slack_ns,0.011502
zuera_rg,max_delays_ns,11
zuera_rg,period_ns,1
zuera_rg,power_mw,81.7137
zuera_rg,setup_slack_ns,0.02982
zuera_rg,synth_cells,49980
zuera_rg,timed_endpoints,95576
zuera_rg,wire_length_um,471726
zuera_rg_eco,bench_burst_end_ns,7165
zuera_rg_eco,bench_burst_start_ns,7146
zuera_rg_eco,bench_fill_to_cancel_cycles,12
zuera_rg_eco,bench_fills_per_kcycle,3522
zuera_rg_eco,cell_area_um2,9676.64
zuera_rg_eco,core_area_um2,36536.5
zuera_rg_eco,die_area_um2,36664.6
zuera_rg_eco,excepted_endpoints,14535
zuera_rg_eco,exceptions,14
zuera_rg_eco,hold_slack_ns,0.010986
zuera_rg_eco,max_delays_ns,11
zuera_rg_eco,period_ns,1
zuera_rg_eco,power_mw,81.7384
zuera_rg_eco,setup_slack_ns,0.02982
zuera_rg_eco,synth_cells,50041
zuera_rg_eco,timed_endpoints,95624
zuera_rg_eco,wire_length_um,474325
