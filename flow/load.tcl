# Views, checkpoint and constraints for a stage

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
# Stages after placement set flow_corners to {slow fast} before this file, so that repairs see
# both corners at once. The register files have a typical view only, which serves both.
if {[info exists flow_corners]} {
  define_corners {*}$flow_corners
  foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
}

# Keep the fractional drive strengths (xp, x1p) out of repairs, as in synthesis, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Refuse constraint queries that find nothing
# A name that matches nothing only warns in the timer, and the constraint behind it then quietly
# does nothing. The queries are wrapped while the constraints are read, so the stage stops instead.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_any_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_any_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_any_$query ::$query
  }
  if {$failed} {
    error "reading $file: $message"
  }
}

# Stop on unconstrained endpoints
# check_setup also lists the ends of paths from asynchronous inputs, which only a maximum delay
# bounds, and scan inputs that are not stitched yet. The first have a finite slack and the second
# no net, and both pass here.
proc check_constrained {} {
  sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set loose {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] && ![get_property $pin is_port] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    if {![llength $pin] || [get_property $pin slack_max] > 1e29} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints, such as [lrange $loose 0 4]"
  }
  puts "constraints: every endpoint is timed"
}

# Stop on supply pins left open
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
  puts "supplies: every supply pin is connected"
}

# Keep the spare cells out of repairs
# With flops at 0 the spare flip-flops stay free, as the tree builder needs them.
proc protect_spares {flops} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]
        && ($flops || ![string match SDFH* [[$inst getMaster] getName]])} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count cells kept out of repairs"
}

# Load the previous stage
proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  read_constraints $::env(FLOW_SDC)
  source $::env(RC_FILE)
  set_routing_layers -signal M2-M7 -clock M4-M7
}
