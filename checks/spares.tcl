# Spare cells

source [file join [file dirname [info script]] common.tcl]

# Stop a check that can't run
proc stop {message} {
  puts "spares: FAIL $message"
  exit 1
}

set def_file [input_file SPARES_DEF]
set sites_file [input_file SPARES_SITES]
set chains_file [input_file SPARES_CHAINS]
set limit [input SPARES_DISTANCE_LIMIT]
set pair_limit [input SPARES_TIE_PAIR_LIMIT]
set used_file [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne "" ? [input_file SPARES_USED] : ""}]
foreach {name value} [list SPARES_DISTANCE_LIMIT $limit SPARES_TIE_PAIR_LIMIT $pair_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    stop "$name is $value, not a distance in um"
  }
}
set fix_sites_file [input SPARES_FIX_SITES]
if {![file isfile $fix_sites_file] || ![file readable $fix_sites_file]} {
  stop "the table of fix sites $fix_sites_file can't be read"
}
puts "spares: reading $def_file"
set block [read_layout $def_file]
set dbu_per_um [$block getDefUnits]

# Cell and input tie of each kind
set mix {
  sdff0 SDFHx1_ASAP7_75t_R  lo
  sdff1 SDFHx1_ASAP7_75t_R  lo
  tielo TIELOx1_ASAP7_75t_R -
  tiehi TIEHIx1_ASAP7_75t_R -
  inv2  INVx2_ASAP7_75t_R   lo
  inv4  INVx4_ASAP7_75t_R   lo
  buf2  BUFx2_ASAP7_75t_R   lo
  buf4  BUFx4_ASAP7_75t_R   lo
  xor2  XOR2x1_ASAP7_75t_R  lo
  nand2 NAND2x1_ASAP7_75t_R hi
  nor2  NOR2x1_ASAP7_75t_R  hi
  aoi21 AOI21x1_ASAP7_75t_R hi
  oai21 OAI21x1_ASAP7_75t_R hi
  ao22  AO22x1_ASAP7_75t_R  hi
}
set kinds {}
foreach {kind cell tie} $mix {
  lappend kinds $kind
  dict set kind_cell $kind $cell
  dict set kind_tie $kind $tie
}
set orients {N R0 FS MX S R180 FN MY W R90 FW MXR90 E R270 FE MYR90}

set faults {}
proc fault {message} {
  lappend ::faults "FAIL $message"
}

# Read the positions file
set header "cluster\tkind\tinstance\tcell\tx_um\ty_um\torient\tplan_x_um\tplan_y_um\tpoint"
set file [open $sites_file]
if {[gets $file] ne $header} {
  stop "$sites_file does not begin with the header of a positions file"
}
set sites {}
set clusters {}
set cluster_point {}
set number 1
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  lassign $fields cluster kind instance cell x y orient plan_x plan_y point
  if {[llength $fields] != 10 || ![regexp {^spare_\d\d$} $cluster] || $kind ni $kinds
      || $instance ne "${cluster}_$kind" || ![string is double -strict $x] || ![string is double -strict $y]
      || ![dict exists $orients $orient] || ![regexp {^\w+$} $point]} {
    stop "$sites_file:$number can't be read: $line"
  }
  if {[dict exists $sites $instance]} {
    stop "$sites_file:$number lists $instance a second time"
  }
  if {[dict exists $cluster_point $cluster] && [dict get $cluster_point $cluster] ne $point} {
    stop "$sites_file:$number puts $instance at a $point point, the rest of $cluster at a [dict get $cluster_point $cluster] point"
  }
  dict set sites $instance [list $cluster $kind $cell [expr {round($x * $dbu_per_um)}] \
    [expr {round($y * $dbu_per_um)}] [dict get $orients $orient]]
  dict lappend clusters $cluster $kind
  dict set cluster_point $cluster $point
}
close $file
if {[dict size $sites] == 0} {
  stop "$sites_file lists no spares"
}
puts "spares: $sites_file lists [dict size $sites] spares in [dict size $clusters] clusters"
set point_count {}
dict for {cluster point} $cluster_point {
  dict incr point_count $point
}
puts "spares: clusters by point: [join [lmap {point count} $point_count { list $count $point }] {, }]"

