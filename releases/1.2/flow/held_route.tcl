# Route changed nets around held wiring

set_thread_count $::env(THREADS)
set start [clock milliseconds]
proc elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }

# Read the kit and the edited layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "held: layout read after [elapsed]"

# Tell whether antennas can be checked at all
set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  incr antenna_layers [$layer hasDefaultAntennaRule]
}
puts "held: $antenna_layers layers have antenna rules"

# Read the changed nets
set list [open $::env(ECO_NETS)]
set changed {}
foreach line [split [read $list] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held: changed net $name is not in $::env(ECO_DEF)"
  }
  if {[$net isSpecial]} {
    error "held: changed net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "held: changed net $name still has wiring"
  }
  dict set changed $name $net
}
close $list
if {![dict size $changed]} {
  error "held: $::env(ECO_NETS) names no net"
}
puts "held: [dict size $changed] changed nets"

# Turn every other net's wiring into special wiring
# The router may move regular wires that are in its way. Special wires it leaves alone and
# treats as fixed shapes of their net, so every net outside the list becomes special. A note
# of each shape is kept to prove afterwards that none of them moved.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
set notes {}
set bare {}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare [$net getName]
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        lappend notes "[$net getName] [$via getName] $x $y"
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        lappend notes "[$net getName] [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "held: [llength $held] nets made special with [llength $notes] shapes after [elapsed]"
if {[llength $bare]} {
  error "held: [llength $bare] unlisted nets have pins but no wiring, such as [lrange $bare 0 4]"
}

# List the shapes of the held nets
proc held_shapes {nets} {
  set notes {}
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          lappend notes "[$net getName] [$via getName] $x $y"
        } else {
          lappend notes "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return $notes
}
if {[lsort $notes] ne [lsort [held_shapes $held]]} {
  error "held: the special wiring does not match the wiring it was made from"
}

# Limit the layers
# Clock nets reach register pins, so they take the signal range, and both get the same one.
# Pins stay reachable on M1 below a range that starts on M2.
set layers [split $::env(ECO_LAYERS) -]
if {[llength $layers] != 2} {
  error "held: ECO_LAYERS must be a range such as M2-M4, not '$::env(ECO_LAYERS)'"
}
lassign $layers bottom top
set_routing_layers -signal $bottom-$top -clock $bottom-$top
puts "held: routing on $bottom to $top"

# Route the changed nets
# The router's result depends on its thread count, so it gets the flow's fixed one.
set reports $::env(ECO_REPORT_DIR)
file mkdir $reports
file delete $reports/held_drc.rpt
global_route -congestion_report_file $reports/held_congestion.rpt -verbose
puts "held: global route done after [elapsed]"
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/held_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -droute_end_iter 64 -no_timing -verbose 1
set_thread_count $::env(THREADS)
puts "held: detailed route done after [elapsed]"

# Check the held wiring
if {[lsort $notes] ne [lsort [held_shapes $held]]} {
  error "held: the router changed the wiring of held nets"
}
puts "held: [llength $notes] held shapes unchanged"

# Count markers, nets left unrouted, wiring faults and antennas
set report [open $reports/held_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set unrouted {}
foreach net [dict values $changed] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set faults [check_wiring -verbose]
set antennas 0
foreach name [dict keys $changed] {
  incr antennas [check_antennas -net $name]
}
puts "held: $violations violations, [llength $unrouted] nets without wiring, $faults wiring faults"
if {$antenna_layers} {
  puts "held: $antennas antenna violations"
} else {
  puts "held: antennas unchecked, since the kit has no antenna rules"
}

write_def $::env(ECO_ROUTED_DEF)
puts "held: wrote $::env(ECO_ROUTED_DEF) after [elapsed]"
if {$violations || [llength $unrouted] || $faults || $antennas} {
  error "held: the changed nets did not route clean (unrouted: [lrange $unrouted 0 9])"
}
