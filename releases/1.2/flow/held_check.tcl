# Check a spliced layout

set_thread_count $::env(THREADS)
set start [clock milliseconds]
proc elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}] }

# Read the kit and the spliced layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set reports $::env(ECO_REPORT_DIR)
file mkdir $reports
puts "check: layout read after [elapsed]"

# Tell whether antennas can be checked at all
set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  incr antenna_layers [$layer hasDefaultAntennaRule]
}
puts "check: $antenna_layers layers have antenna rules"

# Check that every changed net with two pins or more is wired
set list [open $::env(ECO_NETS)]
set unrouted {}
set count 0
foreach line [split [read $list] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "#*" $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "check: changed net $name is not in $::env(ECO_SPLICED_DEF)"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
  incr count
}
close $list
puts "check: [llength $unrouted] of $count changed nets without wiring"

# Check opens, antennas and the rules on the whole layout
set faults [check_wiring -verbose]
set antennas [check_antennas -report_file $reports/check_antenna.rpt]
file delete $reports/check_drc.rpt
detailed_route -check_only -output_drc $reports/check_drc.rpt -verbose 0
set report [open $reports/check_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "check: $faults wiring faults, $violations rule violations after [elapsed]"
if {$antenna_layers} {
  puts "check: $antennas antenna violations"
} else {
  puts "check: antennas unchecked, since the kit has no antenna rules"
}
if {[llength $unrouted] || $faults || $antennas || $violations} {
  error "check: the spliced layout is not clean (unrouted: [lrange $unrouted 0 9])"
}

# Write the netlist of the checked layout
if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog $::env(ECO_NETLIST)
}
if {[info exists ::env(ECO_DB)]} {
  write_db $::env(ECO_DB)
}
