# Placed timing behind the offset targets

set flow_corners {slow fast}
source flow/load.tcl
load_stage dpl
estimate_parasitics -placement

# Worst slack at each of a set of endpoints
proc endpoint_slacks {check corner pins} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $check -corner $corner -to $pins \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

# Count the endpoints within a distance of zero
proc near_zero {slacks limit} {
  set count 0
  foreach slack $slacks {
    if {$slack < $limit} {
      incr count
    }
  }
  return $count
}

proc worst {slacks} {
  if {![llength $slacks]} {
    error "offset_basis: no timed path"
  }
  tcl::mathfunc::min {*}$slacks
}

set store [get_cells -filter "ref_name == fakeregfile_128x64" *]
set staging [get_cells -filter "ref_name == fakeregfile_64x64" *]
set write_inputs {wdata_in* wmask_in* waddr_in* wen_in}

# Hold at FF on the macros' write inputs
foreach {group cells} [list flit_store $store staging_write $staging] {
  set pins {}
  foreach pattern $write_inputs {
    lappend pins {*}[get_pins -of_objects $cells -filter "name =~ $pattern"]
  }
  set slacks [endpoint_slacks min fast $pins]
  puts [format "offset_basis: %-13s hold at FF on %d of %d write inputs within 25 ps of zero, worst %.1f ps" \
    $group [near_zero $slacks 25.0] [llength $slacks] [worst $slacks]]
}

# Read address of the flit store, setup at SS
set pins [get_pins -of_objects $store -filter "name =~ raddr_in*"]
puts [format "offset_basis: flit_store    read address setup at SS, worst %.1f ps" \
  [worst [endpoint_slacks max slow $pins]]]

# Staging row read, setup out of rclk at SS and read address hold at FF
set pins [get_pins -of_objects $staging -filter "name == rclk"]
set slacks {}
foreach path [find_timing_paths -path_delay max -corner slow -through [get_pins -of_objects $staging \
    -filter "name =~ rdata_out*"] -group_path_count 100000 -endpoint_path_count 1] {
  lappend slacks [get_property $path slack]
}
puts [format "offset_basis: staging_read  row read setup at SS, worst %.1f ps" [worst $slacks]]
set pins [get_pins -of_objects $staging -filter "name =~ raddr_in* || name == ren_in"]
puts [format "offset_basis: staging_read  read address hold at FF, worst %.1f ps" \
  [worst [endpoint_slacks min fast $pins]]]

# Request registers, setup at SS on the paths out of and into them
set requests [get_cells u_extractor.request_*]
set out_slacks {}
foreach path [find_timing_paths -path_delay max -corner slow -from $requests -group_path_count 100000 \
    -endpoint_path_count 1] {
  lappend out_slacks [get_property $path slack]
}
set in_slacks [endpoint_slacks max slow [get_pins -of_objects $requests -filter "name == D"]]
puts [format "offset_basis: requests      setup at SS out of %d registers %.1f ps, into them %.1f ps, %d ends under 75 ps" \
  [llength $requests] [worst $out_slacks] [worst $in_slacks] [near_zero $out_slacks 75.0]]

