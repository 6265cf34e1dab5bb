# Via resistance for extraction
# Neither the technology LEF nor the extraction rules hold a via resistance, so without this step
# every via is extracted as a short. The kit's RC file gives V1 to V8 in kilohms. V0, inside the
# cells, keeps none, and V9, which the file leaves out, takes V8's value, as in sign-off's
# extraction. Any other cut layer that the file leaves out stops the step.
proc set_via_resistance {rc_file} {
  set file [open $rc_file]
  set text [read $file]
  close $file
  set via_kilohms {}
  foreach {line layer kilohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    dict set via_kilohms $layer $kilohms
  }
  if {![dict size $via_kilohms]} {
    error "$rc_file gives no via resistance"
  }
  set cuts [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set layer
  }]
  set ohms 0.0
  foreach layer $cuts {
    set name [$layer getName]
    if {[dict exists $via_kilohms $name]} {
      set ohms [expr {[dict get $via_kilohms $name] * 1000.0}]
    } elseif {$name ne "V0" && $layer ne [lindex $cuts end]} {
      error "$rc_file gives no resistance for $name"
    }
    $layer setResistance $ohms
    puts "vias: $name [format %.1f $ohms] ohms a cut"
  }
}
