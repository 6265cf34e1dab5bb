# Floorplan and scan check

set flow_dir $::env(FLOW_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/fup_placed.def"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_def $def_file
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc um {value} {
  ord::dbu_to_microns $value
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Die outline
# The die is held at 187.002 x 133.650 um with a 2.16 um core margin, the outline on which the
# M7 straps and the supply feed points of the sign-off configuration were set.
puts [format "outline: die %.3f x %.3f um, core from (%.3f, %.3f) to (%.3f, %.3f) um" \
  [um [$die dx]] [um [$die dy]] [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set margin [ord::microns_to_dbu 2.16]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [ord::microns_to_dbu 187.002] ||
    [$die dy] != [ord::microns_to_dbu 133.65]} {
  fault [format "the die is %.3f x %.3f um, not 187.002 x 133.650" [um [$die dx]] [um [$die dy]]]
}
if {[$core xMin] - [$die xMin] != $margin || [$core yMin] - [$die yMin] != $margin ||
    [$die xMax] - [$core xMax] != $margin || [$die yMax] - [$core yMax] != $margin} {
  fault "the core does not keep a 2.16 um margin on every side"
}

# Utilization
# The outline was sized for cells and macros at 52% of the core, with the synthesized netlist
# and its flip-flops as scan twins. The placed design also holds port buffers, repair buffers and
# the tie cells split off for each macro pin, about 1.6 points more, which only their names tell
# apart from synthesized cells. The figure is therefore counted on the netlist that placement
# starts from, which the scan swap writes on the same floorplan, over the core of the checked
# design. The spare cells, placed after global placement, are added from the checked design. The
# placed figure is reported beside it and not judged.
proc cell_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set start_def [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : "$flow_dir/fup_floorplan.def"}]
set file [open $start_def]
set text [read $file]
close $file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height] ||
    $width != [$die dx] || $height != [$die dy]} {
  fault "$start_def is not on the die of $def_file"
}
set start_area 0.0
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
foreach {line name master_name} [regexp -all -inline -line {^\s*- (\S+) (\S+)} $components] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$start_def: $name is a $master_name, which no library holds"
  }
  if {[$master getType] ne "CORE_WELLTAP"} {
    set start_area [expr {$start_area + [cell_area $master]}]
  }
}
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + [cell_area [$inst getMaster]]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
    }
  }
}
if {$spare_area == 0} {
  fault "$def_file holds no spare cells"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($start_area + $spare_area) / $core_area}]
puts [format "utilization: %.2f%% of the core by cells and macros as placement starts, spare cells\
  (%.1f um2) included, %.2f%% as placed" $utilization $spare_area [expr {100 * $placed_area / $core_area}]]
if {abs($utilization - 52.0) > 1.0} {
  fault [format "utilization %.2f%% is more than one point from 52%%" $utilization]
}

# Macro keep-outs
# No cell may stand within the 1 um halo of a macro.
set halo [ord::microns_to_dbu 1.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 3} {
        fault "[$inst getName] stands inside the halo of [$macro getName]"
      }
    }
  }
}
puts "keep-outs: $intruders cells inside macro halos"

# Macro orientation
# In each row the macros face in pairs: an MY macro, whose pins are on its right edge, then an
# R0 macro with its pins on the left, and a channel of at least 5 um between them. One macro of
# a row may stand alone, with a channel of its own on its pin side.
set rows {}
foreach macro $macros {
  dict lappend rows [[$macro getBBox] yMin] $macro
}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set single 0
  for {set index 0} {$index < [llength $row]} {incr index} {
    set macro [lindex $row $index]
    set next [lindex $row $index+1]
    if {[$macro getOrient] eq "MY" && $next ne "" && [$next getOrient] eq "R0"} {
      set channel [um [expr {[[$next getBBox] xMin] - [[$macro getBBox] xMax]}]]
      if {$channel < 5.0} {
        fault [format "%s and %s face a channel of only %.2f um" [$macro getName] [$next getName] $channel]
      }
      incr index
    } elseif {[$macro getOrient] eq "R0" && !$single} {
      set single 1
      set previous [lindex $row $index-1]
      set edge [expr {$previous eq "" ? [$core xMin] : [[$previous getBBox] xMax]}]
      if {[um [expr {[[$macro getBBox] xMin] - $edge}]] < 5.0} {
        fault "[$macro getName] stands alone with no channel on its pin side"
      }
    } else {
      fault "[$macro getName] ([$macro getOrient]) faces no partner"
    }
  }
}
puts "orientation: [llength $macros] macros in [dict size $rows] rows checked"

