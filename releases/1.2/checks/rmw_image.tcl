# Picture of the metal-only change

source [file join [file dirname [info script]] common.tcl]

# The viewer's event loop would keep running after an error, so every error leaves at once.
if {[catch {
  set block [read_layout [input_file RMW_IMAGE_DEF]]
  set image [input RMW_IMAGE]
  set nets_file [input_file RMW_IMAGE_NETS]

  # Highlight the rerouted nets and the spares they reach over the macros alone
  set file [open $nets_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set nets 0
  foreach name $names {
    set found [select -type Net -name [string map {[ ? ] ?} $name] -highlight 1]
    if {$found != 1} {
      error "net $name selected $found times"
    }
    incr nets
  }
  if {$nets != [llength $names]} {
    error "$nets of the [llength $names] listed nets found"
  }
  set used {}
  foreach name $names {
    if {[regexp {^spare_\d+_(lo|hi)$} $name]} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [[$iterm getInst] getName]
      if {[string match spare_* $inst] && ![string match spare_*_tie* $inst]} {
        dict set used $inst 1
      }
    }
  }
  foreach inst [dict keys $used] {
    select -type Inst -name $inst -highlight 0
  }
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false

  # Draw the die at 0.08 um a pixel
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  file delete $image
  save_image -area $area -resolution 0.08 $image
  if {![file exists $image]} {
    error "$image was not written"
  }
  puts "rmw_image: $nets nets and [dict size $used] spares drawn in $image"
} message]} {
  puts "rmw_image: FAIL $message"
  exit 1
}
exit 0
