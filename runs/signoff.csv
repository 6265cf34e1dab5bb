name,figure,value
fup,bench_dense_first_line_lclk_cycles,1
fup,bench_first_line_lclk_cycles,0
fup,bench_lclk_beats_per_mille,1000
fup,bench_mclk_lines_per_mille,1000
fup,bench_mclk_window_commands,129
fup,bench_workload_end_ns,2386
fup,bench_workload_start_ns,1196
fup,cell_area_um2,9008.98
fup,core_area_um2,23626.3
fup,die_area_um2,24992.8
fup,excepted_endpoints,2564
fup,exceptions,8
fup,hold_slack_ns,0.01128
fup,max_delays_ns,0.941
fup,period_ns,0.941
fup,power_mw,145.822
fup,setup_slack_ns,0.048054
fup,synth_cells,46020
fup,timed_endpoints,57376
fup,wire_length_um,527040