# Read the table of likely fix sites
# Columns after the first three are not read.
set file [open $fix_sites_file]
if {[lrange [regexp -all -inline {\S+} [gets $file]] 0 2] ne {site x_um y_um}} {
  stop "$fix_sites_file does not begin with the header of a table of fix sites"
}
set fix_sites {}
set number 1
while {[gets $file line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  lassign $fields site x y
  if {[llength $fields] < 3 || ![regexp {^\w+$} $site] || ![string is double -strict $x] || ![string is double -strict $y]} {
    stop "$fix_sites_file:$number can't be read: $line"
  }
  if {[dict exists $fix_sites $site]} {
    stop "$fix_sites_file:$number lists site $site a second time"
  }
  dict set fix_sites $site [list $x $y]
}
close $file
if {![dict size $fix_sites]} {
  stop "$fix_sites_file lists no fix site"
}
puts "spares: $fix_sites_file lists [dict size $fix_sites] fix [expr {[dict size $fix_sites] == 1 ? "site" : "sites"}]:\
  [join [dict keys $fix_sites] {, }]"

# Read the connection table of a fix
# Each line puts one pin on one net. A spare that the table names is used, and every other one
# must still be as placed.
set planned {}
if {$used_file ne ""} {
  set file [open $used_file]
  if {[gets $file] ne "instance\tpin\tnet\trole"} {
    stop "$used_file does not begin with the header of a connection table"
  }
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    lassign $fields instance pin net
    if {[llength $fields] != 4 || ![regexp {^\S+$} $instance] || ![regexp {^\S+$} $pin] || ![regexp {^\S+$} $net]} {
      stop "$used_file:$number can't be read: $line"
    }
    if {[dict exists $planned $instance $pin]} {
      stop "$used_file:$number lists $instance/$pin a second time"
    }
    if {[string match spare_* $instance] && ![dict exists $sites $instance]} {
      stop "$used_file:$number names $instance, which $sites_file does not list"
    }
    dict set planned $instance $pin $net
  }
  close $file
  set used [lmap instance [dict keys $planned] { expr {[string match spare_* $instance] ? $instance : [continue]} }]
  if {![llength $used]} {
    stop "$used_file uses no spare"
  }
  puts "spares: $used_file connects [llength $used] spares and [expr {[dict size $planned] - [llength $used]}] other cells"
}

# Look up the net that the table gives a pin
proc planned_net {instance pin} {
  if {[dict exists $::planned $instance $pin]} {
    return [dict get $::planned $instance $pin]
  }
  return ""
}

# Check the mix of each cluster
dict for {cluster listed} $clusters {
  foreach kind $kinds {
    if {$kind ni $listed} {
      fault "$sites_file gives cluster $cluster no $kind"
    }
  }
}
dict for {instance site} $sites {
  lassign $site cluster kind cell
  if {$cell ne [dict get $kind_cell $kind]} {
    fault "$sites_file gives $instance the cell $cell, while a $kind is a [dict get $kind_cell $kind]"
  }
}

# Find every spare of the file in the layout
dict for {instance site} $sites {
  lassign $site cluster kind cell x y orient
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fault "$instance is missing from the layout"
    continue
  }
  set layout_cell [[$inst getMaster] getName]
  if {$layout_cell ne $cell} {
    fault "$instance is a $layout_cell in the layout, the file gives $cell"
  }
  lassign [$inst getLocation] layout_x layout_y
  if {$layout_x != $x || $layout_y != $y || [$inst getOrient] ne $orient} {
    fault [format "%s moved to (%.3f, %.3f) %s from (%.3f, %.3f) %s" $instance \
      [expr {double($layout_x) / $dbu_per_um}] [expr {double($layout_y) / $dbu_per_um}] [$inst getOrient] \
      [expr {double($x) / $dbu_per_um}] [expr {double($y) / $dbu_per_um}] $orient]
  }
  # The database reads a DEF's FIXED as FIRM.
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fault "$instance is [$inst getPlacementStatus], not FIXED"
  }
}

