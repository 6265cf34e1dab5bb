# Placed design with a link-layer pin moved to the east edge

set flow_dir $::env(FLOW_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $flow_dir/fup_placed.def

# Move lk_flit_valid from the north edge to the middle of the east edge
set die [[ord::get_db_block] getDieArea]
set x [ord::dbu_to_microns [$die xMax]]
set y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
place_pin -pin_name lk_flit_valid -layer M4 -location [list $x $y] -force_to_die_boundary

file mkdir $flow_dir/cases
write_def $flow_dir/cases/floorplan_pin_moved.def
