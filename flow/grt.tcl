# Global route

set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/offsets.tcl
source flow/report.tcl
load_stage cts
set groups [read_offsets]

# Route on M2 to M7
# A quarter of each layer is held back for the detailed router. An overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $flow_dir/grt_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_offsets $groups slow
report_slack

# Repair on the global routes
# Setup first, then hold with the same margin as after the tree. Moved and new cells get their
# routes in the incremental pass.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt_congestion_repaired.rpt

# Check and report
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
# The offsets are reported and not judged here: global routing prices the tree's wires high, so
# that the clock's mean came out about 16 ps later at SS than after extraction on the same tree
# (236.0 against 220.1 ps in run s03). They are judged after detailed routing, on extracted wires.
report_offsets $groups
report_slack
report_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/grt_paths.rpt

write_db $flow_dir/grt.odb