# Count the spares of the layout by kind
# The kind comes from the name. A name the file does not list is a fault, but still counted.
set cell_area 0.0
set spares {}
set table_count {}
set table_area {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![dict exists $sites $name]} {
    fault "$name is in the layout but not in $sites_file"
  }
  if {![regexp {^spare_\d+_(.+)$} $name -> kind]} {
    set kind ?
  }
  lappend spares $inst
  set key [list $kind [$master getName]]
  dict incr table_count $key
  if {![dict exists $table_area $key]} {
    dict set table_area $key 0.0
  }
  dict set table_area $key [expr {[dict get $table_area $key] + [area_um2 $master]}]
}
if {[llength $spares] == 0} {
  stop "$def_file holds no spare cells"
}
set total_area 0.0
puts [format "spares: %-6s %-20s %5s %9s" kind cell count "area um2"]
foreach key [lsort -command {apply {{a b} {
  expr {[lsearch $::kinds [lindex $a 0]] - [lsearch $::kinds [lindex $b 0]]}
}}} [dict keys $table_count]] {
  set area [dict get $table_area $key]
  set total_area [expr {$total_area + $area}]
  puts [format "spares: %-6s %-20s %5d %9.2f" {*}$key [dict get $table_count $key] $area]
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "spares: %-27s %5d %9.2f, %.2f%% of %.1f um2 of standard cells" total [llength $spares] \
  $total_area $share $cell_area]
puts "FIGURE spare_cells [llength $spares]"
puts [format "FIGURE spare_area_pct %.2f" $share]

# Count used and unused spares by kind
if {$used_file ne ""} {
  set used_count {}
  set kind_count {}
  foreach inst $spares {
    set name [$inst getName]
    if {![dict exists $sites $name]} {
      continue
    }
    set kind [lindex [dict get $sites $name] 1]
    dict incr kind_count $kind
    dict incr used_count $kind [dict exists $planned $name]
  }
  puts [format "spares: %-6s %5s %6s" kind used unused]
  foreach kind $kinds {
    if {[dict exists $kind_count $kind]} {
      set count [dict get $kind_count $kind]
      set kind_used [dict get $used_count $kind]
      puts [format "spares: %-6s %5d %6d" $kind $kind_used [expr {$count - $kind_used}]]
    }
  }
  set total_used [tcl::mathop::+ {*}[dict values $used_count]]
  puts [format "spares: %-6s %5d %6d" total $total_used [expr {[tcl::mathop::+ {*}[dict values $kind_count]] - $total_used}]]
  puts "FIGURE spare_cells_used $total_used"
}

# Collect the clock nets
# The placed design carries its clocks on nets of signal type, so the trees are followed from the
# ports through buffers, inverters and clock gates, and every net on a clock pin of a cell that is
# not a spare joins them.
set clock_nets {}
set queue {}
foreach port {lclk mclk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "$def_file has no clock port $port on a net"
  }
  lappend queue [$bterm getNet]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
        || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "spares: [dict size $clock_nets] clock nets from lclk, mclk and hclk"

# Check the tie nets of each cluster
# A tie net holds its own tie cell's output, the inputs of its own cluster's spares of that tie,
# and the pins that a fix's table puts on it.
dict for {cluster listed} $clusters {
  foreach tie {lo hi} {
    set net [$block findNet ${cluster}_$tie]
    if {$net eq "NULL"} {
      fault "net ${cluster}_$tie is missing"
      continue
    }
    if {[llength [$net getBTerms]]} {
      fault "net ${cluster}_$tie reaches a port"
    }
    set driven 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$name eq "${cluster}_tie$tie" && [$iterm isOutputSignal]} {
        set driven 1
      } elseif {[planned_net $name [[$iterm getMTerm] getName]] eq "${cluster}_$tie"} {
        continue
      } elseif {![regexp "^${cluster}_(.+)\$" $name -> kind] || $kind ni $kinds
          || [dict get $kind_tie $kind] ne $tie || ![$iterm isInputSignal]} {
        fault "net ${cluster}_$tie holds $pin, which is no input of its own cluster tied $tie"
      }
    }
    if {!$driven} {
      fault "net ${cluster}_$tie is not driven by ${cluster}_tie$tie"
    }
  }
}

