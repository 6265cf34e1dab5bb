# SLVT share

source [file join [file dirname [info script]] common.tcl]

set def_file [input_file SLVT_SHARE_DEF]
set limit_pct [input SLVT_SHARE_LIMIT]
puts "slvt_share: reading $def_file"
set block [read_layout $def_file]

# Count cells by threshold
# The kit's masters end in _R, _L or _SL for RVT, LVT and SLVT. Any other standard cell would
# escape the count, so it fails.
set counts {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
set unknown {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + [area_um2 $master]}]
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  error "$def_file holds no standard cells"
}
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
foreach {flavor name} {R RVT L LVT SL SLVT} {
  puts [format "slvt_share: %-4s %6d cells (%5.1f%%), %8.1f um2 (%5.1f%%)" $name [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}] [dict get $areas $flavor] \
    [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE slvt_cell_pct %.2f" $share]

set faults {}
if {[llength $unknown]} {
  lappend faults "[llength $unknown] cells have no known threshold, such as [lrange [lsort -unique $unknown] 0 2]"
}
if {$share > $limit_pct} {
  lappend faults [format "SLVT cells are %.2f%% of %d, above %.1f%%" $share $total $limit_pct]
} else {
  puts [format "slvt_share: SLVT cells are %.2f%% of %d, at most %.1f%%" $share $total $limit_pct]
}
verdict slvt_share $faults
