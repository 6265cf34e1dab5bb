# Core utilization
# The specification sizes the floorplan at 52% utilization: cells and macros of the netlist that
# placement starts from, scan flip-flops and spare cells included, over the core. That figure is
# judged against UTILIZATION_WINDOW. The clock trees, port buffers and timing and hold repair add
# cells after that, so the same figure on a later layout is reported, with UTILIZATION_WINDOW set
# to 'report', and is not judged.

source [file join [file dirname [info script]] common.tcl]

set def_file [input_file UTILIZATION_DEF]
set window [input UTILIZATION_WINDOW]
set check [expr {$window eq "report" ? "utilization_report" : "utilization"}]
if {$window ne "report"} {
  if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]] ||
      ![string is double -strict [lindex $window 1]]} {
    error "UTILIZATION_WINDOW must be two percentages or 'report', not '$window'"
  }
  lassign $window low high
}
puts "$check: reading $def_file"
set block [read_layout $def_file]

# Sum cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "cell"} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
    incr cells
  } elseif {$kind eq "macro"} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
    incr macros
  }
}

# Add the spare cells
# They are placed after global placement, so the netlist that placement starts from lacks them.
# Each spare of the positions file that the layout does not hold is counted from its cell.
set spare_file [input_file UTILIZATION_SPARES]
set spares 0
set spare_area 0.0
set file [open $spare_file]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[lindex [split [lindex $lines 0] "\t"] 2] ne "instance"} {
  error "$spare_file is not a spare positions table"
}
if {[llength $lines] < 2} {
  error "$spare_file lists no spare cell"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 10} {
    error "$spare_file: cannot read '$line'"
  }
  lassign $fields cluster kind name cell
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "$spare_file: no cell $cell"
  }
  set spare_area [expr {$spare_area + [area_um2 $master]}]
  incr spares
}
set cell_area [expr {$cell_area + $spare_area}]
incr cells $spares

# Compare with the core
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$width * $height}]
if {$core_area <= 0} {
  error "$def_file has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: core %.2f x %.2f um, %.1f um2" $check $width $height $core_area]
puts [format "%s: %d cells %.1f um2, %d of them spares added from the positions table (%.1f um2), %d macros %.1f um2" \
  $check $cells $cell_area $spares $spare_area $macros $macro_area]
if {$window eq "report"} {
  puts [format "FIGURE utilization_layout_pct %.2f" $utilization]
  puts [format "%s: %.2f%% on this layout, reported and not judged" $check $utilization]
  exit 0
}
puts [format "FIGURE utilization_pct %.2f" $utilization]

set faults {}
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "%.2f%% lies outside %.1f%% to %.1f%%" $utilization $low $high]
} else {
  puts [format "utilization: %.2f%% lies within %.1f%% to %.1f%%" $utilization $low $high]
}
verdict utilization $faults
