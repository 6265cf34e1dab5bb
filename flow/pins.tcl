# Pins

source flow/load.tcl
load_stage floorplan

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Place the read-return bus in the east part
# Bit i of rr_in_data (south) and of rr_out_data (north) share one x, so the 544 wires between
# the two stages run straight north. The bus keeps clear of the east corners.
set m5_pitch 0.048
set m5_offset 0.012
set rr_step [expr {2 * $m5_pitch}]
set corner_gap 6.0
set rr_width 544
set rr_last_track [expr {int(($die_width - $corner_gap - $m5_offset) / $m5_pitch)}]
set rr_first_track [expr {$rr_last_track - 2 * ($rr_width - 1)}]
for {set bit 0} {$bit < $rr_width} {incr bit} {
  set x [expr {$m5_offset + ($rr_first_track + 2 * $bit) * $m5_pitch}]
  place_pin -pin_name "rr_in_data\[$bit\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "rr_out_data\[$bit\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
}
set rr_west [expr {$m5_offset + $rr_first_track * $m5_pitch}]
puts [format "pins: rr_ bus from x = %.3f to %.3f um" $rr_west \
  [expr {$m5_offset + $rr_last_track * $m5_pitch}]]

# Keep each interface on its edge
# The link layer and the memory controller take the rest of the north and south edges, west of
# the read-return bus.
set west_part [format "%.3f" [expr {$rr_west - 2.0}]]
set_io_pin_constraint -region "top:0-$west_part" -pin_names [concat \
  [get_ports lk_*] [get_ports {lclk lrst_n}]]
set_io_pin_constraint -region "bottom:0-$west_part" -pin_names [concat \
  [get_ports mc_*] [get_ports {mclk mrst_n}]]
set_io_pin_constraint -region "left:*" -pin_names [concat [get_ports ahb_*] [get_ports hclk]]
set_io_pin_constraint -region "right:*" -pin_names [get_ports scan_*]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner_gap

write_db $flow_dir/pins.odb
