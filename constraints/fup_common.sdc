# Common to every mode

source constraints/grade.tcl

# Uncertainty
foreach clock {lclk mclk hclk} {
  set_clock_uncertainty -setup $grade(${clock}_setup_uncertainty) [get_clocks $clock]
}
set_clock_uncertainty -hold $grade(hold_uncertainty) [get_clocks {lclk mclk hclk}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Clock-domain crossings
# The three clocks are asynchronous. Every path between them ends in a synchronizer or in a word
# that a synchronized flag qualifies, so it is held to one functional lclk period of wire and
# logic in every mode, and its hold check, which has no meaning between unrelated edges, is
# dropped.
foreach launch {lclk mclk hclk} {
  foreach capture {lclk mclk hclk} {
    if {$launch ne $capture} {
      set_max_delay $grade(crossing_bound) -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# Gray pointers of the command and drain FIFOs
# Each pointer bit is held on its way to the first synchronizer stage to half the shorter
# functional period of the two clocks that the pointer crosses between. Its bits then arrive well
# within one period of the launching clock of each other, so a destination edge never sees two
# increments in flight. The paths are named by register, which is more specific than the clock
# pairs above, so this bound replaces the crossing bound.
foreach {pointer synchronizer} {
  cmd_wr_gray u_cmd_wr_sync
  cmd_rd_gray u_cmd_rd_sync
  drain_wr_gray u_drain_wr_sync
  drain_rd_gray u_drain_rd_sync
} {
  set_max_delay $grade(${pointer}_bound) -ignore_clock_latency -from [get_cells u_cmd_cdc.$pointer*] \
    -to [get_pins u_cmd_cdc.$synchronizer.sync1*/D]
}

# Asynchronous resets
# lrst_n and mrst_n only set the two stages of their reset synchronizers, and the release is
# synchronized by those stages, so the pins carry a wire bound in place of a port budget. The
# bound replaces the recovery check at both stages. It also keeps their releases within one lclk
# period of each other, so the second stage is out of reset before the first stage's 0 reaches
# it. The removal check is dropped with the hold check, because a release that misses it only
# lets the first stage settle a cycle later. The timer does not follow a set pin on to QN, so the
# rise of the synchronized reset into the logic behind it is not timed. That logic may take it
# one edge late, because it is still high at the next edge.
set_max_delay $grade(reset_bound) -ignore_clock_latency -from [get_ports {lrst_n mrst_n}]
set_false_path -hold -from [get_ports {lrst_n mrst_n}]
