# Liberty view in a harness of one cell

source [file join [file dirname [info script]] common.tcl]

set lib_file [input_file HANDOFF_LIB]
set lib_name [input HANDOFF_LIB_NAME]
set mode [input HANDOFF_MODE]
set periods [input HANDOFF_PERIODS]
set_thread_count [input THREADS]

# Link the harness
# The timer links an instance only through a LEF master, so the harness has an abstract of its
# own with the view's pins. A fault of the package's LEF then shows in the pin comparison alone.
read_lef [input_file TECH_LEF]
read_lef [input_file HANDOFF_HARNESS_LEF]
puts "handoff_harness: reading $lib_file"
read_liberty $lib_file
read_verilog [input_file HANDOFF_HARNESS]
link_design fup_harness
set block_cell [get_lib_cells -quiet $lib_name/fup]
if {![llength $block_cell]} {
  error "$lib_file has no cell $lib_name/fup"
}
set instance [get_cells u_fup]
if {[get_full_name [get_property $instance liberty_cell]] ne "$lib_name/fup"} {
  error "u_fup is not linked to $lib_name/fup"
}

# Set the clocks and mode
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Budget each port on the clock of its arcs, a tenth of the period
set file [open [input_file HANDOFF_BUDGETS]]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line clock direction port
  set budget [expr {0.1 * [dict get $periods $clock]}]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $budget -add_delay [get_ports $port]
    set_input_delay -clock $clock -min 0 -add_delay [get_ports $port]
  } else {
    set_output_delay -clock $clock -max $budget -add_delay [get_ports $port]
    set_output_delay -clock $clock -min 0 -add_delay [get_ports $port]
  }
}
close $file

# Slack at every endpoint
proc endpoint_slacks {min_max} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $slacks
}

# Slacks at the output ports
proc outputs_only {slacks} {
  dict filter $slacks script {endpoint slack} { expr {![string match u_fup/* $endpoint]} }
}

# Compare a derate with none at all
proc report_derate {name} {
  set setup [endpoint_slacks max]
  set hold [endpoint_slacks min]
  set change 0.0
  foreach {slacks base} [list $setup $::base_setup $hold $::base_hold] {
    if {[dict size $slacks] != [dict size $base]} {
      error "derate $name times [dict size $slacks] endpoints, without derates [dict size $base]"
    }
    dict for {endpoint slack} $base {
      set change [expr {max($change, abs([dict get $slacks $endpoint] - $slack))}]
    }
  }
  set worst {}
  foreach slacks [list $setup $hold [outputs_only $setup] [outputs_only $hold]] {
    lappend worst [tcl::mathfunc::min {*}[dict values $slacks]]
  }
  puts [format "handoff_harness: derate %s: worst setup %.2f ps, worst hold %.2f ps, at outputs %.2f ps and %.2f ps,\
    largest change %.2f ps" $name {*}$worst $change]
}

# Time the harness without derates
set base_setup [endpoint_slacks max]
set base_hold [endpoint_slacks min]
if {![dict size $base_setup] || ![dict size $base_hold]} {
  error "no path of the harness is timed"
}

# Count the block's checks and launches
# Every path of the harness runs through u_fup. A path that ends at one of its pins ends in the
# view's setup check, and a path to an output port starts at one of its clock-to-output arcs.
set checked {}
set launched {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[string match u_fup/* $endpoint]} {
    dict lappend checked [get_name [get_property $path_end endpoint_clock]] $endpoint
  } else {
    dict lappend launched [get_name [get_property $path_end startpoint_clock]] $endpoint
  }
}
foreach {clock period} $periods {
  set pins [expr {[dict exists $checked $clock] ? [llength [dict get $checked $clock]] : 0}]
  set outputs [expr {[dict exists $launched $clock] ? [llength [dict get $launched $clock]] : 0}]
  puts "handoff_harness: $clock: $pins pins checked, $outputs outputs launched"
}
report_derate none

# Derate every cell as a chip would
# The timer rejects -early and -late in one command (STA-0110), so each is set on its own.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_derate chip

# Switch the chip derate off on the block's lib cell
set_timing_derate -cell_delay -early 1.0 $block_cell
set_timing_derate -cell_delay -late 1.0 $block_cell
report_derate lib_cell

# Switch it off on the instance instead
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 1.0 $instance
set_timing_derate -cell_delay -late 1.0 $instance
report_derate instance
puts "handoff_harness: done"
