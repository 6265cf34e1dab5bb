# Timing ECO on the routed design

set flow_corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
source flow/offsets.tcl
source flow/report.tcl
load_stage drt
set groups [read_offsets]
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read the extracted parasitics at both corners
# The kit has one set of extraction rules, so the slow and fast corners read the same file.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::flow_dir/$name.spef
  read_spef -corner slow $::flow_dir/$name.spef
  read_spef -corner fast $::flow_dir/$name.spef
}
read_extraction eco_before
report_offsets $groups
report_slack

# Note every cell and its place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Trim the offsets on the extracted routes
# The groups were built on placement estimates, and the routed tree leaves some of them several
# ps off. Each group whose mean of slow and fast offsets is more than 2 ps from its target has its
# tap, root, pads and leaves sized again, one kind at a time, for the mean nearest the target.
# Resized cells are placed and routed again below with the hold buffers.
proc mean_offset {group} {
  set clock [dict get $group clock]
  set total 0.0
  foreach corner {slow fast} {
    set registers [lindex [arrival_spread [register_clock_pins $clock $::groups] $clock $corner] 0]
    set arrival [lindex [arrival_spread [dict get $group pins] $clock $corner] 0]
    set total [expr {$total + $registers - $arrival}]
  }
  expr {$total / 2.0}
}
proc trim_group {group} {
  set name [dict get $group name]
  set target [dict get $group target]
  set offset [mean_offset $group]
  if {abs($offset - $target) <= 2.0} {
    puts [format "trim: %s at %.1f ps for %s, left as built" $name $offset $target]
    return
  }
  set buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set pads {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  foreach {pattern masters} [list tap $buffers root $buffers pad* $pads leaf* $buffers] {
    set cells [lmap inst [$::block getInsts] {
      expr {[string match "${name}_clock_$pattern" [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {![llength $cells]} {
      continue
    }
    set choice [list [[[$::block findInst [lindex $cells 0]] getMaster] getName] $offset]
    foreach cell $cells {
      unset_dont_touch [get_cells $cell]
    }
    foreach master $masters {
      foreach cell $cells {
        replace_cell $cell $master
      }
      set trial [mean_offset $group]
      if {abs($target - $trial) < abs($target - [lindex $choice 1])} {
        set choice [list $master $trial]
      }
    }
    foreach cell $cells {
      replace_cell $cell [lindex $choice 0]
      set_dont_touch [get_cells $cell]
    }
    set offset [lindex $choice 1]
  }
  puts [format "trim: %s at %.1f ps for %s after sizing" $name $offset $target]
}
# Trim twice, since sizing one group's tap loads the tree net that others hang on
foreach pass {1 2} {
  foreach group $groups {
    trim_group $group
  }
}
report_offsets $groups

# Repair hold on the extracted routes
# The margin is the one used after the tree and on the global routes. The clock network stays
# dont_touch from the tree stage, so the offsets can't move here.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10

# Legalize the new cells alone
# Every cell that was there before, unchanged, is locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of every net whose pins changed
# A net that gained or lost a pin, or whose cell moved or changed size, is routed again from
# its new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]]
puts "eco: $added cells added, [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set report [open $flow_dir/eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "drc: $violations violations left by the router"

# Fill the rows again
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_supplies
check_antennas -report_file $flow_dir/eco_antenna.rpt

# Write the routed design
write_db $flow_dir/eco.odb
write_def $flow_dir/fup_routed.def
write_verilog $flow_dir/fup_routed.v

# Report timing on the new extraction
read_extraction eco_after
set miss [report_offsets $groups]
report_slack
report_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/eco_hold_paths.rpt

# Hold on the chain steps that leave an early offset group
# The flow's constraints leave scan_en free, so these steps are timed here at both corners, and
# each must have met hold, repaired where it needed to be.
set exit_file [open $flow_dir/scan_group_exits.txt]
set exit_misses 0
set exit_count 0
set exit_worst ""
foreach line [split [string trim [read $exit_file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    error "scan_group_exits.txt: can't read '$line'"
  }
  lassign $line chain group from to
  set pin [get_pins -quiet "$to/SI"]
  if {[llength $pin] != 1} {
    error "scan_group_exits.txt: $to/SI names [llength $pin] pins"
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    error "no hold slack at $to/SI"
  }
  incr exit_count
  if {$exit_worst eq "" || $slack < $exit_worst} {
    set exit_worst $slack
  }
  if {$slack < 0} {
    puts [format "scan: chain %s leaves %s from %s to %s with hold %.1f ps" $chain $group $from $to $slack]
    incr exit_misses
  }
}
close $exit_file
if {$exit_count} {
  puts [format "scan: %d chain steps leave an early offset group, worst hold %.1f ps" $exit_count $exit_worst]
} else {
  puts "scan: no chain step leaves an early offset group"
}

if {$miss > 15.0} {
  error [format "an offset misses its target by %.1f ps" $miss]
}
if {$violations > 0} {
  error "the router left $violations violations, listed in eco_drc.rpt"
}
if {$exit_misses > 0} {
  error "$exit_misses chain steps out of an early offset group miss hold"
}
