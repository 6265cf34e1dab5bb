# Spare cells
# Clusters named spare_<cluster>_<kind>, fixed, with inputs tied and outputs open.

source flow/load.tcl
load_stage scan_stitch

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Lattice pitch, clearance from macros, density window and share, and the dense region's units
set pitch 24.0
set clearance 1.5
set window 8.0
set density_share 0.3
set dense_units {u_link_in u_extractor u_hazard}

# Mix of one cluster: kind, cell, row of the cluster (0 south, 1 north) and the tie of its inputs
# The kit has no multiplexer: AO22 with a spare inverter on the select serves as one.
set mix {
  sdff0 SDFHx1_ASAP7_75t_R  0 lo
  sdff1 SDFHx1_ASAP7_75t_R  0 lo
  tielo TIELOx1_ASAP7_75t_R 0 -
  tiehi TIEHIx1_ASAP7_75t_R 0 -
  inv2  INVx2_ASAP7_75t_R   1 lo
  inv4  INVx4_ASAP7_75t_R   1 lo
  buf2  BUFx2_ASAP7_75t_R   1 lo
  buf4  BUFx4_ASAP7_75t_R   1 lo
  xor2  XOR2x1_ASAP7_75t_R  1 lo
  nand2 NAND2x1_ASAP7_75t_R 1 hi
  nor2  NOR2x1_ASAP7_75t_R  1 hi
  aoi21 AOI21x1_ASAP7_75t_R 1 hi
  oai21 OAI21x1_ASAP7_75t_R 1 hi
  ao22  AO22x1_ASAP7_75t_R  1 hi
}

# Width of each row of a cluster
set db [ord::get_db]
set row_width {0 0 1 0}
foreach {kind cell row tie} $mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  dict incr row_width $row [$master getWidth]
}
set cluster_width [expr {max([dict get $row_width 0], [dict get $row_width 1])}]

# Core, rows and sites
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Fixed obstacles by row: macros with the clearance, and taps
set macros {}
set fixed_by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set c [dbu $clearance]
    lappend macros [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] \
      [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set row [expr {([$box yMin] - $core_y0) / $row_height}]
    dict lappend fixed_by_row $row [list [$box xMin] [$box xMax]]
  }
}

