name,figure,value
sauger_tile,bench_results_per_cycle,4
sauger_tile,bench_window_end_ns,1797.49
sauger_tile,bench_window_start_ns,22.109
sauger_tile,cell_area_um2,3183.59
sauger_tile,core_area_um2,5032.78
sauger_tile,die_area_um2,5197.01
sauger_tile,excepted_endpoints,0
sauger_tile,exceptions,1
sauger_tile,hold_slack_ns,0.005751
sauger_tile,period_ns,1.111
sauger_tile,power_mw,11.8247
sauger_tile,setup_slack_ns,0.01303
sauger_tile,synth_cells,25209
sauger_tile,timed_endpoints,7182
sauger_tile,wire_length_um,108250
