# Hand-off views

set package $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)

# Read the kit at one corner
# Each corner is read in a session of its own. With several corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the top level.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
source flow/handoff_libs.tcl
read_handoff_libs
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1

# Write the abstract and both netlists
# Taps, fill and decaps carry no logic and have no Liberty, so the timing netlist leaves them
# out. The netlist for LVS keeps them, with the supply connections.
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $package/fup.lef

  # Move the supply pins after the signal pins
  # The abstract lists pins in the database's terminal order. A database read back from DEF, as
  # that of a metal-only change is, holds VDD and VSS first, where release 1.0's abstract, which
  # chip integration places, has them last. Whole PIN groups are moved and every line is kept.
  set file [open $package/fup.lef]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set signals {}
  set supplies {}
  set tail {}
  set pin ""
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
      set group {}
    }
    if {$pin eq ""} {
      lappend tail $line
      continue
    }
    lappend group $line
    if {[string trim $line] eq "END $pin"} {
      if {[lsearch -regexp $group {^\s*USE\s+(POWER|GROUND)\s*;}] >= 0} {
        lappend supplies {*}$group
      } else {
        lappend signals {*}$tail {*}$group
        set tail {}
      }
      set pin ""
    }
  }
  set ordered [concat $signals $supplies $tail]
  if {$pin ne "" || [llength $ordered] != [llength $lines]} {
    error "the PIN groups of $package/fup.lef can't be reordered"
  }
  if {$ordered ne $lines} {
    set file [open $package/fup.lef w]
    puts $file [join $ordered "\n"]
    close $file
    puts "handoff: supply pins of fup.lef moved after the signal pins"
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $package/fup.v
  write_verilog -include_pwr_gnd $package/fup_lvs.v
  exit
}

# Read the parasitics
set spef $package/fup_$corner.spef
read_spef $spef

# Read the constraints without port drivers
# A driving cell on the clock ports would be counted into every arc of the timing model, so
# set_driving_cell is read as a no-op for the Liberty view. The derates stay in, so the view
# carries the block's 5% OCV and 10% on the register files.
proc set_driving_cell {args} {}
set mode $::env(HANDOFF_MODE)
read_sdc constraints/fup_$mode.sdc

# Write the timing model
write_timing_model -library_name fup_${mode}_$corner -cell_name fup $package/fup_${mode}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
