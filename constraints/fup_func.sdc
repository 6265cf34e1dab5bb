# Functional mode

source constraints/grade.tcl

# Clocks
foreach clock {lclk mclk hclk} {
  create_clock -name $clock -period $grade(${clock}_period) [get_ports $clock]
}

# Scan off
# Functional use holds scan_en at 0, which keeps every scan flip-flop on its D input and every
# clock gate on its functional enable.
set_case_analysis 0 [get_ports scan_en]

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
foreach {clock chains} $scan_chain_clock {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $grade(scan_input) [scan_ports in $chains]
  set_input_delay {*}$outside -min 0 [scan_ports in $chains]
  set_output_delay {*}$outside -max $grade(scan_output) [scan_ports out $chains]
  set_output_delay {*}$outside -min 0 [scan_ports out $chains]
}

# Chains carry nothing in functional use, since scan_en is held at 0, so paths from scan_in and
# to scan_out are not timed in this mode. Shift mode times them. The equivalence proof of the
# placed netlist against the RTL, with scan_en at 0 and the scan ports taken off both designs,
# shows that no functional output depends on them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