# Check the pins of each spare
# Inputs are on their own cluster's tie net and outputs are left open, and no pin is on a clock.
# A pin that the table lists must be on the table's net instead, which may be a clock leaf.
foreach inst $spares {
  set name [$inst getName]
  if {![dict exists $sites $name]} {
    continue
  }
  lassign [dict get $sites $name] cluster kind
  set tie [dict get $kind_tie $kind]
  if {[dict exists $planned $name]} {
    foreach pin [dict keys [dict get $planned $name]] {
      if {[$inst findITerm $pin] eq "NULL"} {
        fault "the table lists $name/$pin, which a [[$inst getMaster] getName] does not have"
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set wanted [planned_net $name [$mterm getName]]
    if {$wanted ne ""} {
      if {$net_name eq ""} {
        fault "used $pin is not connected, the table connects it to $wanted"
      } elseif {$net_name ne $wanted && [regexp "^${cluster}_(lo|hi)\$" $net_name]} {
        fault "used $pin is on its tie net $net_name, the table connects it to $wanted"
      } elseif {$net_name ne $wanted} {
        fault "used $pin is on net $net_name, the table connects it to $wanted"
      }
      continue
    }
    if {$net ne "NULL" && [dict exists $clock_nets $net_name]} {
      fault "$pin is on the clock net $net_name"
    }
    if {$tie eq "-"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fault "input $pin is not connected"
      } elseif {[$net getName] ne "${cluster}_$tie"} {
        fault "input $pin is on net [$net getName], not ${cluster}_$tie"
      }
    } elseif {$net ne "NULL"} {
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others > 0} {
        fault "output $pin is connected to net [$net getName] with $others other [expr {$others == 1 ? "pin" : "pins"}]"
      }
    }
  }
}

# Check the pins of other cells that the table moves
dict for {name pins} $planned {
  if {[string match spare_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "the table lists $name, which is missing from the layout"
    continue
  }
  dict for {pin wanted} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fault "the table lists $name/$pin, which a [[$inst getMaster] getName] does not have"
    } elseif {[$iterm getNet] eq "NULL"} {
      fault "$name/$pin is not connected, the table connects it to $wanted"
    } elseif {[[$iterm getNet] getName] ne $wanted} {
      fault "$name/$pin is on net [[$iterm getNet] getName], the table connects it to $wanted"
    }
  }
}

# Check the revision ties
# Every bit of the revision byte has a TIEHI (u_high) and a TIELO (u_low) of its own, and its net
# is on exactly one of them, so that a metal fix can move it to the other. The flat names are
# matched with . or / between levels, each escaped or not, and with the index as [i], \[i\] or _i_.
set revision_pattern {^\\?u_regs\\?[./]u_revision\\?[./]g_bit(?:\\?\[(\d+)\\?\]|_(\d+)_?)\\?[./]u_(high|low)$}
set revision_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $revision_pattern $name -> index flat_index side]} {
    set bit [scan [expr {$index ne "" ? $index : $flat_index}] %d]
    if {[dict exists $revision_cells $bit $side]} {
      fault "revision bit $bit has two u_$side ties, [[dict get $revision_cells $bit $side] getName] and $name"
    }
    dict set revision_cells $bit $side $inst
  } elseif {[regexp {^\\?u_regs\\?[./]u_revision\\?[./]} $name]} {
    fault "$name is in u_regs.u_revision but is no tie of a revision bit"
  }
}

# Net, load count and other drivers on the output of a tie
proc tie_output {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list "" 0 {}]
  }
  set net [$iterm getNet]
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {[$other isInputSignal]} {
      incr loads
    } elseif {[$other isOutputSignal]} {
      lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  return [list [$net getName] $loads $drivers]
}

