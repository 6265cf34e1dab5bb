# Package constraints on the package netlist

source [file join [file dirname [info script]] common.tcl]

set netlist [input_file HANDOFF_NETLIST]
set sdc [input_file HANDOFF_SDC]
set spef [input_file HANDOFF_SPEF]
set_thread_count [input THREADS]

# Read the kit and link the netlist
read_lef [input_file TECH_LEF]
foreach lef [concat [input CELL_LEF_FILES] [input MACRO_LEF_FILES]] {
  read_lef $lef
}
foreach lib [input HANDOFF_LIBS] {
  read_liberty $lib
}
puts "handoff_sdc: reading $netlist"
read_verilog $netlist
link_design fup

# Read the parasitics and constraints
# Every message from here on is judged. The constraints are echoed, so that a warning can be
# traced to the line that raised it.
puts "handoff_sdc: reading $spef"
read_spef $spef
puts "handoff_sdc: reading $sdc"
read_sdc -echo $sdc

# Time the block
puts "handoff_sdc: timing"
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
puts "handoff_sdc: worst setup slack $setup ps, hold $hold ps"
puts "handoff_sdc: done"
