# Hold on clock leaves

set corner $::env(LEAF_HOLD_CORNER)
set mode $::env(LEAF_HOLD_MODE)
set margin $::env(LEAF_HOLD_MARGIN)
set_thread_count $::env(THREADS)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "leaf_hold: FAIL $text"
}

# Read the kit at one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $::env(SS_LIB_FILES)] $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Read the routed layout, its extraction and one mode's constraints
foreach name {LEAF_HOLD_DB LEAF_HOLD_SPEF LEAF_HOLD_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "leaf_hold: FAIL $name can't be read"
    exit 1
  }
}
puts "leaf_hold: $corner $mode, $::env(LEAF_HOLD_DB) with $::env(LEAF_HOLD_SPEF) and $::env(LEAF_HOLD_SDC)"
read_db $::env(LEAF_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(LEAF_HOLD_SDC)
read_spef $::env(LEAF_HOLD_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the worst hold slack over the data inputs of some cells
# Inputs that no check times carry an infinite slack and are passed over.
proc worst_hold {cells} {
  set worst ""
  set worst_pin ""
  foreach cell $cells {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  list $worst $worst_pin
}

# Judge every register on each leaf
foreach name $::env(LEAF_HOLD_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fault "$corner $mode: net $name is not in the layout"
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $cell ni $::env(LEAF_HOLD_FLOPS)} {
      lappend cells $cell
    }
  }
  lassign [worst_hold $cells] worst pin
  if {$worst eq ""} {
    fault "$corner $mode: no hold check on the [llength $cells] cells of $name"
    continue
  }
  puts [format "leaf_hold: %s %-5s %-22s %3d cells besides new flip-flops, worst hold %6.1f ps at %s" \
    $corner $mode $name [llength $cells] $worst $pin]
  if {$worst < $margin} {
    fault [format "%s %s: hold on %s is %.1f ps, below %s ps" $corner $mode $name $worst $margin]
  }
}

# Judge the paths into and out of each new flip-flop
# A first synchronizer stage has no timed path in, since its data comes from another clock.
foreach flop $::env(LEAF_HOLD_FLOPS) {
  if {![llength [get_cells -quiet $flop]]} {
    fault "$corner $mode: $flop is not in the layout"
    continue
  }
  lassign [worst_hold [list $flop]] into pin
  set paths [find_timing_paths -path_delay min -from [get_pins $flop/CLK] -group_path_count 1]
  set out [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {$out eq "" || ![string is double -strict $out] || abs($out) > 1e20} {
    fault "$corner $mode: $flop launches no timed hold path"
    continue
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set text [expr {$into eq "" ? "into   none timed" : [format "into %6.1f ps at %s" $into $pin]}]
  puts [format "leaf_hold: %s %-5s %-22s %s, out %6.1f ps to %s" $corner $mode $flop $text $out $endpoint]
  set worst [expr {$into eq "" ? $out : min($into, $out)}]
  if {$worst < $margin} {
    fault [format "%s %s: hold at %s is %.1f ps, below %s ps" $corner $mode $flop $worst $margin]
  }
}

if {[llength $faults]} {
  puts "leaf_hold: $corner $mode FAIL"
  exit 1
}
puts "leaf_hold: $corner $mode PASS"
