name,figure,value
fup,bench_dense_first_line_lclk_cycles,4
fup,bench_first_command_port_mclk_cycles,7
fup,bench_first_line_lclk_cycles,4
fup,bench_lclk_beats_per_mille,1000
fup,bench_mclk_lines_per_mille,1000
fup,bench_mclk_window_commands,138
fup,bench_workload_end_ns,3987
fup,bench_workload_start_ns,2797
fup,cell_area_um2,9073.97
fup,core_area_um2,23626.3
fup,die_area_um2,24992.8
fup,excepted_endpoints,2640
fup,exceptions,9
fup,hold_slack_ns,0.009361
fup,max_delays_ns,1.4115
fup,period_ns,0.941
fup,power_mw,143.093
fup,setup_slack_ns,0.02778
fup,synth_cells,46583
fup,timed_endpoints,56440
fup,wire_length_um,490901
