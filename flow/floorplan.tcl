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

# Size the core
# Cells and macros fill 52% of the core, and the die, with its margin, is 1.4 times as wide as
# it is tall. Width and height are rounded up to whole sites and rows.
set utilization 0.52
set aspect 1.4
set margin 2.16
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set width [expr {$core_area / $height}]
set sites [expr {int(ceil($width / $site_width))}]
set rows [expr {int(ceil($height / $row_height))}]
puts [format "core: %d sites by %d rows, %.2f by %.2f um" $sites $rows \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# Make the die and rows
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin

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
