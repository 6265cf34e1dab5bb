k04: sign-off record of releases 1.1 and 1.2
============================================

The sign-off command's record check holds a run's main figures to within 2%
of runs/signoff.csv (a slack to 2% of the lclk period, 18.8 ps), and a run at
the release bars may not write that file. Until k04 the file held run s09's
figures for fup and none for fup_rmw, so release 1.1 was held to a setup
8.1 ps better than its own (review finding R35), and release 1.2 could not
have passed the check at all.

k04 is two runs of the sign-off command with ``--record``, on the checks
that give the recorded figures (bench, placement, size, routing, slack,
power, constrained and exceptions): one of ``signoff/fup.toml`` on the layout
of release 1.1, and one of ``signoff/fup_rmw.toml`` on the change of release
1.2, both as commit 5c67e07 builds them (1.1's routed DEF MD5 bfc905ae...,
the change's 72ff793c...). Each renews its own rows of runs/signoff.csv. The
fup run was made in a clone of its own, so that the two runs did not write
one file at once, and its rows were copied from there. Every check of both
runs passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - fup, s09 (until k04)
     - fup, k04
     - fup_rmw, k04
   * - bench_dense_first_line_lclk_cycles
     - 4
     - 4
     - 4
   * - bench_first_command_port_mclk_cycles
     - 7
     - 7
     - 7
   * - bench_first_line_lclk_cycles
     - 4
     - 4
     - 4
   * - bench_lclk_beats_per_mille
     - 1000
     - 1000
     - 1000
   * - bench_mclk_lines_per_mille
     - 1000
     - 1000
     - 1000
   * - bench_mclk_window_commands
     - 129
     - 129
     - 129
   * - bench_workload_end_ns
     - 3976
     - 3976
     - 3976
   * - bench_workload_start_ns
     - 2786
     - 2786
     - 2786
   * - cell_area_um2
     - 8996.55
     - 9117.97
     - 9117.97
   * - core_area_um2
     - 23626.3
     - 23626.3
     - 23626.3
   * - die_area_um2
     - 24992.8
     - 24992.8
     - 24992.8
   * - excepted_endpoints
     - 2612
     - 2612
     - 2616
   * - exceptions
     - 9
     - 9
     - 9
   * - hold_slack_ns
     - 0.010389
     - 0.009074
     - 0.009083
   * - max_delays_ns
     - 1.411
     - 1.411
     - 1.411
   * - period_ns
     - 0.941
     - 0.941
     - 0.941
   * - power_mw
     - 144.239
     - 144.172
     - 144.175
   * - setup_slack_ns
     - 0.033757
     - 0.025619
     - 0.025619
   * - synth_cells
     - 46187
     - 46187
     - 45910
   * - timed_endpoints
     - 57380
     - 57380
     - 57386
   * - wire_length_um
     - 498249
     - 497773
     - 498230

Run s15 then rebuilt both layouts from a clean checkout and passed
the record check of both configurations against these figures (record s15),
and so did run s16, the release run of 1.2 (record s16).
The record is to be renewed in the same way at each release, from runs on the
release's own layouts, and the README names the run it holds.
