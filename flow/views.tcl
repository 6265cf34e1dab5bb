# Hand-off views

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Read the kit at one corner
# Each corner's view is written in a session of its own. With several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the top level.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ $::env(VIEW_LIB_TAG)] $::env(SS_LIB_FILES)] $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $flow_dir/eco.odb
set ::clock_tree_built 1

# Write a mode's constraints as read on the routed tree
# The port budgets take their reference pin from the clock arrivals, so the slow corner's
# parasitics are read first.
if {[info exists ::env(VIEW_MODE)]} {
  read_spef $views_dir/fup_slow.spef
  read_sdc constraints/fup_$::env(VIEW_MODE).sdc
  write_sdc $views_dir/fup_$::env(VIEW_MODE).sdc
  exit
}

# Read the functional constraints without port drivers
# A driving cell on the clock ports would be counted into every arc of the timing model, so
# set_driving_cell is read as a no-op for the Liberty view.
proc set_driving_cell {args} {}
read_sdc constraints/fup_func.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the timing model and parasitics
# The timer sees the extraction only once it is read back.
write_spef $views_dir/fup_$corner.spef
read_spef $views_dir/fup_$corner.spef
write_timing_model -library_name fup_$corner $views_dir/fup_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fup.lef
  write_verilog $views_dir/fup.v
}