if {![dict size $revision_cells]} {
  fault "the layout holds no revision ties u_regs.u_revision.g_bit\[0..7\].u_high and u_low"
}
dict for {bit pair} $revision_cells {
  if {$bit > 7} {
    foreach inst [dict values $pair] {
      fault "[$inst getName] is a tie of bit $bit, beyond the byte's bits 0 to 7"
    }
  }
}
set pairs 0
set revision 0
set revision_known 1
for {set bit 0} {$bit < 8 && [dict size $revision_cells]} {incr bit} {
  set missing 0
  foreach {side cell} {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R} {
    if {![dict exists $revision_cells $bit $side]} {
      fault "revision bit $bit has no u_$side tie"
      set missing 1
      continue
    }
    set inst [dict get $revision_cells $bit $side]
    if {[[$inst getMaster] getName] ne $cell} {
      fault "[$inst getName] is a [[$inst getMaster] getName], not a $cell"
    }
  }
  if {$missing} {
    set revision_known 0
    puts "spares: revision bit $bit has no complete pair"
    continue
  }
  incr pairs
  set high [dict get $revision_cells $bit high]
  set low [dict get $revision_cells $bit low]

  # Measure the pair's spacing
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set apart [expr {(abs([$high_box xMin] + [$high_box xMax] - [$low_box xMin] - [$low_box xMax])
    + abs([$high_box yMin] + [$high_box yMax] - [$low_box yMin] - [$low_box yMax])) / (2.0 * $dbu_per_um)}]
  if {$apart > $pair_limit} {
    fault [format "revision bit %d ties are %.2f um apart, above %s um" $bit $apart $pair_limit]
  }

  # Find the tie that holds the bit's net
  lassign [tie_output $high H] high_net high_loads high_drivers
  lassign [tie_output $low L] low_net low_loads low_drivers
  set high_pin "[$high getName]/H"
  set low_pin "[$low getName]/L"
  if {$high_net ne "" && $high_net eq $low_net} {
    fault "revision bit $bit has its net $high_net on both $high_pin and $low_pin"
    set uses "both ties on net $high_net"
    set high_drivers {}
    set low_drivers {}
  } elseif {$high_loads && $low_loads} {
    fault "revision bit $bit drives loads from both ties, $high_loads on $high_net and $low_loads on $low_net"
    set uses "both ties, on $high_net and $low_net"
  } elseif {$high_loads || $low_loads} {
    if {$high_loads} {
      set revision [expr {$revision | 1 << $bit}]
      set used [list TIEHI $high_pin $high_net $high_loads]
      set other [list TIELO $low_net]
    } else {
      set used [list TIELO $low_pin $low_net $low_loads]
      set other [list TIEHI $high_net]
    }
    lassign $used used_cell used_pin used_net used_loads
    lassign $other other_cell other_net
    set uses [format "%s %s on %s (%d %s), %s %s" $used_cell $used_pin $used_net $used_loads \
      [expr {$used_loads == 1 ? "load" : "loads"}] $other_cell \
      [expr {$other_net eq "" ? "unconnected" : "on $other_net without load"}]]
  } else {
    fault "revision bit $bit has no load on either tie"
    set uses "no tie"
  }
  foreach {pin drivers} [list $high_pin $high_drivers $low_pin $low_drivers] {
    foreach driver $drivers {
      fault "revision bit $bit shares the net of $pin with the output $driver"
    }
  }
  if {![string match TIE* $uses]} {
    set revision_known 0
  }
  puts [format "spares: revision bit %d uses %s, pair %.2f um apart" $bit $uses $apart]
}
if {[dict size $revision_cells]} {
  if {$pairs != 8} {
    fault "u_regs.u_revision holds $pairs complete tie pairs, not 8"
  }
  if {$revision_known} {
    puts [format "spares: revision 0x%02X from 8 tie pairs" $revision]
  }
}

