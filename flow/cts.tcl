# Clock trees and scheduled offsets

set flow_corners {slow fast}
source flow/load.tcl
source flow/offsets.tcl
load_stage dpl

set block [ord::get_db_block]

# Price clock wires as M5
# The platform's estimate for clock wires (51 ohm/um) is well above M5's 19 ohm/um, on which the
# trees are routed, and would make the builder stack more levels than needed.
set_wire_rc -clock -layer M5

# Take the offset groups off the tree
# Their pins are hung on the finished tree below. Every macro clock pin must be in a group,
# because the builder would otherwise put the macros on a tree of their own, clocked well before
# the registers.
set groups [read_offsets]
set grouped {}
foreach group $groups {
  foreach pin [dict get $group pins] {
    dict set grouped [get_full_name $pin] 1
  }
}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {![dict exists $grouped [get_full_name $pin]]} {
        error "macro clock pin [get_full_name $pin] is in no offset group"
      }
    }
  }
}
foreach group $groups {
  foreach pin [dict get $group pins] {
    [sta::sta_to_db_pin $pin] disconnect
  }
}
puts "offsets: [llength $groups] groups, [dict size $grouped] clock pins taken off the tree"

# Build one tree per clock
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement
protect_spares 1

# Split pins into clusters
# Halves are cut across the longer side until each holds at most limit pins within span um.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_pins {iterms limit span} {
  set xs [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && max($width, $height) <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $iterms { list [lindex [pin_location $iterm] $axis] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  concat [split_pins [lmap entry [lrange $sorted 0 $half-1] { lindex $entry 1 }] $limit $span] \
    [split_pins [lmap entry [lrange $sorted $half end] { lindex $entry 1 }] $limit $span]
}
proc centre {iterms} {
  set points [lmap iterm $iterms { pin_location $iterm }]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}
proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Find the nets of a clock's tree
# Only buffers are followed, and only nets of the clock's own sense are kept. Nets behind clock
# gates are left out, since a group hung there would stop with the gate.
proc tree_nets {clock} {
  set source [$::block findNet [get_full_name [get_nets -of_objects [get_ports $clock]]]]
  set found {}
  set queue [list $source 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [$master getName] -> kind]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]
        }
      }
    }
  }
  return $found
}

# Arrival and place of the driver of a tree net
proc net_source {net clock} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list 0.0 [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  lassign [[$driver getInst] getLocation] x y
  list [clock_arrival $pin $clock slow] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Place a group's tap buffer
# It stands by the driver of the tree net, or by the clock pin, so that the net gains only a
# short branch and one small load, and the tree's own arrivals barely move.
proc tap_place {tap} {
  set driver [$tap getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set box [[lindex [$tap getBTerms] 0] getBBox]
  set core [$::block getCoreArea]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 2.0), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 2.0), [ord::dbu_to_microns [$core yMax]] - 2.0)}]
  list $x $y
}

# Offset of a group
# An offset made of buffer delay shrinks from the slow corner to the fast one about as the tree's
# insertion delay does, and one target stands for every corner. The group is therefore built so
# that the mean of its slow and fast offsets meets the target, which leaves the two corners about
# equally far on either side of it. Each offset counts from the clock's mean arrival at its plain
# registers at that corner, given in means.
proc group_offset {group means} {
  estimate_parasitics -placement
  set offsets {}
  foreach corner {slow fast} {
    set arrival [lindex [arrival_spread [dict get $group pins] [dict get $group clock] $corner] 0]
    lappend offsets [expr {[dict get $means $corner] - $arrival}]
  }
  expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}
}

# Mean arrival of a clock's plain registers at each corner
proc clock_means {clock groups} {
  set pins [register_clock_pins $clock $groups]
  dict create slow [lindex [arrival_spread $pins $clock slow] 0] fast [lindex [arrival_spread $pins $clock fast] 0]
}

