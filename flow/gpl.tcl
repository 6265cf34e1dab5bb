# Global placement

source flow/load.tcl
load_stage scan_swap
check_constrained

# Place by timing
global_placement -timing_driven -density 0.65

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $flow_dir/gpl.odb
