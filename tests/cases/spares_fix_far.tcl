# Table of one fix site on the cluster whose loss leaves cells farthest from the others

source [file join [file dirname [info script]] .. .. checks common.tcl]
set block [read_layout [input_file SPARES_DEF]]

# Find the centre of each cluster of the positions file
set file [open [input_file SPARES_SITES]]
gets $file
set boxes {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] cluster kind instance
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set next [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $cluster]} {
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    set next [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $cluster $next
}
close $file
if {[dict size $boxes] < 2} {
  error "the layout holds fewer than two clusters of the positions file"
}
set names [dict keys $boxes]
set xs {}
set ys {}
foreach cluster $names {
  lassign [dict get $boxes $cluster] x0 y0 x1 y1
  lappend xs [expr {$x0 + $x1}]
  lappend ys [expr {$y0 + $y1}]
}

# Find each logic cell's nearest and second nearest cluster
# The cells of a cluster are taken at its centre, which is close enough to choose the site.
set gap {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell" || [string match spare_* [$inst getName]]
      || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  set first [expr {1 << 60}]
  set second $first
  set index 0
  foreach cx $xs cy $ys {
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest $index
    } elseif {$distance < $second} {
      set second $distance
    }
    incr index
  }
  if {![dict exists $gap $nearest] || [dict get $gap $nearest] < $second} {
    dict set gap $nearest $second
  }
}

# Put the site on the cluster with the widest gap
set best -1
dict for {index distance} $gap {
  if {$distance > $best} {
    set best $distance
    set chosen $index
  }
}
if {$best < 0} {
  error "the layout holds no logic cells"
}
set dbu_per_um [$block getDefUnits]
set site_x [expr {[lindex $xs $chosen] / (2.0 * $dbu_per_um)}]
set site_y [expr {[lindex $ys $chosen] / (2.0 * $dbu_per_um)}]
set file [open $::env(SPARES_BAD_DIR)/spares_fix_far.tsv w]
puts $file "site\tx_um\ty_um"
puts $file [format "far\t%.3f\t%.3f" $site_x $site_y]
close $file
puts [format "spares_fix_far: site far at (%.1f, %.1f) on %s, whose cells are up to %.1f um from another cluster" \
  $site_x $site_y [lindex $names $chosen] [expr {$best / (2.0 * $dbu_per_um)}]]
