name,figure,value
sauger_fpu,bench_results_per_cycle,4
sauger_fpu,bench_window_end_ns,1797.49
sauger_fpu,bench_window_start_ns,22.109
sauger_fpu,cell_area_um2,4219
sauger_fpu,core_area_um2,59818.8
sauger_fpu,die_area_um2,62270.6
sauger_fpu,excepted_endpoints,304
sauger_fpu,exceptions,15
sauger_fpu,hold_slack_ns,0.001326
sauger_fpu,max_delays_ns,1.111
sauger_fpu,period_ns,1.111
sauger_fpu,power_mw,146.358
sauger_fpu,setup_slack_ns,-0.026335
sauger_fpu,synth_cells,22471
sauger_fpu,timed_endpoints,24812
sauger_fpu,wire_length_um,663976
sauger_tile,bench_results_per_cycle,4
sauger_tile,bench_window_end_ns,1797.49
sauger_tile,bench_window_start_ns,22.109
sauger_tile,cell_area_um2,3184.29
sauger_tile,core_area_um2,5032.78
sauger_tile,die_area_um2,5197.01
sauger_tile,excepted_endpoints,0
sauger_tile,exceptions,1
sauger_tile,hold_slack_ns,0.006674
sauger_tile,period_ns,1.111
sauger_tile,power_mw,11.8283
sauger_tile,setup_slack_ns,0.014899
sauger_tile,synth_cells,25209
sauger_tile,timed_endpoints,7182
sauger_tile,wire_length_um,108228
