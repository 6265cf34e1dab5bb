# Scan chain stitching

source flow/load.tcl
source flow/offsets.tcl
load_stage gpl
source constraints/fup_scan_chains.sdc

set block [ord::get_db_block]
set chain_count 16
proc is_synchronizer {inst} {
  regexp {(^|\.)sync[0-9](\\?\[|\$)} [$inst getName]
}

# Sort the scan flip-flops by clock
set total 0
set seen {}
foreach clock {lclk mclk hclk} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is clocked by both [dict get $seen $inst] and $clock"
    }
    dict set seen $inst $clock
    lappend flops $inst
  }
  dict set domain $clock $flops
  incr total [llength $flops]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
    error "[$inst getName] has no clock"
  }
}

# Check the share of chains
# Each clock's chain count must be its share of the 16 chains by scan flip-flops, rounded
# either way, and at least one.
set listed 0
dict for {clock chains} $scan_chain_clock {
  set count [llength [dict get $domain $clock]]
  set share [expr {$chain_count * double($count) / $total}]
  set given [llength $chains]
  puts [format "scan: %s has %d flip-flops, a share of %.2f chains, %d given" $clock $count $share $given]
  if {$given < max(1, floor($share)) || $given > max(1, ceil($share))} {
    error "the scan chain table gives $clock $given chains, against a share of [format %.2f $share]"
  }
  incr listed $given
}
if {$listed != $chain_count} {
  error "the scan chain table lists $listed chains, not $chain_count"
}

# Order by location
# A clock's flip-flops are cut into vertical strips of equal count, one for each chain, and each
# strip is walked as a snake of 5 um bands from south to north.
proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
proc by_band_then_x {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}
proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set band [expr {int($y / 5.0)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -command by_band_then_x $keyed] { lindex $entry 2 }
}

set chains {}
dict for {clock indexes} $scan_chain_clock {
  set by_x [lmap inst [dict get $domain $clock] { list [lindex [location $inst] 0] $inst }]
  set by_x [lmap entry [lsort -real -index 0 $by_x] { lindex $entry 1 }]
  set count [llength $by_x]
  set strips [llength $indexes]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set order [snake [lrange $by_x $first $last]]

    # Keep synchronizer stages off the chain end
    set end [llength $order]
    while {$end > 0 && [is_synchronizer [lindex $order $end-1]]} {
      incr end -1
    }
    if {$end == 0} {
      error "chain [lindex $indexes $strip] holds synchronizer stages alone"
    }
    set order [concat [lreplace $order $end-1 $end-1] [list [lindex $order $end-1]]]
    dict set chains [lindex $indexes $strip] [list $clock $order]
  }
}

# Remove a net and the buffers or ties that only drove it
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_net $input
      }
    }
  }
}

# Net on an output pin, made if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# ASAP7's scan flip-flops drive QN alone, so each step inverts and the shift test must allow for
# it. A chain's scan_out port moves from its tie to the last flip-flop's QN net.
set chain_file [open $flow_dir/scan_chains.txt w]
dict for {index entry} $chains {
  lassign $entry clock order
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  # Drive the scan_out port through a buffer of its own
  # Sign-off wants a buffer between every switching port and the logic, and the last QN also
  # feeds the function.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "scan_out_buffer_$index"]
  if {$tied ne "NULL"} {
    remove_dead_net $tied
  }
  puts $chain_file "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "scan: chain %2d on %s, %d flip-flops, ends on %s" $index $clock [llength $order] \
    [[lindex $order end] getName]]
}
close $chain_file

# List the steps that leave an early offset group
# A step from a flip-flop of an early group to one outside it loses hold by about the offset in
# shift mode. The steps are written out, and the routed stages show that each one's hold is met.
set early {}
foreach group [read_offsets] {
  if {[dict get $group target] <= 0} {
    continue
  }
  foreach pin [dict get $group pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} {
      dict set early [[sta::sta_to_db_inst $cell] getName] [dict get $group name]
    }
  }
}
set exit_file [open $flow_dir/scan_group_exits.txt w]
set exits 0
set ends 0
dict for {index entry} $chains {
  lassign $entry clock order
  set names [lmap inst $order { $inst getName }]
  foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
    if {[dict exists $early $from] &&
        (![dict exists $early $to] || [dict get $early $to] ne [dict get $early $from])} {
      puts $exit_file [list $index [dict get $early $from] $from $to]
      incr exits
    }
  }
  if {[dict exists $early [lindex $names end]]} {
    incr ends
  }
}
close $exit_file
puts "scan: $exits chain steps leave an early offset group for a later flip-flop, $ends chains end in one"

check_constrained
write_db $flow_dir/scan_stitch.odb
