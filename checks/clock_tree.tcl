# Clock trees and scheduled offsets

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_tree: $name is not set"
    puts "clock_tree: FAIL"
    exit 1
  }
  return $::env($name)
}

set corners [input CLOCK_TREE_CORNERS]
set table_file [input CLOCK_TREE_OFFSETS]
set work_dir [input CLOCK_TREE_WORK]
set measured_file [input CLOCK_TREE_MEASURED]
set clocks_file [input CLOCK_TREE_CLOCKS_TABLE]
set insertion_limit [input CLOCK_TREE_INSERTION_LIMIT]
set skew_limit [input CLOCK_TREE_SKEW_LIMIT]
set offset_limit [input CLOCK_TREE_OFFSET_LIMIT]
set tolerance [input CLOCK_TREE_OFFSET_TOLERANCE]
set margin [input CLOCK_TREE_OFFSET_MARGIN]
file mkdir $work_dir
set faults {}

# Read the offset table
set file [open $table_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set header [split [lindex $lines 0] "\t"]
set rows {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} {
    lappend faults "the table line '$line' has [llength $fields] fields, not [llength $header]"
    continue
  }
  lassign $fields name clock query target
  if {![string is double -strict $target]} {
    lappend faults "group $name has the target '$target'"
  } elseif {abs($target) > $offset_limit} {
    lappend faults "group $name has a target of $target ps, beyond $offset_limit ps"
  }
  lappend rows $fields
}
if {![llength $rows]} {
  lappend faults "$table_file lists no group"
}

# Measure each corner in a session of its own
# Each corner reads its own Liberty, so no session mixes the libraries of two corners. The first
# corner that extracts leaves its SPEF for the others.
set spef [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set parasitics [input CLOCK_TREE_PARASITICS]
foreach corner $corners {
  set ::env(CLOCK_TREE_CORNER) $corner
  set ::env(CLOCK_TREE_LIBS) [input CLOCK_TREE_LIBS_$corner]
  set ::env(CLOCK_TREE_RESULT) $work_dir/arrivals_$corner.tcl
  set ::env(CLOCK_TREE_PARASITICS) $parasitics
  if {$parasitics eq "extract"} {
    set spef $work_dir/fup.spef
  }
  set ::env(CLOCK_TREE_SPEF) $spef
  file delete $::env(CLOCK_TREE_RESULT)
  set log $work_dir/arrivals_$corner.log
  puts "clock_tree: timing the tree at $corner, log in $log"
  if {[catch {exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] clock_arrivals.tcl] \
      > $log 2>@1} message]} {
    puts [exec tail -n 5 $log]
    puts "clock_tree: the $corner session failed"
    puts "clock_tree: FAIL"
    exit 1
  }
  puts [exec grep "^clock_tree:" $log]
  if {$parasitics eq "extract"} {
    set parasitics spef
  }
  set file [open $::env(CLOCK_TREE_RESULT)]
  dict set measured $corner [read $file]
  close $file
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Judge insertion delay and skew per clock
# The table gives the arrivals of the plain sinks, outside every offset group, for balancing the
# chip's trees, and the insertion delay over all sinks.
set clocks_out [open $clocks_file w]
puts $clocks_out [join {clock corner sinks min_ps mean_ps max_ps skew_ps insertion_ps} "\t"]
foreach corner $corners {
  set result [dict get $measured $corner]
  dict for {clock sinks} [dict get $result clocks] {
    set plain [dict get $sinks plain]
    set all [dict get $sinks all]
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {[llength $plain] ? [tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain] : 0.0}]
    set clock_mean [expr {[llength $plain] ? [mean $plain] : 0.0}]
    dict set means $corner $clock $clock_mean
    puts [format "clock_tree: %-3s %-5s insertion %6.1f ps, skew %5.1f ps over %5d sinks, mean %6.1f ps" \
      $corner $clock $insertion $skew [llength $plain] $clock_mean]
    if {[llength $plain]} {
      puts $clocks_out [join [list $clock $corner [llength $plain] [format %.1f [tcl::mathfunc::min {*}$plain]] \
        [format %.1f $clock_mean] [format %.1f [tcl::mathfunc::max {*}$plain]] [format %.1f $skew] \
        [format %.1f $insertion]] "\t"]
    } else {
      lappend faults "$clock has no sink outside the offset groups at $corner"
    }
    if {$insertion > $insertion_limit} {
      lappend faults [format "%s insertion delay at %s is %.1f ps, above %s ps" $clock $corner $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "%s skew at %s is %.1f ps, above %s ps" $clock $corner $skew $skew_limit]
    }
  }
}

close $clocks_out
puts "clock_tree: arrivals per clock written to $clocks_file"

# Judge each group against its target
# The offset is the clock's mean arrival outside all groups less the group's mean arrival, so a
# group that is clocked early has a positive offset.
set out [open $measured_file w]
puts $out [join [concat $header [concat {*}[lmap corner $corners { list ${corner}_arrival_ps ${corner}_offset_ps }]]] "\t"]
foreach row $rows {
  lassign $row name clock query target
  set extra {}
  foreach corner $corners {
    set result [dict get $measured $corner]
    set times [dict get $result groups $name]
    set group_mean [mean $times]
    set offset [expr {[dict get $means $corner $clock] - $group_mean}]
    set miss [expr {$offset - $target}]
    lappend extra [format %.1f $group_mean] [format %.1f $offset]
    puts [format "clock_tree: %-3s %-14s %-5s %4d pins, mean %6.1f ps, spread %5.1f ps, offset %6.1f ps, target %s, miss %6.1f, margin %5.1f" \
      $corner $name $clock [llength $times] $group_mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $offset $target $miss \
      [expr {$tolerance - abs($miss)}]]
    if {abs($miss) > $tolerance} {
      lappend faults [format "offset %s at %s is %.1f ps against a target of %s ps" $name $corner $offset $target]
    } elseif {abs($miss) > $tolerance - $margin} {
      lappend faults [format "offset %s at %s is %.1f ps against a target of %s ps, %.1f ps inside the %s ps window" \
        $name $corner $offset $target [expr {$tolerance - abs($miss)}] $tolerance]
    }
  }
  puts $out [join [concat $row $extra] "\t"]
}
close $out
puts "clock_tree: measured offsets written to $measured_file"

foreach fault $faults {
  puts "clock_tree: FAIL $fault"
}
if {[llength $faults]} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS"
