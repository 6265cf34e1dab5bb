# Layout flow constraints

source constraints/grade.tcl

# Clocks
foreach clock {lclk mclk hclk} {
  create_clock -name $clock -period $grade(${clock}_period) [get_ports $clock]
}

source constraints/fup_common.sdc
source constraints/fup_scan_chains.sdc
source /opt/signoff/sdc.tcl

# lclk: link layer, north edge
set outside [at_mean_arrival lclk]
set_input_delay {*}$outside -max $grade(lk_input) [get_ports lk_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports lk_* -filter "direction == input"]
set_output_delay {*}$outside -max $grade(lk_output) [get_ports lk_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports lk_* -filter "direction == output"]

# mclk: memory controller, south edge
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max $grade(mc_input) [get_ports mc_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports mc_* -filter "direction == input"]
set_output_delay {*}$outside -max $grade(mc_output) [get_ports mc_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports mc_* -filter "direction == output"]

# mclk: read-return pass-through, south in and north out
set_input_delay {*}$outside -max $grade(rr_input) [get_ports rr_in_data]
set_input_delay {*}$outside -min 0 [get_ports rr_in_data]
set_output_delay {*}$outside -max $grade(rr_output) [get_ports rr_out_data]
set_output_delay {*}$outside -min 0 [get_ports rr_out_data]

# hclk: AHB-Lite, west edge, with ahb_hresetn as a synchronous input
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max $grade(ahb_input) [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max $grade(ahb_output) [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == output"]

# Scan ports, on the clock of their chain
# Shift mode's budgets can't be stated at the functional periods, so the chain ends get no outside
# delay here. That still bounds their wires and gives them the hold check that sign-off makes.
foreach {clock chains} $scan_chain_clock {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 0 [scan_ports in $chains]
  set_input_delay {*}$outside -min 0 [scan_ports in $chains]
  set_output_delay {*}$outside -max 0 [scan_ports out $chains]
  set_output_delay {*}$outside -min 0 [scan_ports out $chains]
}

# Scan enable
# scan_en is left free, unlike in sign-off, so that the shift paths and the registers behind
# clock gates are timed and get hold repair. It reaches all three domains within one period.
foreach clock {lclk mclk hclk} {
  set_input_delay -add_delay -clock $clock -max 0 [get_ports scan_en]
}

# scan_en is a constant in both sign-off modes, so its own hold check would only buy buffers.
set_false_path -hold -from [get_ports scan_en]
