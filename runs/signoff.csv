name,figure,value
taberg_ce,bench_cycles_per_prb_symbol,339
taberg_ce,bench_slot_busy_pct,65.35
taberg_ce,bench_window_busy_pct,65.34
taberg_ce,bench_window_end_ns,127153
taberg_ce,bench_window_start_ns,80113.2
taberg_ce,cell_area_um2,18331.6
taberg_ce,core_area_um2,33510.2
taberg_ce,die_area_um2,35154.4
taberg_ce,excepted_endpoints,4
taberg_ce,exceptions,6
taberg_ce,hold_slack_ns,0.00098
taberg_ce,max_delays_ns,11.176
taberg_ce,period_ns,1.176
taberg_ce,power_mw,28.3637
taberg_ce,setup_slack_ns,0.002765
taberg_ce,synth_cells,102701
taberg_ce,timed_endpoints,70730
taberg_ce,wire_length_um,707159
