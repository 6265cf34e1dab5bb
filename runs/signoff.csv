name,figure,value
fup,bench_dense_first_line_lclk_cycles,4
fup,bench_first_command_port_mclk_cycles,7
fup,bench_first_line_lclk_cycles,4
fup,bench_lclk_beats_per_mille,1000
fup,bench_mclk_lines_per_mille,1000
fup,bench_mclk_window_commands,129
fup,bench_workload_end_ns,3976
fup,bench_workload_start_ns,2786
fup,cell_area_um2,9162.66
fup,core_area_um2,23626.3
fup,die_area_um2,24992.8
fup,excepted_endpoints,2616
fup,exceptions,9
fup,hold_slack_ns,0.012136
fup,max_delays_ns,1.4115
fup,period_ns,0.941
fup,power_mw,144.145
fup,setup_slack_ns,0.027254
fup,synth_cells,46126
fup,timed_endpoints,57394
fup,wire_length_um,511255
