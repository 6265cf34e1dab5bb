# Placed design with a command pin moved along its edge

set flow_dir $::env(FLOW_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $flow_dir/fup_placed.def

# Move mc_cmd_ready three M5 tracks east on the south edge
set bterm [[ord::get_db_block] findBTerm mc_cmd_ready]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 3 * 0.048}]
place_pin -pin_name mc_cmd_ready -layer M5 -location [list $x 0] -force_to_die_boundary

file mkdir $flow_dir/cases
write_def $flow_dir/cases/floorplan_pin_shifted.def