# Mean arrival of a group at the slow corner
proc group_arrival {group} {
  estimate_parasitics -placement
  lindex [arrival_spread [dict get $group pins] [dict get $group clock] slow] 0
}

# Hang a group on the tree
# The group gets a small tree of its own: one leaf buffer for each cluster of pins, a root
# buffer that drives the leaves, and a tap buffer that drives the trunk to the root. A leaf drives at most two
# macro clock pins, which load 25 fF each, or 16 flip-flops. The tap buffer is tied to the tree
# net whose arrival, plus the group's own delay, comes nearest the target without passing it,
# preferring nets close by. Delay buffers at the root's input then make up the rest.
# The tap is chosen at the slow corner, for a slow offset that puts the mean of the slow and fast
# offsets on the target: the fast offset is taken as the slow one scaled by the clock's fast to
# slow mean arrival.
proc hang_group {group means candidates} {
  set name [dict get $group name]
  set clock [dict get $group clock]
  set scale [expr {[dict get $means fast] / [dict get $means slow]}]
  set slow_target [expr {2.0 * [dict get $group target] / (1.0 + $scale)}]
  set wanted [expr {[dict get $means slow] - $slow_target}]
  set iterms [lmap pin [dict get $group pins] { sta::sta_to_db_pin $pin }]

  # Make the root and leaves
  set net [odb::dbNet_create $::block "${name}_clock"]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  set root [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "${name}_clock_root"]
  [$root findITerm Y] connect $net
  set limit [expr {[[[[lindex $iterms 0] getInst] getMaster] isBlock] ? 2 : 16}]
  set clusters [split_pins $iterms $limit 24.0]
  set index 0
  foreach cluster $clusters {
    set pins [lmap iterm $cluster { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location [centre $cluster] \
      -buffer_name "${name}_clock_leaf$index" -net_name "${name}_clock_leaf$index"
    incr index
  }
  set leaves [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  place_at $root [centre $leaves]
  set trunk [odb::dbNet_create $::block "${name}_clock_trunk"]
  $trunk setSigType CLOCK
  [$root findITerm A] connect $trunk
  set tap_buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "${name}_clock_tap"]
  [$tap_buffer findITerm Y] connect $trunk

  # Tie the root to the best tree net
  # A first guess of 80 ps for the group's own delay picks a net, and the delay measured there
  # picks the next, until the group is no longer late.
  lassign [centre $leaves] root_x root_y
  set own 80.0
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set needed [expr {$wanted - $own}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {$arrival > $needed} {
        continue
      }
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set cost [expr {4.0 * ($needed - $arrival) + 0.2 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival]
      }
    }
    if {$best eq ""} {
      puts "offset: $name can't be hung early enough, so it goes on the clock's source"
      set best [list 0 [$::block findNet [get_full_name [get_nets -of_objects [get_ports $clock]]]] 0.0]
      set attempt 5
    }
    lassign $best cost tap tap_arrival
    [$tap_buffer findITerm A] connect $tap
    place_at $tap_buffer [tap_place $tap]
    set arrival [group_arrival $group]
    set own [expr {$arrival - $tap_arrival}]
    puts [format "offset: %s tied to %s (%.1f ps), arrival %.1f ps for %.1f" $name [$tap getName] \
      $tap_arrival $arrival $wanted]
    if {$arrival <= $wanted + 3.0} {
      break
    }
  }

  puts [format "offset: %s hung on %s, %d leaves, own delay %.1f ps" $name [$tap getName] [llength $leaves] $own]
}

# Pad a group with delay buffers
# The clock's means are taken again, since the hung groups have moved them a little. Each pad
# takes the cell that brings the group's offset, the mean of its slow and fast offsets, nearest
# its target. Padding stops within 6 ps, about half the smallest pad, or after six pads.
proc pad_group {group groups} {
  set name [dict get $group name]
  set clock [dict get $group clock]
  set root [$::block findInst "${name}_clock_root"]
  set means [clock_means $clock $groups]
  set wanted [dict get $group target]
  set arrival [group_offset $group $means]
  set pads 0
  while {$arrival - $wanted > 6.0 && $pads < 6} {
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins "${name}_clock_root/A"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "${name}_clock_pad" -net_name "${name}_clock_pad"
    set pad [[[$root findITerm A] getNet] getFirstOutput]
    set pad_name [[$pad getInst] getName]
    set choice ""
    foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
      replace_cell $pad_name $master
      set trial [group_offset $group $means]
      if {$choice eq "" || abs($wanted - $trial) < abs($wanted - [lindex $choice 1])} {
        set choice [list $master $trial]
      }
    }
    if {abs($wanted - [lindex $choice 1]) >= abs($wanted - $arrival)} {
      remove_buffers [get_cells $pad_name]
      break
    }
    replace_cell $pad_name [lindex $choice 0]
    set arrival [lindex $choice 1]
    incr pads
  }

  # Size the tap and root buffers
  # A pad takes about 20 ps at once, so the sizes of these two trim what is left.
  set sizes {}
  foreach inst [list [$::block findInst "${name}_clock_tap"] $root] {
    set choice [list [[$inst getMaster] getName] $arrival]
    foreach master {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      replace_cell [$inst getName] $master
      set trial [group_offset $group $means]
      if {abs($wanted - $trial) < abs($wanted - [lindex $choice 1])} {
        set choice [list $master $trial]
      }
    }
    replace_cell [$inst getName] [lindex $choice 0]
    set arrival [lindex $choice 1]
    lappend sizes [lindex $choice 0]
  }

  # Size the leaves together
  # A pad or a tap size moves the offset by 5 to 20 ps, and a common leaf size trims the last few.
  set leaves [lmap inst [$::block getInsts] {
    expr {[string match "${name}_clock_leaf*" [$inst getName]] ? [$inst getName] : [continue]}
  }]
  set choice [list [[[$::block findInst [lindex $leaves 0]] getMaster] getName] $arrival]
  foreach master {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    foreach leaf $leaves {
      replace_cell $leaf $master
    }
    set trial [group_offset $group $means]
    if {abs($wanted - $trial) < abs($wanted - [lindex $choice 1])} {
      set choice [list $master $trial]
    }
  }
  foreach leaf $leaves {
    replace_cell $leaf [lindex $choice 0]
  }
  set arrival [lindex $choice 1]
  lappend sizes [lindex $choice 0]
  puts [format "offset: %s padded with %d buffers, tap, root and leaves %s, offset %.1f ps for %.1f" $name $pads \
    $sizes $arrival $wanted]
}

# Hang every group
# Each target counts from the mean arrival of the clock's plain registers at each corner.
# The nets to hang on are taken from the trees as the builder left them.
foreach clock {lclk mclk hclk} {
  dict set candidates $clock [lmap net [tree_nets $clock] { list $net {*}[net_source $net $clock] }]
}
foreach group $groups {
  set clock [dict get $group clock]
  hang_group $group [clock_means $clock $groups] [dict get $candidates $clock]
}
foreach group $groups {
  pad_group $group $groups
}

# Keep the groups as built
foreach inst [$block getInsts] {
  foreach group $groups {
    if {[string match "[dict get $group name]_clock_*" [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
global_connect

# Keep the clock network as it is
# Repairs may otherwise resize or move tree buffers, which would shift the offsets.
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
}

# Reread the constraints on the built tree
# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_offsets $groups

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
check_placement -verbose
check_supplies

# Report the stage
source flow/report.tcl
estimate_parasitics -placement
set miss [report_offsets $groups]
report_slack
report_area
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $flow_dir/cts_paths.rpt
if {$miss > 15.0} {
  error [format "an offset misses its target by %.1f ps" $miss]
}

write_db $flow_dir/cts.odb
