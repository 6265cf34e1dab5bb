# Floorplan

source flow/load.tcl

read_verilog $flow_dir/synth/fup.v
link_design $::env(FLOW_TOP)
read_constraints $::env(FLOW_SDC)

# Count cell and macro area
# The flip-flops are counted as their scan twins, which the scan step puts in after this one.
set db_libs [[ord::get_db] getLibs]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Make the die and rows
# The outline is held at 3383 sites by 479 rows inside a 2.16 um margin, 187.0 x 133.65 um, so
# that the M7 straps and the supply feed points of the sign-off configuration stay where they
# are. It was sized at RTL freeze for cells and macros at 52% of the core and a die 1.4 times as
# wide as it is tall.
set margin 2.16
set sites 3383
set rows 479
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin

# Report the utilization
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "core: %d sites by %d rows, %.3f by %.3f um" $sites $rows \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "utilization: %.2f%% of the core by cells and macros" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Make tracks on M1 to M7
# No tracks above M7, so nothing can route there.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

write_db $flow_dir/floorplan.odb
