# Spare cell picture

source [file join [file dirname [info script]] common.tcl]

# The viewer's event loop would keep running after an error, so every error leaves at once.
if {[catch {
  set block [read_layout [input_file SPARES_DEF]]
  set image [input SPARES_IMAGE]

  # Highlight the spares over the macros alone
  set count [select -type Inst -name spare_* -highlight 0]
  if {$count == 0} {
    error "no spare cell to draw"
  }
  gui::clear_selections
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false

  # Draw the die at 0.08 um a pixel
  # A cluster is then about 56 by 7 pixels.
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  file delete $image
  save_image -area $area -resolution 0.08 $image
  if {![file exists $image]} {
    error "$image was not written"
  }
  puts "spares: $count spares drawn in $image"
} message]} {
  puts "spares: FAIL picture: $message"
  exit 1
}
exit 0
