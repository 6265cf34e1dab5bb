# Macro placement

source flow/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.270

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set flit_macros [macros_of fakeregfile_128x64]
set stage_macros [macros_of fakeregfile_64x64]
if {[llength $flit_macros] != 8 || [llength $stage_macros] != 9} {
  error "expected 8 flit-store and 9 staging macros, found [llength $flit_macros] and [llength $stage_macros]"
}

# Place one row of macros in facing pairs
# All pins sit on the left edge (M4). The first macro of each pair is mirrored (MY), so its pins
# face the second one's across a shared channel, and the backs of neighbouring pairs abut. A
# macro left over at the end gets a channel of its own. The row is centred on the core, and each
# macro starts on a site.
# Rows are taken in steps of eight (2.16 um), the least step that also puts every macro pin on
# an M4 track.
#
# Each macro also starts on a site whose index gives a fixed phase against the M5 tracks
# (0.048 um pitch, from a core edge on the track grid). The router reaches the edge pins by an
# M5 track just outside the macro, and where that track fell 0.042 to 0.048 um from the edge it
# left hundreds of M4 faults. Site index 3 modulo 8 for R0 and 6 for MY put the nearest track
# 0.006 and 0.016 um outside the pin edge, which the router passes by for the next one.
# The backs of neighbouring pairs can't abut, since the macro width (8.36 um) is no whole number
# of sites. The next site left them 0.01 um apart, and their M1 to M3 obstructions broke the
# spacing rule along the whole edge. A back gap of at least 0.1 um moves the pair on to the
# next site of its phase, 0.44 um away.
set halo 1.0
set channel 10.0
set back_gap 0.1
proc on_phase {x phase} {
  set site [expr {int(ceil(($x - $::core_left) / $::site_width - 1e-6))}]
  while {$site % 8 != $phase} {
    incr site
  }
  expr {$::core_left + $site * $::site_width}
}
proc place_row {macros y} {
  set width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
  set count [llength $macros]
  set channels [expr {($count + 1) / 2}]
  set row_width [expr {$count * $width + $channels * $::channel + ($channels - 1) * 0.44}]
  set x [expr {($::core_left + $::core_right - $row_width) / 2}]
  set step [expr {8 * $::row_height}]
  set y [expr {$::core_bottom + round(($y - $::core_bottom) / $step) * $step}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $macros $index]
    set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
    if {$index % 2 == 0 && $index + 1 < $count} {
      if {$index > 0} {
        set x [expr {$x + $::back_gap}]
      }
      set x [on_phase $x 6]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
      set x [expr {$x + $width + $::channel}]
    } else {
      if {$index % 2 == 0} {
        set x [expr {$::core_left + ceil(($x + $::channel - $::core_left) / $::site_width - 1e-6) * $::site_width}]
      }
      set x [on_phase $x 3]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
      set x [expr {$x + $width}]
    }
    $inst setPlacementStatus FIRM
  }
}

# Flit store under the north edge
# The band above it holds the link-layer port registers and the second pass-through stage.
set north_band 8.0
set flit_height [ord::dbu_to_microns [[[lindex $flit_macros 0] getMaster] getHeight]]
place_row $flit_macros [expr {$core_top - $north_band - $flit_height}]

# Staging row above the south edge
# The band below it holds the burst builder, the memory-controller port registers and the first
# pass-through stage.
set south_band 14.0
place_row $stage_macros [expr {$core_bottom + $south_band}]

# Check the macros
# Each must lie in the core on the placement grid and overlap no other macro.
set placed [concat $flit_macros $stage_macros]
set faults {}
foreach inst $placed {
  set box [$inst getBBox]
  set name [$inst getName]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  set column [expr {($x - $core_left) / $site_width}]
  set row [expr {($y - $core_bottom) / $row_height}]
  if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
    lappend faults [format "%s at (%.3f, %.3f) is off the placement grid" $name $x $y]
  }
  foreach other $placed {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $faults]} {
  error "illegal macros: [join $faults {; }]"
}
puts "macros: [llength $placed] placed, inside the core, on the grid, without overlaps"

# Cut rows and place taps
# ASAP7 needs a tap within 30 um of every cell, and the rows stop a halo short of each macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

write_db $flow_dir/macros.odb
