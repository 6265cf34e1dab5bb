# Stage report

# Sum failing ends by clock
# Setup is read at the slow corner and hold at each corner. Worst slack is taken over all ends,
# and the total over failing ends only.
proc report_slack {} {
  foreach {check corner} {max slow min slow min fast} {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    foreach clock {lclk mclk hclk} {
      set worst 1e9
      set total 0.0
      set failing 0
      set paths [find_timing_paths -path_delay $check -corner $corner -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      foreach path $paths {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      foreach path [find_timing_paths -path_delay $check -corner $corner -to [get_clocks $clock]] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      puts [format "slack: %-5s %-4s %-4s worst %7.1f ps, total %8.1f ps over %d ends" \
        $label $corner $clock $worst $total $failing]
    }
  }
}

# Count cells, area and utilization
# Hold buffers are the cells that hold repair named, counted against the standard-cell area.
proc report_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  set hold 0
  set hold_area 0.0
  set clock 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "area: core %.1f um2, cells %.1f, macros %.1f, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "cells: %d, of them %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  puts [format "hold buffers: %d, %.1f um2, %.1f%% of cell area" $hold $hold_area \
    [expr {100 * $hold_area / $cell_area}]]
}