# Cells placed at global placement, counted in 1 um bins
set bins {}
set dense_points {}
set placed 0
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins "[expr {int([um $x])}],[expr {int([um $y])}]"
  lappend cell_points [um $x] [um $y]
  incr placed
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $dense_units && [string match SDFH* [$master getName]]} {
    dict lappend dense_points $unit [list [um $x] [um $y]]
  }
}
set core_um2 [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set mean_density [expr {$placed / $core_um2}]
proc cells_near {x y} {
  set half [expr {$::window / 2}]
  set count 0
  for {set i [expr {int(floor($x - $half))}]} {$i < int(ceil($x + $half))} {incr i} {
    for {set j [expr {int(floor($y - $half))}]} {$j < int(ceil($y + $half))} {incr j} {
      if {[dict exists $::bins "$i,$j"]} {
        incr count [dict get $::bins "$i,$j"]
      }
    }
  }
  expr {$count / ($::window * $::window)}
}

# Region of the lclk request path and the hazard tracker
# For each unit, the box of its flip-flops from the 10th to the 90th percentile on each axis.
set dense_boxes {}
foreach unit $dense_units {
  if {![dict exists $dense_points $unit]} {
    error "spares: no flip-flops of $unit"
  }
  set points [dict get $dense_points $unit]
  set xs [lsort -real [lmap p $points { lindex $p 0 }]]
  set ys [lsort -real [lmap p $points { lindex $p 1 }]]
  set n [llength $points]
  set lo [expr {$n / 10}]
  set hi [expr {9 * $n / 10}]
  set box [list [lindex $xs $lo] [lindex $ys $lo] [lindex $xs $hi] [lindex $ys $hi]]
  lappend dense_boxes $box
  puts [format "spares: %s region %.1f %.1f to %.1f %.1f um" $unit {*}$box]
}
proc in_dense {x y} {
  foreach box $::dense_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Whether a cluster fits with its lower left corner at (x, y), in database units
proc fits {x y} {
  set x1 [expr {$x + $::cluster_width}]
  set y1 [expr {$y + 2 * $::row_height}]
  if {$x < $::core_x0 || $y < $::core_y0 || $x1 > $::core_x1 || $y1 > $::core_y1} {
    return 0
  }
  foreach box $::macros {
    lassign $box mx0 my0 mx1 my1
    if {$x < $mx1 && $x1 > $mx0 && $y < $my1 && $y1 > $my0} {
      return 0
    }
  }
  set row [expr {($y - $::core_y0) / $::row_height}]
  foreach r [list $row [expr {$row + 1}]] {
    if {[dict exists $::fixed_by_row $r]} {
      foreach span [dict get $::fixed_by_row $r] {
        lassign $span fx0 fx1
        if {$x < $fx1 && $x1 > $fx0} {
          return 0
        }
      }
    }
  }
  return 1
}

# The legal spot nearest a point, within half a pitch, searched on sites and row pairs
proc nearest_spot {px py} {
  set sx [expr {$::core_x0 + round(([dbu $px] - $::core_x0) / double($::site_width)) * $::site_width}]
  set sy [expr {$::core_y0 + 2 * round(([dbu $py] - $::core_y0) / double(2 * $::row_height)) * $::row_height}]
  set reach [dbu [expr {$::pitch / 2}]]
  set best {}
  set best_distance $reach
  for {set dy 0} {$dy <= $reach} {incr dy [expr {2 * $::row_height}]} {
    if {$dy > $best_distance} {
      break
    }
    foreach y [lsort -unique [list [expr {$sy - $dy}] [expr {$sy + $dy}]]] {
      for {set dx 0} {$dx + $dy <= $best_distance} {incr dx $::site_width} {
        foreach x [lsort -unique [list [expr {$sx - $dx}] [expr {$sx + $dx}]]] {
          if {[fits $x $y] && ($best eq "" || $dx + $dy < $best_distance)} {
            set best [list $x $y]
            set best_distance [expr {$dx + $dy}]
          }
        }
      }
    }
  }
  return $best
}

# Lattice and region points
# A lattice of the pitch, centred on the core, and the centres of its squares inside the region
# of the request path. A point moves to the nearest legal spot, and is kept where placed cells
# around it reach the share of the core's mean density.
set x_count [expr {int([um [expr {$core_x1 - $core_x0}]] / $pitch)}]
set y_count [expr {int([um [expr {$core_y1 - $core_y0}]] / $pitch)}]
set x_first [expr {[um $core_x0] + ([um [expr {$core_x1 - $core_x0}]] - ($x_count - 1) * $pitch) / 2}]
set y_first [expr {[um $core_y0] + ([um [expr {$core_y1 - $core_y0}]] - ($y_count - 1) * $pitch) / 2}]
set candidates {}
for {set j 0} {$j < $y_count} {incr j} {
  for {set i 0} {$i < $x_count} {incr i} {
    lappend candidates [list [expr {$x_first + $i * $pitch}] [expr {$y_first + $j * $pitch}] base]
  }
}
for {set j 0} {$j < $y_count - 1} {incr j} {
  for {set i 0} {$i < $x_count - 1} {incr i} {
    set x [expr {$x_first + ($i + 0.5) * $pitch}]
    set y [expr {$y_first + ($j + 0.5) * $pitch}]
    if {[in_dense $x $y]} {
      lappend candidates [list $x $y dense]
    }
  }
}

# Sites of the likeliest fixes
# The register block's AHB side and the burst builder's classification each get two clusters of
# their own, half a pitch apart across the site, so that after a fix has used the nearest cluster
# the next one is still close. A site is the median of its flip-flops.
set fix_units {
  regs  {u_regs.*}
  burst {u_burst.read_kind* u_burst.out_kind* u_burst.kind_last*}
}
set fix_exclude {u_regs.l_hold* u_regs.m_hold* u_regs.u_sync_*}
set fix_points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $fix_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  foreach {site patterns} $fix_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        dict lappend fix_points $site [list [um $x] [um $y]]
        break
      }
    }
  }
}
set fix_file [open $flow_dir/fix_sites.tsv w]
puts $fix_file "site\tx_um\ty_um\tflops"
foreach {site patterns} $fix_units {
  if {![dict exists $fix_points $site]} {
    error "spares: no flip-flops at the fix site $site"
  }
  set flops [dict get $fix_points $site]
  set xs [lsort -real [lmap p $flops { lindex $p 0 }]]
  set ys [lsort -real [lmap p $flops { lindex $p 1 }]]
  set sx [lindex $xs [expr {[llength $xs] / 2}]]
  set sy [lindex $ys [expr {[llength $ys] / 2}]]
  puts $fix_file [format "%s\t%.3f\t%.3f\t%d" $site $sx $sy [llength $flops]]
  puts [format "spares: fix site %s at %.1f %.1f um, median of %d flip-flops" $site $sx $sy [llength $flops]]
  foreach dx [list [expr {-$pitch / 4}] [expr {$pitch / 4}]] {
    lappend candidates [list [expr {$sx + $dx}] $sy $site]
  }
}
close $fix_file

