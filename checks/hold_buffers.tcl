# Hold buffer area

source [file join [file dirname [info script]] common.tcl]

set def_file [input_file HOLD_BUFFERS_DEF]
set pattern [input HOLD_BUFFERS_PATTERN]
set limit_pct [input HOLD_BUFFERS_LIMIT]
puts "hold_buffers: reading $def_file, hold buffers named $pattern"
set block [read_layout $def_file]

# Sum the standard cells and the hold buffers
# Hold repair names each buffer it adds after the pattern. A match that is not a buffer or delay
# cell means the pattern is wrong, and fails rather than counting logic as buffers.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
      lappend strangers "[$inst getName] ([$master getName])"
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} {
  error "$def_file holds no standard cells"
}

# Sort the hold buffers by the endpoint they delay
# Each buffer is followed forward through logic to the pins that end its paths: a macro input,
# a scan input (a chain step), a register's data input or an output port. A buffer whose paths
# start at an input port, or end at an output port, delays a port register. A buffer that reaches
# several kinds is counted once, in the first class of the list.
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}
proc ends_of {net depth} {
  if {[dict exists $::ends_memo [$net getName]]} {
    return [dict get $::ends_memo [$net getName]]
  }
  set ends {}
  if {[llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
    dict set ends port 1
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      if {[[$inst getMaster] isBlock]} {
        dict set ends macro 1
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        dict set ends chain 1
      } else {
        dict set ends register 1
      }
    } elseif {$depth < 12} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set ends [dict merge $ends [ends_of [$output getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  dict set ::ends_memo [$net getName] $ends
  return $ends
}
proc starts_at_port {net depth} {
  if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || $depth >= 12} {
    return 0
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [starts_at_port [$input getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set ends_memo {}
set classes {macro_inputs chain_steps port_registers others}
foreach class $classes {
  dict set class_count $class 0
  dict set class_area $class 0.0
}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "cell" || ![string match $pattern [$inst getName]]} {
    continue
  }
  set ends {}
  set from_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set ends [ends_of [$iterm getNet] 0]
    } elseif {[$iterm isInputSignal]} {
      set from_port [starts_at_port [$iterm getNet] 0]
    }
  }
  if {[dict exists $ends macro]} {
    set class macro_inputs
  } elseif {[dict exists $ends chain]} {
    set class chain_steps
  } elseif {$from_port || [dict exists $ends port]} {
    set class port_registers
  } else {
    set class others
  }
  dict incr class_count $class
  dict set class_area $class [expr {[dict get $class_area $class] + [area_um2 [$inst getMaster]]}]
}
foreach class $classes {
  puts [format "hold_buffers: %-14s %5d buffers, %7.1f um2" $class [dict get $class_count $class] \
    [dict get $class_area $class]]
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d buffers, %.1f um2 of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
puts [format "FIGURE hold_buffer_pct %.2f" $share]

set faults {}
if {[llength $strangers]} {
  lappend faults "[llength $strangers] cells named $pattern are not buffers, such as [lrange $strangers 0 2]"
}
if {$share >= $limit_pct} {
  lappend faults [format "%.2f%% of the standard-cell area is not under %.1f%%" $share $limit_pct]
} else {
  puts [format "hold_buffers: %.2f%% is under %.1f%%" $share $limit_pct]
}
verdict hold_buffers $faults
