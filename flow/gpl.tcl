# Global placement

source flow/load.tcl
load_stage scan_swap
check_constrained

# Buffer ports that meet logic
# Sign-off wants a buffer between every switching port and the logic. Synthesis left some inputs
# on gates and some outputs on their driving gate. These get a buffer, kept out of repairs, which
# would otherwise take it out again.
set block [ord::get_db_block]
set bare_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {lclk mclk hclk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend bare_nets [$net getName]
  }
}
foreach name $bare_nets {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}
puts "ports: [llength $bare_nets] buffered"

# Place by timing
global_placement -timing_driven -density 0.65

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/gpl.odb