# Keep each chosen spot clear of the clusters after it
proc occupy {x y} {
  for {set r 0} {$r < 2} {incr r} {
    set row [expr {($y - $::core_y0) / $::row_height + $r}]
    dict lappend ::fixed_by_row $row [list $x [expr {$x + $::cluster_width}]]
  }
}

set points {}
set dropped_macro 0
set dropped_empty 0
foreach candidate $candidates {
  lassign $candidate px py kind
  set spot [nearest_spot $px $py]
  if {$spot eq ""} {
    incr dropped_macro
    continue
  }
  lassign $spot x y
  set cx [expr {[um $x] + [um $cluster_width] / 2}]
  set cy [expr {[um $y] + [um $row_height]}]
  if {$kind in {base dense} && [cells_near $cx $cy] < $density_share * $mean_density} {
    incr dropped_empty
    continue
  }
  occupy $x $y
  lappend points [list $y $x $px $py $kind]
}

# Fill gaps in coverage
# The density filter can drop a point at the edge of the core that the cells there still need,
# and repairs later add buffers beside them. A cluster goes to the nearest legal spot of the cell
# farthest from every cluster centre, until every cell is within the reach, which keeps room
# under the 40 um bound for the kinds' places inside a cluster and for cells added later.
set reach 32.0
set filled 0
while 1 {
  set centres [lmap point $points {
    list [expr {[um [lindex $point 1]] + [um $cluster_width] / 2}] [expr {[um [lindex $point 0]] + [um $row_height]}]
  }]
  set farthest 0.0
  foreach {x y} $cell_points {
    set nearest 1e9
    foreach centre $centres {
      set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_x $x
      set far_y $y
    }
  }
  if {$farthest <= $reach} {
    break
  }
  set spot [nearest_spot $far_x $far_y]
  if {$spot eq "" || $filled >= 10} {
    error [format "spares: no cluster can reach the cell at %.1f %.1f um" $far_x $far_y]
  }
  lassign $spot x y
  occupy $x $y
  lappend points [list $y $x $far_x $far_y fill]
  incr filled
  puts [format "spares: fill point at %.1f %.1f um for a cell %.1f um from every cluster" $far_x $far_y $farthest]
}
puts [format "spares: every placed cell within %.1f um of a cluster centre, %d fill points" $farthest $filled]
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
puts [format "spares: %d lattice points and %d region and fix-site points, %d kept, %d without a legal spot,\
  %d over empty core" [expr {$x_count * $y_count}] [expr {[llength $candidates] - $x_count * $y_count}] \
  [llength $points] $dropped_macro $dropped_empty]

