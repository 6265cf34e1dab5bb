name,figure,value
fup,bench_dense_first_line_lclk_cycles,4
fup,bench_first_command_port_mclk_cycles,7
fup,bench_first_line_lclk_cycles,4
fup,bench_lclk_beats_per_mille,1000
fup,bench_mclk_lines_per_mille,1000
fup,bench_mclk_window_commands,129
fup,bench_workload_end_ns,3976
fup,bench_workload_start_ns,2786
fup,cell_area_um2,9117.97
fup,core_area_um2,23626.3
fup,die_area_um2,24992.8
fup,excepted_endpoints,2612
fup,exceptions,9
fup,hold_slack_ns,0.009074
fup,max_delays_ns,1.411
fup,period_ns,0.941
fup,power_mw,144.172
fup,setup_slack_ns,0.025619
fup,synth_cells,46187
fup,timed_endpoints,57380
fup,wire_length_um,497773
fup_rmw,bench_dense_first_line_lclk_cycles,4
fup_rmw,bench_first_command_port_mclk_cycles,7
fup_rmw,bench_first_line_lclk_cycles,4
fup_rmw,bench_lclk_beats_per_mille,1000
fup_rmw,bench_mclk_lines_per_mille,1000
fup_rmw,bench_mclk_window_commands,129
fup_rmw,bench_workload_end_ns,3976
fup_rmw,bench_workload_start_ns,2786
fup_rmw,cell_area_um2,9117.97
fup_rmw,core_area_um2,23626.3
fup_rmw,die_area_um2,24992.8
fup_rmw,excepted_endpoints,2616
fup_rmw,exceptions,9
fup_rmw,hold_slack_ns,0.009083
fup_rmw,max_delays_ns,1.411
fup_rmw,period_ns,0.941
fup_rmw,power_mw,144.175
fup_rmw,setup_slack_ns,0.025619
fup_rmw,synth_cells,45910
fup_rmw,timed_endpoints,57386
fup_rmw,wire_length_um,498230
