# Clock arrivals at one corner

source [file join [file dirname [info script]] common.tcl]

set corner [input CLOCK_TREE_CORNER]
set def_file [input_file CLOCK_TREE_DEF]
set table_file [input_file CLOCK_TREE_OFFSETS]
set out_file [input CLOCK_TREE_RESULT]
set parasitics [input CLOCK_TREE_PARASITICS]
set clocks [input CLOCK_TREE_CLOCKS]
puts "clock_tree: $corner, reading $def_file"
set block [read_layout $def_file [input CLOCK_TREE_LIBS]]
read_sdc [input_file CLOCK_TREE_SDC]
set_propagated_clock [all_clocks]

# Drop the on-chip variation derates
# The targets and limits are for the nominal tree, and the derates would pull the early and late
# arrivals 10% apart.
unset_timing_derate

# Annotate the wires
# A routed design takes a SPEF, or is extracted here once and the SPEF kept for the other corners.
# Placement estimates serve only while no tree is routed, and say so.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
switch -- $parasitics {
  spef {
    read_spef [input_file CLOCK_TREE_SPEF]
    puts "clock_tree: parasitics from [input CLOCK_TREE_SPEF]"
  }
  extract {
    if {!$routed} {
      error "$def_file has no routed wires to extract"
    }
    source [file join [file dirname [info script]] .. flow via_rc.tcl]
    set_via_resistance [input_file RC_FILE]
    extract_parasitics -ext_model_file [input_file CLOCK_TREE_RCX_RULES]
    write_spef [input CLOCK_TREE_SPEF]
    read_spef [input CLOCK_TREE_SPEF]
    puts "clock_tree: parasitics extracted into [input CLOCK_TREE_SPEF]"
  }
  placement {
    source [input_file RC_FILE]
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement, not from routing"
  }
  default {
    error "CLOCK_TREE_PARASITICS is '$parasitics', not spef, extract or placement"
  }
}

# Arrival of the rising edge at a clock pin
# Without derates the early and late arrivals differ only where slews merge, and their midpoint
# is taken.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Build the timing graph before pins are asked for arrivals
report_checks -path_delay min -group_path_count 1 -format end > /dev/null

# Find the clock pins of each group
set result [dict create corner $corner parasitics $parasitics groups {} clocks {}]
set grouped {}
set file [open $table_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set header [split [lindex $lines 0] "\t"]
if {[lrange $header 0 3] ne {group clock pins target_ps}} {
  error "$table_file starts with '[join $header]', not group, clock, pins, target_ps"
}
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] name clock query
  set pins [eval $query]
  if {![llength $pins]} {
    error "the pins of group $name match nothing"
  }
  set times {}
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    if {[dict exists $grouped $pin_name]} {
      error "$pin_name is in groups $name and [dict get $grouped $pin_name]"
    }
    dict set grouped $pin_name $name
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock] < 0} {
      error "$pin_name of group $name is not clocked by $clock"
    }
    set time [arrival $pin]
    if {$time eq ""} {
      error "$pin_name of group $name has no arrival of $clock"
    }
    lappend times $time
  }
  dict set result groups $name $times
}

# Collect every clock's sinks
# Registers and every clock pin of a macro are sinks. The register files' Liberty neither marks
# them as macros nor makes their write clock a register clock, so macros are found by their LEF
# class. Clock gates pass the clock on and are no sinks.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set macro_clock_pins {}
foreach master [dict keys $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}
foreach clock $clocks {
  set sinks {}
  set seen {}
  foreach pin [concat [all_registers -clock $clock -edge_triggered -clock_pins] $macro_clock_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[lsearch -exact [lmap found [get_property $pin clocks] { get_name $found }] $clock] < 0} {
      continue
    }
    dict set seen $pin_name 1
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    error "$clock reaches no register"
  }

  set plain {}
  set all {}
  foreach pin $sinks {
    set time [arrival $pin]
    if {$time eq ""} {
      error "[get_full_name $pin] has no arrival of $clock"
    }
    lappend all $time
    if {![dict exists $grouped [get_full_name $pin]]} {
      lappend plain $time
    }
    if {[string match spare_* [get_full_name $pin]]} {
      puts [format "clock_tree: %s %s sink %s at %.1f ps" $corner $clock [get_full_name $pin] $time]
    }
  }
  dict set result clocks $clock [dict create plain $plain all $all]
  puts [format "clock_tree: %s %s, %d sinks, %d outside offset groups" $corner $clock [llength $all] [llength $plain]]
}

set file [open $out_file w]
puts $file $result
close $file
