# Metal-only change of release 1.2: spare connections
# Reads the routed database of release 1.1 and moves the pins that the connection table lists.
# Writes the edited layout with the wires of every changed net removed, and the list of those nets.

set flow_dir $::env(FLOW_DIR)
set out_dir $::env(RMW_DIR)
set table $::env(RMW_CONNECTIONS)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_db $flow_dir/eco.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Read the connection table
set rows {}
set file [open $table]
gets $file header
if {$header ne "instance\tpin\tnet\trole"} {
  error "rmw_edit: $table has the header '$header'"
}
while {[gets $file line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "rmw_edit: unparsed line '$line' in $table"
  }
  lappend rows $fields
}
close $file
puts "rmw_edit: [llength $rows] connections in $table"

# Check each row before changing anything
# Only a spare may get a new output net. A cell that is not a spare may only have an input moved.
set changed {}
foreach row $rows {
  lassign $row inst_name pin net_name role
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "rmw_edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rmw_edit: $inst_name has no pin $pin"
  }
  set spare [string match spare_* $inst_name]
  if {[$iterm isOutputSignal] && !$spare} {
    error "rmw_edit: $inst_name/$pin drives logic of release 1.1 and can't be moved"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$spare && ![$iterm isOutputSignal] && ![string match spare_* [$old getName]]} {
      error "rmw_edit: $inst_name/$pin is on [$old getName], not on its tie net"
    }
    if {$spare && [$iterm isOutputSignal]} {
      error "rmw_edit: the spare output $inst_name/$pin already drives [$old getName]"
    }
    dict set changed [$old getName] 1
  }
  dict set changed $net_name 1
}

# Move the pins
# Spares and their tie nets are kept from repairs in release 1.1, which also bars these edits.
foreach row $rows {
  lassign $row inst_name pin net_name role
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "rmw_edit: $inst_name/$pin -> $net_name ($role)"
}

# Remove the wires of every changed net
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Keep the spares and their tie nets from later repairs again
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  error "rmw_edit: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
set file [open $out_dir/changed_nets.txt w]
puts $file [join $names "\n"]
close $file
puts "rmw_edit: [llength $names] nets changed, their wires removed"
write_def $out_dir/rmw_edited.def
write_verilog $out_dir/rmw_edited.v
write_db $out_dir/rmw_edited.odb