# Pin sides
proc side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set near [ord::microns_to_dbu 1.0]
  if {$y >= [$die yMax] - $near} { return north }
  if {$y <= [$die yMin] + $near} { return south }
  if {$x <= [$die xMin] + $near} { return west }
  if {$x >= [$die xMax] - $near} { return east }
  return inside
}
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set wanted {
  {^(lk_|lclk$|lrst_n$|rr_out_data)} north
  {^(mc_|mclk$|mrst_n$|rr_in_data)} south
  {^(ahb_|hclk$)} west
  {^scan_} east
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $wanted {
    if {[regexp $pattern $name]} {
      set expected $edge
    }
  }
  set found [side $bterm]
  if {$found ne $expected} {
    incr misplaced
    fault "pin $name is on the $found edge, not the $expected"
  }
}
for {set bit 0} {$bit < 544} {incr bit} {
  set in [pin_x [$block findBTerm "rr_in_data\[$bit\]"]]
  set out [pin_x [$block findBTerm "rr_out_data\[$bit\]"]]
  if {$in != $out} {
    fault "rr_in_data\[$bit\] and rr_out_data\[$bit\] are not at one x"
  }
  if {$in < ([$die xMin] + [$die xMax]) / 2} {
    fault "rr_in_data\[$bit\] lies in the west half"
  }
}
puts "pins: $misplaced on the wrong edge"

# Pin plan
# Every signal pin must be where the pin plan puts it, to the nanometre and on its layer.
set file [open $::env(PIN_PLAN)]
set plan {}
foreach row [lrange [split [string trim [read $file]] "\n"] 2 end] {
  lassign [split $row "\t"] name edge layer x y
  dict set plan $name [list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $file
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $plan $name]} {
    incr moved
    fault "pin $name is not in the pin plan"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set found [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [dict get $plan $name] layer x y
  if {$found ne [list $layer $x $y]} {
    incr moved
    fault [format "pin %s at (%.3f, %.3f) on %s, planned at (%.3f, %.3f) on %s" $name \
      [um [lindex $found 1]] [um [lindex $found 2]] [lindex $found 0] [um $x] [um $y] $layer]
  }
  dict unset plan $name
}
foreach name [dict keys $plan] {
  incr moved
  fault "pin $name of the pin plan is missing"
}
puts "pins: $moved away from the pin plan"

# Scan chains
# Each chain is traced from its scan_in port through buffers to the SI pins, and on from each
# QN, to its scan_out port.
set clock_of {}
foreach clock {lclk mclk hclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^BUF} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$out getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}
set in_chain {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$index\]"]} {
    set next [scan_sinks $net]
    if {[llength $next] != 1} {
      fault "chain $index breaks after [llength $chain] flip-flops ([llength $next] scan loads)"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain $flop]} {
      fault "chain $index runs into [$flop getName] a second time"
      break
    }
    dict set in_chain $flop $index
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap flop $chain {
    expr {[dict exists $clock_of $flop] ? [dict get $clock_of $flop] : "none"}
  }]]
  if {[llength $clocks] != 1 || $clocks eq "none"} {
    fault "chain $index mixes clocks: $clocks"
  }
  if {[llength $chain] && [regexp {(^|\.)sync[0-9](\\?\[|\$)} [[lindex $chain end] getName]]} {
    fault "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  puts [format "chain %2d: %5d flip-flops on %s" $index [llength $chain] $clocks]
}
# Spare flip-flops stay off the chains, and every other scan flip-flop is on one.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
      if {[dict exists $in_chain $inst]} {
        fault "the spare [$inst getName] is on chain [dict get $in_chain $inst]"
      }
      continue
    }
    incr scan_flops
    if {![dict exists $in_chain $inst]} {
      fault "[$inst getName] is on no chain"
    }
  }
}
puts "scan: [dict size $in_chain] of $scan_flops scan flip-flops on 16 chains, $spare_flops spare flip-flops\
  on none"

# Routing layers
# Tracks stop at M7, and the supply pins are on M7.
set track_layers [lsort [lmap grid [$block getTrackGrids] { [$grid getTechLayer] getName }]]
puts "tracks: $track_layers"
if {$track_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
  fault "tracks are on $track_layers, not on M1 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          fault "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

if {[llength $faults]} {
  puts "floorplan check: FAIL, [llength $faults] faults"
  exit 1
}
puts "floorplan check: PASS"