# Read the stitching list
proc chain_complete {} {
  if {$::chains && $::listed - $::chain_start != $::length} {
    stop "$::chains_file lists [expr {$::listed - $::chain_start}] flip-flops in chain $::chain, whose header gives $::length"
  }
}
set file [open $chains_file]
set chains 0
set number 0
set listed 0
set stitched {}
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+)\s*$} $line -> next_chain next_length]} {
    chain_complete
    incr chains
    set chain $next_chain
    set length $next_length
    set chain_start $listed
  } elseif {$chains && [regexp {^\s+(\S+)\s*$} $line -> flop]} {
    incr listed
    if {[string match spare_* $flop]} {
      lappend stitched "$flop (chain $chain)"
    }
  } elseif {[string trim $line] ne ""} {
    stop "$chains_file:$number can't be read: $line"
  }
}
close $file
chain_complete
if {$chains == 0} {
  stop "$chains_file lists no chains"
}
puts "spares: $chains_file lists $chains chains of $listed flip-flops"
foreach entry $stitched {
  fault "$entry is stitched into a scan chain"
}

# Logic cells and spare centres
# Registers and gates count, with the tie cells of synthesis. Spares, macros, taps, fillers and
# decaps do not. Centres are kept doubled, in database units, to stay in integers. With a fix's
# table, a second count takes the used spares as logic and only the unused ones as spares.
set logic {}
set logic_fix {}
set centres {}
set centres_unused {}
set cluster_centres {}
set cluster_cells {}
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[dict exists $sites $name]} {
      lassign [dict get $sites $name] cluster kind
      dict lappend centres $kind $x $y
      dict set cluster_centres $cluster $kind [list $x $y]
      dict lappend cluster_cells $cluster $name $x $y
      set cluster_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $cluster_boxes $cluster]} {
        lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
        set cluster_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
      dict set cluster_boxes $cluster $cluster_box
      if {[dict exists $planned $name]} {
        lappend logic_fix $name $x $y
      } else {
        dict lappend centres_unused [lindex [dict get $sites $name] 1] $x $y
      }
    }
  } else {
    lappend logic $name $x $y
    lappend logic_fix $name $x $y
  }
}
if {[llength $logic] == 0} {
  stop "$def_file holds no placed logic cells"
}
puts "spares: coverage of [expr {[llength $logic] / 3}] logic cells, Manhattan distance between centres"

# Find the logic cell farthest from its nearest spare of a kind
# The spares are sorted by x, and the search leaves each side once x alone is farther than the
# best distance found.
proc farthest {cells points} {
  set sorted [lsort -integer -stride 2 -index 0 $points]
  set xs {}
  set ys {}
  foreach {x y} $sorted {
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  set worst -1
  set worst_cell {}
  foreach {name x y} $cells {
    set low 0
    set high $count
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $xs $middle] < $x} {
        set low [expr {$middle + 1}]
      } else {
        set high $middle
      }
    }
    set best [expr {1 << 60}]
    for {set i $low} {$i < $count} {incr i} {
      set dx [expr {[lindex $xs $i] - $x}]
      if {$dx >= $best} {
        break
      }
      set d [expr {$dx + abs([lindex $ys $i] - $y)}]
      if {$d < $best} {
        set best $d
      }
    }
    for {set i [expr {$low - 1}]} {$i >= 0} {incr i -1} {
      set dx [expr {$x - [lindex $xs $i]}]
      if {$dx >= $best} {
        break
      }
      set d [expr {$dx + abs([lindex $ys $i] - $y)}]
      if {$d < $best} {
        set best $d
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [list $name $x $y]
    }
  }
  return [list $worst {*}$worst_cell]
}

