name,figure,value
zuera_rg,bench_burst_end_ns,6723
zuera_rg,bench_burst_start_ns,6705
zuera_rg,bench_fill_to_cancel_cycles,12
zuera_rg,bench_fills_per_kcycle,3515
zuera_rg,cell_area_um2,9898.22
zuera_rg,core_area_um2,36536.5
zuera_rg,die_area_um2,36664.6
zuera_rg,excepted_endpoints,14617
zuera_rg,exceptions,14
zuera_rg,hold_slack_ns,0.010321
zuera_rg,max_delays_ns,10.909
zuera_rg,period_ns,0.909
zuera_rg,power_mw,71.3024
zuera_rg,setup_slack_ns,0.030086
zuera_rg,synth_cells,50983
zuera_rg,timed_endpoints,95434
zuera_rg,wire_length_um,495403
zuera_rg_512,bench_burst_end_ns,6782
zuera_rg_512,bench_burst_start_ns,6764
zuera_rg_512,bench_fill_to_cancel_cycles,12
zuera_rg_512,bench_fills_per_kcycle,3505
zuera_rg_512,cell_area_um2,11060.5
zuera_rg_512,core_area_um2,34702.4
zuera_rg_512,die_area_um2,34863
zuera_rg_512,excepted_endpoints,16030
zuera_rg_512,exceptions,14
zuera_rg_512,hold_slack_ns,0.010031
zuera_rg_512,max_delays_ns,10.909
zuera_rg_512,period_ns,0.909
zuera_rg_512,power_mw,77.0178
zuera_rg_512,setup_slack_ns,0.032358
zuera_rg_512,synth_cells,56272
zuera_rg_512,timed_endpoints,105479
zuera_rg_512,wire_length_um,535981
zuera_rg_eco,bench_burst_end_ns,6723
zuera_rg_eco,bench_burst_start_ns,6705
zuera_rg_eco,bench_fill_to_cancel_cycles,12
zuera_rg_eco,bench_fills_per_kcycle,3515
zuera_rg_eco,cell_area_um2,9902.53
zuera_rg_eco,core_area_um2,36536.5
zuera_rg_eco,die_area_um2,36664.6
zuera_rg_eco,excepted_endpoints,14605
zuera_rg_eco,exceptions,14
zuera_rg_eco,hold_slack_ns,0.010942
zuera_rg_eco,max_delays_ns,10.909
zuera_rg_eco,period_ns,0.909
zuera_rg_eco,power_mw,71.7327
zuera_rg_eco,setup_slack_ns,0.038977
zuera_rg_eco,synth_cells,50978
zuera_rg_eco,timed_endpoints,95362
zuera_rg_eco,wire_length_um,500475
zuera_rg_wide,bench_burst_end_ns,6723
zuera_rg_wide,bench_burst_start_ns,6705
zuera_rg_wide,bench_fill_to_cancel_cycles,12
zuera_rg_wide,bench_fills_per_kcycle,3515
zuera_rg_wide,cell_area_um2,10037.2
zuera_rg_wide,core_area_um2,26819.7
zuera_rg_wide,die_area_um2,26952.6
zuera_rg_wide,excepted_endpoints,14694
zuera_rg_wide,exceptions,14
zuera_rg_wide,hold_slack_ns,0.011013
zuera_rg_wide,max_delays_ns,10.909
zuera_rg_wide,period_ns,0.909
zuera_rg_wide,power_mw,71.6574
zuera_rg_wide,setup_slack_ns,0.024766
zuera_rg_wide,synth_cells,50983
zuera_rg_wide,timed_endpoints,95735
zuera_rg_wide,wire_length_um,502537
