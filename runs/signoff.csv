name,figure,value
taberg_ce,bench_cycles_per_prb_symbol,335
taberg_ce,bench_slot_busy_pct,64.7
taberg_ce,bench_window_busy_pct,64.7
taberg_ce,bench_window_end_ns,126425
taberg_ce,bench_window_start_ns,79385.3
taberg_ce,cell_area_um2,12436.7
taberg_ce,core_area_um2,26873.9
taberg_ce,die_area_um2,28348.2
taberg_ce,excepted_endpoints,4
taberg_ce,exceptions,5
taberg_ce,hold_slack_ns,0.009743
taberg_ce,max_delays_ns,11.176
taberg_ce,period_ns,1.176
taberg_ce,power_mw,24.9083
taberg_ce,setup_slack_ns,0.009319
taberg_ce,synth_cells,77536
taberg_ce,timed_endpoints,61923
taberg_ce,wire_length_um,558278
