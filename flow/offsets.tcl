# Scheduled clock offsets

# Read the offset table
# Each row gives a group, its clock, a query for its clock pins, the target in ps (how much
# earlier than the clock's other registers) and the reason. A query that finds nothing, a pin in
# two groups or a target over 150 ps stops the stage.
proc read_offsets {} {
  set file [open flow/clock_offsets.tsv]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set groups {}
  set seen {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "clock_offsets.tsv: expected 5 fields in '$line'"
    }
    lassign $fields name clock query target reason
    if {![string is double -strict $target] || $target < 0 || $target > 150} {
      error "clock_offsets.tsv: target of $name is '$target', not 0 to 150 ps"
    }
    set pins [eval $query]
    if {![llength $pins]} {
      error "clock_offsets.tsv: the pins of $name match nothing"
    }
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name]} {
        error "clock_offsets.tsv: $pin_name is in $name and [dict get $seen $pin_name]"
      }
      dict set seen $pin_name $name
    }
    lappend groups [dict create name $name clock $clock pins $pins target $target]
  }
  return $groups
}

# Arrival of the rising edge at a clock pin
# The time is midway between the early and late arrival at one corner, as sign-off takes it.
proc clock_arrival {pin clock corner} {
  sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Clock pins of the plain registers of a clock
# Macros, clock gates and the pins of every offset group are left out.
proc register_clock_pins {clock groups} {
  set grouped {}
  foreach group $groups {
    foreach pin [dict get $group pins] {
      dict set grouped [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [dict exists $grouped [get_full_name $pin]]} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean, least and greatest arrival over some clock pins
proc arrival_spread {pins clock corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no arrival of $clock found at [llength $pins] pins"
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# Report the trees and the offsets
# Insertion delay and skew are taken over the plain registers of each clock. A group's offset is
# the clock's mean less the group's mean. Returns the largest miss of a target, in ps, over the
# corners, since one target stands for all of them.
proc report_offsets {groups {corners {slow fast}}} {
  set worst 0.0
  foreach corner $corners {
    foreach clock {lclk mclk hclk} {
      lassign [arrival_spread [register_clock_pins $clock $groups] $clock $corner] mean low high count
      dict set means $corner $clock $mean
      puts [format "tree: %-4s %-5s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
        $corner $clock $count $low $high $mean [expr {$high - $low}]]
    }
    foreach group $groups {
      set clock [dict get $group clock]
      lassign [arrival_spread [dict get $group pins] $clock $corner] mean low high count
      set offset [expr {[dict get $means $corner $clock] - $mean}]
      set miss [expr {$offset - [dict get $group target]}]
      set worst [expr {max($worst, abs($miss))}]
      puts [format "offset: %-4s %-14s %-5s %3d pins, arrival %6.1f to %6.1f ps, offset %6.1f ps, target %4.0f, miss %6.1f" \
        $corner [dict get $group name] $clock $count $low $high $offset [dict get $group target] $miss]
    }
  }
  return $worst
}
