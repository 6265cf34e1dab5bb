# Common to every mode

# Uncertainty
set_clock_uncertainty -setup 28 [get_clocks lclk]
set_clock_uncertainty -setup 38 [get_clocks mclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {lclk mclk hclk}]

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
# that a synchronized flag qualifies, so it is held to one lclk period of wire and logic, and
# its hold check, which has no meaning between unrelated edges, is dropped.
foreach launch {lclk mclk hclk} {
  foreach capture {lclk mclk hclk} {
    if {$launch ne $capture} {
      set_max_delay 941 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# Asynchronous resets
# lrst_n and mrst_n only enter two-flop synchronizers, so they carry a wire bound in place of a
# port budget and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {lrst_n mrst_n}]
set_false_path -hold -from [get_ports {lrst_n mrst_n}]
