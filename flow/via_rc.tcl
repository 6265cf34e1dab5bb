# Via resistance for extraction
# Neither the technology LEF nor the extraction rules hold a via resistance, so without this step
# every via is extracted as a short. The kit's RC file gives V1 to V8 in kilohms. V9, which it
# leaves out, takes the value of the cut layer below, as in sign-off's extraction.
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
  set ohms 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    if {[dict exists $via_kilohms [$layer getName]]} {
      set ohms [expr {[dict get $via_kilohms [$layer getName]] * 1000.0}]
    }
    $layer setResistance $ohms
    puts "vias: [$layer getName] [format %.1f $ohms] ohms a cut"
  }
}
