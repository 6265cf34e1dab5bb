# Detailed placement

source flow/load.tcl
load_stage spares

# Repair slew, load and fanout
# This also builds the buffer tree of scan_en and of the stitched chain ends.
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
check_placement -verbose
check_supplies
check_constrained

# Report timing at the slow corner
# Clocks are still ideal. The paths between clocks, bounded by maximum delays, are reported as
# their own group.
estimate_parasitics -placement
sta::with_output_to_variable ends { report_checks -path_delay max -group_path_count 1 -format end }
set group ""
foreach line [split $ends "\n"] {
  if {[regexp {group (\S+)} $line -> name]} {
    set group $name
  } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
    puts [format "slack: %-10s %8.1f ps" $group $slack]
    set group ""
  }
}
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/dpl_paths.rpt

# Count cells and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "area: core %.1f um2, cells %.1f, taps %.1f, macros %.1f" $core_area $cell_area $tap_area $macro_area]
puts [format "utilization: %.1f%% by cells and macros, %.1f%% with taps" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "cells: %d, of them %d SLVT (%.1f%%), and %d taps" $cells $slvt [expr {100.0 * $slvt / $cells}] $taps]

# Write the placed design
write_db $flow_dir/dpl.odb
write_def $flow_dir/fup_placed.def
write_verilog $flow_dir/fup_placed.v
