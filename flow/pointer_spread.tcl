# Gray pointer spread

set flow_dir $::env(FLOW_DIR)
set corner $::env(POINTER_SPREAD_CORNER)
set_thread_count $::env(THREADS)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "pointer_spread: FAIL $text"
}
proc finish {} {
  if {[llength $::faults]} {
    puts "pointer_spread: $::corner FAIL"
    exit 1
  }
  puts "pointer_spread: $::corner PASS"
  exit 0
}

# Read the kit at one corner
# Each corner is timed in a session of its own, so that no cell takes another corner's tables.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $::env(SS_LIB_FILES)] $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Read the routed layout and its extraction
set db_file [expr {[info exists ::env(POINTER_SPREAD_DB)] ? $::env(POINTER_SPREAD_DB) : "$flow_dir/eco.odb"}]
set spef_file [expr {[info exists ::env(POINTER_SPREAD_SPEF)] ? $::env(POINTER_SPREAD_SPEF) : "$flow_dir/eco_after.spef"}]
set sdc_file $::env(POINTER_SPREAD_SDC)
foreach file [list $db_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fault "$file can't be read"
    finish
  }
}
puts "pointer_spread: $corner, $db_file with $spef_file and $sdc_file"
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]

# Arrivals of a clock's rising edge at a pin, early and late
# A clock pin gives its rising edge. A data pin gives the earlier of its two edges for early
# and the later for late.
proc arrivals {pin clock} {
  sta::with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\\S+):(\\S+)" $text -> \
      rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {![string is double -strict $fall_early] || ![string is double -strict $fall_late]} {
    return [list $rise_early $rise_late]
  }
  list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]
}

# Maximum delay that the timer puts on one bit
proc bit_bound {clock_pin data_pin} {
  sta::with_output_to_variable text {
    report_checks -path_delay max -from $clock_pin -to $data_pin -format full -digits 3
  }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+max_delay} $text -> bound]} {
    return ""
  }
  return $bound
}

# Registers and first stages of one pointer, by bit
proc bits_of {pins} {
  set found {}
  foreach pin $pins {
    if {[regexp {\[(\d+)\]} [get_full_name $pin] -> bit]} {
      dict lappend found $bit $pin
    }
  }
  return $found
}

# Time every bit of every pointer
# A pointer has five bits, four for the 16 entries and one for the wrap. The spread is the
# latest late arrival at a first stage less the earliest early one, each counted from the
# launching clock's source, so that the launch clock's skew is in it.
set pointers {
  cmd_wr_gray   u_cmd_wr_sync   lclk mclk
  cmd_rd_gray   u_cmd_rd_sync   mclk lclk
  drain_wr_gray u_drain_wr_sync mclk lclk
  drain_rd_gray u_drain_rd_sync lclk mclk
}
set width 5
foreach {pointer synchronizer launch capture} $pointers {
  set rule [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period]) / 2.0}]
  set registers [bits_of [get_pins -quiet u_cmd_cdc.$pointer*/CLK]]
  set stages [bits_of [get_pins -quiet u_cmd_cdc.$synchronizer.sync1*/D]]
  set lates {}
  set earlies {}
  set bounds {}
  set capture_times {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set name "$pointer\[$bit\]"
    if {![dict exists $registers $bit] || [llength [dict get $registers $bit]] != 1} {
      fault "$corner $name: no single register u_cmd_cdc.$name"
      continue
    }
    if {![dict exists $stages $bit] || [llength [dict get $stages $bit]] != 1} {
      fault "$corner $name: no single first stage u_cmd_cdc.$synchronizer.sync1\[$bit\]"
      continue
    }
    set clock_pin [dict get $registers $bit]
    set data_pin [dict get $stages $bit]

    # Time the launch and the data
    set launch_times [arrivals $clock_pin $launch]
    set data_times [arrivals $data_pin $launch]
    if {$launch_times eq "" || $data_times eq ""} {
      fault "$corner $name: no arrival of $launch at [get_full_name $clock_pin] or [get_full_name $data_pin]"
      continue
    }
    lassign $launch_times clock_early clock_late
    lassign $data_times early late
    lappend earlies $early
    lappend lates $late

    # Note the first stage's own clock
    set stage_clock [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "name == CLK"]
    set stage_times [arrivals $stage_clock $capture]
    if {$stage_times eq ""} {
      fault "$corner $name: no arrival of $capture at [get_full_name $stage_clock]"
    } else {
      lappend capture_times {*}$stage_times
    }

    # Find the bound that the timer applies
    set bound [bit_bound $clock_pin $data_pin]
    if {$bound eq ""} {
      fault "$corner $name: no maximum delay on the path to [get_full_name $data_pin]"
      continue
    }
    lappend bounds $bound
    puts [format "pointer_spread: %s %-16s %s to %s, clock %6.1f to %6.1f, data %6.1f to %6.1f, at sync1 %6.1f to %6.1f ps" \
      $corner $name $launch $capture $clock_early $clock_late [expr {$early - $clock_early}] \
      [expr {$late - $clock_late}] $early $late]
  }
  if {[llength $lates] != $width || [llength $bounds] != $width} {
    continue
  }

  # Judge the pointer
  # Every bit must carry one bound, no looser than half the shorter period, and the spread of
  # the bits must stay within it.
  set bound [tcl::mathfunc::max {*}$bounds]
  set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]
  set capture_skew [expr {[llength $capture_times] ? \
    [tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$capture_times] : 0.0}]
  puts [format "pointer_spread: %s %-13s %s to %s, spread %6.1f ps, bound %6.1f ps, %s skew at sync1 %5.1f ps" \
    $corner $pointer $launch $capture $spread $bound $capture $capture_skew]
  if {[tcl::mathfunc::min {*}$bounds] != $bound} {
    fault "$corner $pointer: the bits carry different bounds ([lsort -real -unique $bounds] ps)"
  }
  if {$bound > $rule} {
    fault [format "%s %s: the bound of %.1f ps is above half the shorter period, %.1f ps" $corner $pointer $bound $rule]
  }
  if {$spread > $bound} {
    fault [format "%s %s: spread %.1f ps exceeds the bound of %.1f ps" $corner $pointer $spread $bound]
  }
}
finish
