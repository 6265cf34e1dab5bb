# Pins

source flow/load.tcl
load_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Set the pin tracks
# North and south pins stand on M5 tracks and west and east pins on M4 tracks, both at a
# 48 nm pitch from a 12 nm offset. Positions are kept as track numbers until the pins are placed.
set pitch 0.048
set offset 0.012
set corner_gap 6.0
proc track_of {position} {
  expr {int(round(($position - $::offset) / $::pitch))}
}
proc position_of {track} {
  expr {$::offset + $track * $::pitch}
}

# List the bits of a bus port, from bit 0 up
proc bus {name} {
  lsort -dictionary [lmap port [get_ports "$name\[*\]"] { get_full_name $port }]
}

# Give a row of ports their tracks
# The plan holds one entry of port, edge and track for each port.
set plan {}
proc plan_row {ports edge first step} {
  set track $first
  foreach port $ports {
    lappend ::plan [list $port $edge $track]
    incr track $step
  }
}

# Place the read-return bus in the east part
# Bit i of rr_in_data (south) and of rr_out_data (north) share one track, so the 544 wires
# between the two stages run straight north. The bus keeps clear of the east corners.
set rr_in [bus rr_in_data]
set rr_out [bus rr_out_data]
set rr_last_track [expr {int(($die_width - $corner_gap - $offset) / $pitch)}]
set rr_first_track [expr {$rr_last_track - 2 * ([llength $rr_in] - 1)}]
plan_row $rr_in south $rr_first_track 2
plan_row $rr_out north $rr_first_track 2
puts [format "pins: rr_ bus from x = %.3f to %.3f um" [position_of $rr_first_track] \
  [position_of $rr_last_track]]

# Find the data edge of each macro
# Flit-store bank k stores bits 64k to 64k+63 of lk_flit_data, staging line m holds bits 64m to
# 64m+63 of mc_wdata, and the enable macro holds mc_wmask. All their data pins are on one edge,
# the channel side.
proc data_edge {inst pin} {
  set box [[$inst findITerm "$pin\[0\]"] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set flit_edge {}
set stage_edge {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_flit_store\.g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
    dict set flit_edge $bank [data_edge $inst wdata_in]
  } elseif {[regexp {^u_stage_write\.line\\?\[(\d+)\\?\]\.} $name -> line]} {
    dict set stage_edge $line [data_edge $inst rdata_out]
  } elseif {[string match u_stage_write.u_enables.* $name]} {
    dict set stage_edge enables [data_edge $inst rdata_out]
  }
}
if {[dict size $flit_edge] != 8 || [dict size $stage_edge] != 9} {
  error "expected 8 flit-store and 9 staging macros, found [dict size $flit_edge] and [dict size $stage_edge]"
}

# Lay out the data lanes of one edge
# Each lane of 64 pins, one every two tracks, is centred on the data edge of its macro, so
# that its port registers sit right above the macro pins. Lanes that would reach into the rr_
# band, or within 2 um of it, are pushed west, and pushed lanes stay 192 nm apart. Returns the
# first track of each lane.
proc lay_lanes {lanes} {
  set starts [lmap lane $lanes {
    lassign $lane ports anchor
    expr {[track_of $anchor] - ([llength $ports] - 1)}
  }]
  set limit [expr {$::rr_first_track - int(ceil(2.0 / $::pitch))}]
  for {set index [expr {[llength $lanes] - 1}]} {$index >= 0} {incr index -1} {
    set count [llength [lindex $lanes $index 0]]
    set start [expr {min([lindex $starts $index], $limit - 2 * ($count - 1))}]
    lset starts $index $start
    set limit [expr {$start - 4}]
  }
  if {[lindex $starts 0] < [track_of $::corner_gap]} {
    error "the lanes do not fit west of the rr_ band"
  }
  return $starts
}

# Place a group in the gap between two lanes
# The group is centred in the gap, one pin every two tracks. Between lanes 3 and 4 the gap lies
# over the backs of macros 3 and 4, near the middle of the die.
proc plan_between {ports edge west_end east_start} {
  set first [expr {($west_end + $east_start) / 2 - ([llength $ports] - 1)}]
  set last [expr {$first + 2 * ([llength $ports] - 1)}]
  if {$first < $west_end + 4 || $last > $east_start - 4} {
    error "[llength $ports] $edge pins do not fit between tracks $west_end and $east_start"
  }
  plan_row $ports $edge $first 2
}

# Report a lane
proc report_lane {label ports first anchor} {
  puts [format "pins: %-18s x = %7.3f to %7.3f um, macro data edge at %7.3f um" $label \
    [position_of $first] [position_of [expr {$first + 2 * ([llength $ports] - 1)}]] $anchor]
}

# Place the link-layer lanes on the north edge
set flit_data [bus lk_flit_data]
set lanes {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend lanes [list [lrange $flit_data [expr {64 * $bank}] [expr {64 * $bank + 63}]] \
    [dict get $flit_edge $bank]]
}
set starts [lay_lanes $lanes]
foreach lane $lanes start $starts bank {0 1 2 3 4 5 6 7} {
  lassign $lane ports anchor
  plan_row $ports north $start 2
  report_lane "lk_flit_data lane $bank" $ports $start $anchor
}

# Place the link-layer controls and lclk between lanes 3 and 4
# The lclk and lrst_n trees start here, near the middle of the north edge.
set controls [lmap name {lclk lrst_n lk_flit_valid lk_flit_ready lk_flit_last lk_credit_return} {
  get_full_name [get_ports $name]
}]
plan_between $controls north [expr {[lindex $starts 3] + 2 * 63}] [lindex $starts 4]

# Place the memory-controller lanes on the south edge
# The byte mask follows the eight data lanes as a ninth lane, beside the enable macro.
set wdata [bus mc_wdata]
set lanes {}
for {set line 0} {$line < 8} {incr line} {
  lappend lanes [list [lrange $wdata [expr {64 * $line}] [expr {64 * $line + 63}]] \
    [dict get $stage_edge $line]]
}
lappend lanes [list [bus mc_wmask] [dict get $stage_edge enables]]
set starts [lay_lanes $lanes]
foreach lane $lanes start $starts label {0 1 2 3 4 5 6 7 mask} {
  lassign $lane ports anchor
  plan_row $ports south $start 2
  report_lane [expr {$label eq "mask" ? "mc_wmask" : "mc_wdata lane $label"}] $ports $start $anchor
}

# Place the command port and mclk between lanes 3 and 4
# The burst builder's command registers and the load enables that mc_cmd_ready drives lie
# between the lanes, and the mclk tree starts here too.
set command [concat [lmap name {mclk mrst_n mc_cmd_valid mc_cmd_ready} { get_full_name [get_ports $name] }] \
  [bus mc_cmd_kind] [bus mc_cmd_addr] [bus mc_cmd_tag]]
plan_between $command south [expr {[lindex $starts 3] + 2 * 63}] [lindex $starts 4]

# Place the AHB port on the west edge
# Bus order from south to north, one pin every four tracks, centred on the edge.
set ahb [concat [lmap name {hclk ahb_hresetn ahb_hsel} { get_full_name [get_ports $name] }] \
  [bus ahb_haddr] [bus ahb_htrans] [get_full_name [get_ports ahb_hwrite]] [bus ahb_hsize] \
  [bus ahb_hwdata] [lmap name {ahb_hready ahb_hreadyout ahb_hresp} { get_full_name [get_ports $name] }] \
  [bus ahb_hrdata]]
plan_row $ahb west [expr {[track_of [expr {$die_height / 2}]] - 2 * ([llength $ahb] - 1)}] 4

# Place the scan ports on the east edge
# Chains in order from south to north, each scan_in beside its scan_out, one pin every four
# tracks and centred on the edge. scan_en goes in the middle, since its buffer tree reaches
# every scan flip-flop and the flow times it within one clock period.
set scan {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend scan [get_full_name [get_ports scan_en]]
  }
  lappend scan [get_full_name [get_ports "scan_in\[$chain\]"]] [get_full_name [get_ports "scan_out\[$chain\]"]]
}
plan_row $scan east [expr {[track_of [expr {$die_height / 2}]] - 2 * ([llength $scan] - 1)}] 4

