# Scan shift mode

source constraints/grade.tcl

# Clocks
# Every clock shifts at the tester's shift period.
foreach clock {lclk mclk hclk} {
  create_clock -name $clock -period $grade(shift_period) [get_ports $clock]
}

# Shift on
# Shifting holds scan_en at 1, which puts every scan flip-flop on its SI input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/fup_common.sdc
source constraints/fup_scan_chains.sdc
source /opt/signoff/sdc.tcl

# lclk: link layer, north edge
set outside [at_mean_arrival lclk]
set_input_delay {*}$outside -max $grade(shift_input) [get_ports lk_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports lk_* -filter "direction == input"]
set_output_delay {*}$outside -max $grade(shift_output) [get_ports lk_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports lk_* -filter "direction == output"]

# mclk: memory controller and read-return pass-through
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max $grade(shift_input) [get_ports {mc_* rr_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {mc_* rr_*} -filter "direction == input"]
set_output_delay {*}$outside -max $grade(shift_output) [get_ports {mc_* rr_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {mc_* rr_*} -filter "direction == output"]

# hclk: AHB-Lite, with ahb_hresetn as a synchronous input
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max $grade(shift_input) [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max $grade(shift_output) [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == output"]

# Scan ports, on the clock of their chain
foreach {clock chains} $scan_chain_clock {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $grade(shift_input) [scan_ports in $chains]
  set_input_delay {*}$outside -min 0 [scan_ports in $chains]
  set_output_delay {*}$outside -max $grade(shift_output) [scan_ports out $chains]
  set_output_delay {*}$outside -min 0 [scan_ports out $chains]
}