# Measure the coverage of each kind
set worst_all 0.0
set worst_kind {}
foreach kind $kinds {
  if {![dict exists $centres $kind]} {
    fault "the layout holds no $kind spare"
    continue
  }
  lassign [farthest $logic [dict get $centres $kind]] distance name x y
  set distance [expr {$distance / (2.0 * $dbu_per_um)}]
  set worst_all [expr {max($worst_all, $distance)}]
  dict set worst_kind $kind $distance
  set line [format "%-6s %2d spares, worst %5.1f um from %s at (%.1f, %.1f)" $kind \
    [expr {[llength [dict get $centres $kind]] / 2}] $distance $name \
    [expr {$x / (2.0 * $dbu_per_um)}] [expr {$y / (2.0 * $dbu_per_um)}]]
  if {$distance > $limit} {
    fault "coverage $line, above $limit um"
  } else {
    puts "spares: coverage $line"
  }
}
puts [format "FIGURE spare_distance_um %.1f" $worst_all]

# Coverage after a fix at each likely site
# A fix there is taken to use up the cluster nearest the site, whose cells then count as logic,
# and the other clusters must still cover every cell within the bound.
set worst_fix 0.0
dict for {site position} $fix_sites {
  lassign $position site_x site_y
  set nearest ""
  foreach cluster [lsort [dict keys $cluster_boxes]] {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    set distance [expr {(abs($x0 + $x1 - 2 * $site_x * $dbu_per_um) + abs($y0 + $y1 - 2 * $site_y * $dbu_per_um))
      / (2.0 * $dbu_per_um)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $cluster
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    stop "no placed cluster is left to take for fix site $site"
  }
  set logic_site [concat $logic [dict get $cluster_cells $nearest]]
  set worst -1
  set above {}
  foreach kind $kinds {
    set points {}
    dict for {cluster kind_centres} $cluster_centres {
      if {$cluster ne $nearest && [dict exists $kind_centres $kind]} {
        lappend points {*}[dict get $kind_centres $kind]
      }
    }
    if {![llength $points]} {
      fault "fix site $site leaves no $kind spare once $nearest is used"
      continue
    }
    lassign [farthest $logic_site $points] distance name x y
    set distance [expr {$distance / (2.0 * $dbu_per_um)}]
    if {$distance > $limit} {
      lappend above $kind
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_line [format "worst %s %.1f um from %s at (%.1f, %.1f), %.1f um before" $kind $distance $name \
        [expr {$x / (2.0 * $dbu_per_um)}] [expr {$y / (2.0 * $dbu_per_um)}] [dict get $worst_kind $kind]]
    }
  }
  if {$worst < 0} {
    continue
  }
  set worst_fix [expr {max($worst_fix, $worst)}]
  set line [format "fix site %s at (%.1f, %.1f) uses %s (%s point, %.1f um away), %s" $site $site_x $site_y \
    $nearest [dict get $cluster_point $nearest] $nearest_distance $worst_line]
  if {[llength $above]} {
    fault "$line, above $limit um for [join $above {, }]"
  } else {
    puts "spares: $line"
  }
}
puts [format "FIGURE spare_distance_fix_um %.1f" $worst_fix]

# Coverage left for the next fix
# The bound above is one of the placement, which a metal-only fix cannot change. After a fix the
# spares it used are logic, and the unused ones cover the rest at these distances, which are
# reported for the next fix's plan and not held to the bound.
if {$used_file ne ""} {
  set worst_unused 0.0
  foreach kind $kinds {
    if {![dict exists $centres_unused $kind]} {
      fault "the layout holds no unused $kind spare"
      continue
    }
    lassign [farthest $logic_fix [dict get $centres_unused $kind]] distance name x y
    set distance [expr {$distance / (2.0 * $dbu_per_um)}]
    set worst_unused [expr {max($worst_unused, $distance)}]
    puts [format "spares: left for the next fix %-6s %2d unused, worst %5.1f um from %s at (%.1f, %.1f)%s" $kind \
      [expr {[llength [dict get $centres_unused $kind]] / 2}] $distance $name \
      [expr {$x / (2.0 * $dbu_per_um)}] [expr {$y / (2.0 * $dbu_per_um)}] \
      [expr {$distance > $limit ? ", beyond $limit um" : ""}]]
  }
  puts [format "FIGURE spare_distance_unused_um %.1f" $worst_unused]
}

verdict spares $faults