# Check that every signal port has one place
set planned {}
foreach entry $plan {
  set name [lindex $entry 0]
  if {[dict exists $planned $name]} {
    error "$name is planned twice"
  }
  dict set planned $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
    error "[$bterm getName] has no place in the pin plan"
  }
}

# Place the pins
set layer_of {north M5 south M5 west M4 east M4}
foreach entry $plan {
  lassign $entry name edge track
  set along [position_of $track]
  switch $edge {
    north { set location [list $along $die_height] }
    south { set location [list $along 0] }
    west { set location [list 0 $along] }
    east { set location [list $die_width $along] }
  }
  place_pin -pin_name $name -layer [dict get $layer_of $edge] -location $location -force_to_die_boundary
}
puts "pins: [llength $plan] placed"

# Read back the pin centres
set rows {}
foreach entry $plan {
  lassign $entry name edge track
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs(($edge in {north south} ? $x : $y) - [position_of $track]) > 0.0005} {
    error "$name did not land on its track"
  }
  lappend rows [format "%s\t%s\t%s\t%.3f\t%.3f" $name $edge [[$box getTechLayer] getName] $x $y]
}

# Write the plan, or hold the pins to it
# PIN_PLAN_WRITE writes the table that the flow and the floorplan check hold the pins to.
set header "pin\tedge\tlayer\tx_um\ty_um"
if {[info exists ::env(PIN_PLAN_WRITE)]} {
  set file [open $::env(PIN_PLAN) w]
  puts $file "# Pin plan of the block, written by flow/pins.tcl (make pin-plan)"
  puts $file $header
  puts $file [join $rows "\n"]
  close $file
  puts "pins: plan of [llength $rows] pins written to $::env(PIN_PLAN)"
  exit 0
}
set file [open $::env(PIN_PLAN)]
set table {}
foreach row [lrange [split [string trim [read $file]] "\n"] 2 end] {
  dict set table [lindex [split $row "\t"] 0] $row
}
close $file
set moved {}
foreach row $rows {
  set name [lindex [split $row "\t"] 0]
  if {![dict exists $table $name] || [dict get $table $name] ne $row} {
    lappend moved $name
  }
}
if {[llength $moved] || [dict size $table] != [llength $rows]} {
  error "[llength $moved] pins differ from $::env(PIN_PLAN), such as [lrange $moved 0 4]; make pin-plan writes it anew"
}
puts "pins: every pin as in $::env(PIN_PLAN)"

write_db $flow_dir/pins.odb
