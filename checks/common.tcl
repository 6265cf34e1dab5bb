# Common steps of the checks

# Input from the environment, which the make fragment fills
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "$name names $path, which can't be read"
  }
  return $path
}

# Read the kit's views and a layout
# Liberty, where it is wanted, must come before the DEF for the timer to link the cells.
proc read_layout {def_file {liberty_files {}}} {
  read_lef [input_file TECH_LEF]
  foreach lef [concat [input CELL_LEF_FILES] [input MACRO_LEF_FILES]] {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def_file holds no placed instances"
  }
  return $block
}

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sort an instance into macro, physical-only or standard cell
# Taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER) carry no logic and are
# left out of every share.
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return physical
  }
  return cell
}

# Print the verdict and leave with its status
proc verdict {check faults} {
  foreach fault $faults {
    puts "$check: $fault"
  }
  if {[llength $faults]} {
    puts "$check: FAIL"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}
