# Hold buffer area

source [file join [file dirname [info script]] common.tcl]

set def_file [input_file HOLD_BUFFERS_DEF]
set pattern [input HOLD_BUFFERS_PATTERN]
set limit_pct [input HOLD_BUFFERS_LIMIT]
puts "hold_buffers: reading $def_file, hold buffers named $pattern"
set block [read_layout $def_file]

# Sum the standard cells and the hold buffers
# Hold repair names each buffer it adds after the pattern. A match that is not a buffer or delay
# cell means the pattern is wrong, and fails rather than counting logic as buffers.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
      lappend strangers "[$inst getName] ([$master getName])"
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} {
  error "$def_file holds no standard cells"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d buffers, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
puts [format "FIGURE hold_buffer_pct %.2f" $share]

set faults {}
if {[llength $strangers]} {
  lappend faults "[llength $strangers] cells named $pattern are not buffers, such as [lrange $strangers 0 2]"
}
if {$share >= $limit_pct} {
  lappend faults [format "%.2f%% of the standard-cell area is not under %.1f%%" $share $limit_pct]
} else {
  puts [format "hold_buffers: %.2f%% is under %.1f%%" $share $limit_pct]
}
verdict hold_buffers $faults