# Place the clusters
set sites [open $flow_dir/spare_sites.tsv w]
puts $sites "cluster\tkind\tinstance\tcell\tx_um\ty_um\torient\tplan_x_um\tplan_y_um\tpoint"
set cluster 0
set cells 0
set area 0.0
foreach point $points {
  lassign $point y x px py point_kind
  set name [format "spare_%02d" $cluster]
  set nets [dict create \
    lo [odb::dbNet_create $block ${name}_lo] \
    hi [odb::dbNet_create $block ${name}_hi]]
  set offset {0 0 1 0}
  foreach {kind cell row tie} $mix {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    set row_y [expr {$y + $row * $row_height}]
    set row_index [expr {($row_y - $core_y0) / $row_height}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    set inst_x [expr {$x + [dict get $offset $row]}]
    $inst setOrient $orient
    $inst setLocation $inst_x $row_y
    $inst setPlacementStatus FIRM
    dict incr offset $row [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind in {tielo tiehi}} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect [dict get $nets [string range $kind 3 4]]
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [dict get $nets $tie]
      }
    }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    puts $sites [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.3f\t%.3f\t%s" $name $kind [$inst getName] $cell \
      [um $inst_x] [um $row_y] [expr {$orient eq "R0" ? "N" : "FS"}] $px $py $point_kind]
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  incr cluster
}
close $sites

# Revision tie cells
# Each bit's TIEHI and TIELO go side by side, the eight pairs in one row at the nearest legal spot
# to the loads of the bits' nets, fixed and out of every repair. A metal fix of the revision
# then moves one connection between neighbours.
set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
    dict set revision_cells $bit $level $inst
  }
}
if {[dict size $revision_cells] != 8} {
  error "spares: [dict size $revision_cells] revision bits found, 8 expected"
}
set load_x 0.0
set load_y 0.0
set loads 0
set row_cells {}
foreach bit [lsort -integer [dict keys $revision_cells]] {
  foreach level {high low} {
    if {![dict exists $revision_cells $bit $level]} {
      error "spares: revision bit $bit has no $level tie"
    }
    set inst [dict get $revision_cells $bit $level]
    lappend row_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      $net setDoNotTouch 1
      foreach sink [$net getITerms] {
        if {[$sink getInst] ne $inst} {
          lassign [[$sink getInst] getLocation] x y
          set load_x [expr {$load_x + [um $x]}]
          set load_y [expr {$load_y + [um $y]}]
          incr loads
        }
      }
    }
  }
}
if {$loads == 0} {
  error "spares: the revision bits drive nothing"
}
set tie_width 0
foreach inst $row_cells {
  incr tie_width [[$inst getMaster] getWidth]
}
set saved_width $cluster_width
set cluster_width $tie_width
set spot [nearest_spot [expr {$load_x / $loads}] [expr {$load_y / $loads}]]
set cluster_width $saved_width
if {$spot eq ""} {
  error "spares: no legal spot for the revision tie cells"
}
lassign $spot x y
set row_index [expr {($y - $core_y0) / $row_height}]
set orient [expr {$row_index % 2 ? "MX" : "R0"}]
foreach inst $row_cells {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  incr x [[$inst getMaster] getWidth]
}
puts [format "spares: revision tie cells at %.3f %.3f um, %d loads around %.1f %.1f um" \
  [um [lindex $spot 0]] [um $y] $loads [expr {$load_x / $loads}] [expr {$load_y / $loads}]]

global_connect
check_supplies

# Keep the spares out of repairs
# The flip-flops stay free until the tree is built, since the tree builder stops on a
# dont_touch flip-flop; the tree stage marks them.
protect_spares 0

puts [format "spares: %d clusters of %d cells, %d cells, %.1f um2, %.2f%% of the core" $cluster \
  [expr {[llength $mix] / 4}] $cells $area [expr {100 * $area / $core_um2}]]

write_db $flow_dir/spares.odb
