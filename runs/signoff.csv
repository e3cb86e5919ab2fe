name,figure,value
zuera_rg,bench_burst_end_ns,7165
zuera_rg,bench_burst_start_ns,7146
zuera_rg,bench_fill_to_cancel_cycles,12
zuera_rg,bench_fills_per_kcycle,3522
zuera_rg,cell_area_um2,9848.88
zuera_rg,core_area_um2,36536.5
zuera_rg,die_area_um2,36664.6
zuera_rg,excepted_endpoints,14911
zuera_rg,exceptions,14
zuera_rg,hold_slack_ns,0.011235
zuera_rg,max_delays_ns,11
zuera_rg,period_ns,1
zuera_rg,power_mw,62.242
zuera_rg,setup_slack_ns,0.026764
zuera_rg,synth_cells,49824
zuera_rg,timed_endpoints,97116
zuera_rg,wire_length_um,483126
