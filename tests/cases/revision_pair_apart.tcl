# Layout with the TIELO of revision bit 1 moved 5 um away from its TIEHI

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

# Find the TIELO of bit 1
set pattern {^\\?u_regs\\?[./]u_revision\\?[./]g_bit(?:\\?\[1\\?\]|_1_?)\\?[./]u_low$}
set low ""
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    set low $inst
  }
}
if {$low eq ""} {
  error "the layout has no TIELO for revision bit 1"
}

# Move it 5 um along its row
# The site grid is kept, and an overlap does not matter to the check. The database refuses to
# move a fixed cell, so the cell is released for the move and fixed again.
set site [[lindex [$block getRows] 0] getSite]
set step [expr {[$site getWidth] * round([ord::microns_to_dbu 5.0] / double([$site getWidth]))}]
lassign [$low getLocation] x y
set core [$block getCoreArea]
set x [expr {$x + $step <= [$core xMax] - [[$low getMaster] getWidth] ? $x + $step : $x - $step}]
set status [$low getPlacementStatus]
$low setPlacementStatus PLACED
$low setLocation $x $y
$low setPlacementStatus $status
puts "revision_pair_apart: [$low getName] moved to [ord::dbu_to_microns $x] um"

write_def $::env(SPARES_BAD_DIR)/revision_pair_apart.def
