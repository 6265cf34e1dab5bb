# Timing grade

# Check a grade table and return its values with the bounds derived from them
proc grade_table_read {path} {
  set columns {
    grade lclk_period mclk_period hclk_period shift_period
    lclk_setup_uncertainty mclk_setup_uncertainty hclk_setup_uncertainty hold_uncertainty
    lk_input lk_output mc_input mc_output rr_input rr_output ahb_input ahb_output
    scan_input scan_output shift_input shift_output
  }

  # Read the header and the data rows
  if {[catch {open $path r} channel]} {
    error "grade: can't read the table: $channel"
  }
  set rows {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [regexp -all -inline {\S+} $line]
  }
  close $channel
  set header [lindex $rows 0]
  set data [lrange $rows 1 end]
  if {[llength $data] != 1} {
    error "grade: $path has [llength $data] data rows, not exactly one"
  }
  set row [lindex $data 0]

  # Check the columns
  foreach name $columns {
    if {$name ni $header} {
      error "grade: $path lacks the column $name"
    }
  }
  foreach name $header {
    if {$name ni $columns} {
      error "grade: $path has an unknown column $name"
    }
  }
  if {[llength $header] != [llength $columns]} {
    error "grade: $path names a column twice"
  }
  if {[llength $row] != [llength $header]} {
    error "grade: the row of $path has [llength $row] values for [llength $header] columns"
  }

  # Check the values
  foreach name $columns {
    dict set values $name [lindex $row [lsearch -exact $header $name]]
  }
  if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} [dict get $values grade]]} {
    error "grade: the grade name [dict get $values grade] in $path is not a plain word"
  }
  foreach name [lrange $columns 1 end] {
    set value [dict get $values $name]
    if {![regexp {^(0|[1-9][0-9]*)(\.[0-9]+)?$} $value] || $value == 0} {
      error "grade: $name $value in $path is not a positive number of ps"
    }
  }

  # Check each time against the periods that it must fit in
  # Scan ports carry data only while shifting, so their functional budget is held to the shift
  # period. Uncertainty applies in both modes.
  foreach {name clock} {
    lk_input lclk lk_output lclk
    mc_input mclk mc_output mclk
    rr_input mclk rr_output mclk
    ahb_input hclk ahb_output hclk
    scan_input shift scan_output shift
    shift_input shift shift_output shift
    lclk_setup_uncertainty lclk lclk_setup_uncertainty shift
    mclk_setup_uncertainty mclk mclk_setup_uncertainty shift
    hclk_setup_uncertainty hclk hclk_setup_uncertainty shift
    hold_uncertainty lclk hold_uncertainty mclk hold_uncertainty hclk hold_uncertainty shift
  } {
    set value [dict get $values $name]
    set period [dict get $values ${clock}_period]
    if {$value >= $period} {
      error "grade: $name $value in $path is not below the $clock period $period"
    }
  }

  # Derive the crossing bounds
  # Every crossing and both reset pins are held to one lclk period. A Gray pointer is held to half
  # the shorter period of the two clocks that it crosses between.
  set lclk_period [dict get $values lclk_period]
  dict set values crossing_bound $lclk_period
  dict set values reset_bound $lclk_period
  foreach {pointer launch capture} {
    cmd_wr_gray lclk mclk
    cmd_rd_gray mclk lclk
    drain_wr_gray mclk lclk
    drain_rd_gray lclk mclk
  } {
    set shorter [expr {min([dict get $values ${launch}_period], [dict get $values ${capture}_period])}]
    dict set values ${pointer}_bound [expr {$shorter / 2.0}]
  }
  return $values
}

# Read the table that FUP_GRADE_TABLE names, or the project's own
set grade_table constraints/grade.tsv
if {[info exists ::env(FUP_GRADE_TABLE)] && $::env(FUP_GRADE_TABLE) ne ""} {
  set grade_table $::env(FUP_GRADE_TABLE)
}
set grade_script [expr {[info exists ::argv0] && [file tail $::argv0] eq "grade.tcl"
  && [file tail [info script]] eq "grade.tcl"}]
if {[catch {grade_table_read $grade_table} grade_values]} {
  if {$grade_script} {
    puts stderr $grade_values
    exit 1
  }
  error $grade_values
} else {
  array unset grade
  array set grade $grade_values
}

# Print the values when run by tclsh
if {$grade_script} {
  dict for {name value} $grade_values {
    puts "$name $value"
  }
}
