# Detailed route

set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/offsets.tcl
source flow/report.tcl
load_stage grt
set groups [read_offsets]

# Route with a fixed thread count
# The router's result depends on its thread count, so runs that are compared use the same one.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/drt_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)

# Count what the router left
set report [open $flow_dir/drt_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "drc: $violations violations left by the router"

# Fill every row
# The DRC deck wants no gap in a row, so fillers of every width, one site included, go in after
# routing. They carry no signal pins. Each threshold's implant needs its own fillers.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_supplies

# Check antennas
check_antennas -report_file $flow_dir/drt_antenna.rpt

# Write the routed design
# It is written ahead of extraction, which refuses a layout with shorts, so that such a layout
# can still be looked at.
write_db $flow_dir/drt.odb

# Report timing on the extracted routes
# Without -for_timing the extraction only goes to write_spef, and the timer would see no wires.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set miss [report_offsets $groups]
report_slack
report_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/drt_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/drt_hold_paths.rpt
if {$miss > 15.0} {
  error [format "an offset misses its target by %.1f ps" $miss]
}
if {$violations > 0} {
  error "the router left $violations violations, listed in drt_drc.rpt"
}
