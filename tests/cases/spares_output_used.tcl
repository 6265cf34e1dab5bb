# Layout with the spare buffer of cluster 5 driving a gate

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

set spare [$block findInst spare_05_buf2]
if {$spare eq "NULL"} {
  error "the layout has no spare_05_buf2"
}
set box [$spare getBBox]
set spare_x [expr {[$box xMin] + [$box xMax]}]
set spare_y [expr {[$box yMin] + [$box yMax]}]

# Find the nearest gate input
# Buffers, inverters and registers are passed over, so that no clock or chain is moved.
set best {}
set best_distance {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]
      || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] + [$box xMax] - $spare_x) + abs([$box yMin] + [$box yMax] - $spare_y)}]
  if {$best_distance ne "" && $distance >= $best_distance} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set best $iterm
      set best_distance $distance
      break
    }
  }
}
if {$best eq ""} {
  error "no gate input was found"
}

# Join Y of spare_05_buf2 to that input on a new net
set net [odb::dbNet_create $block spare_05_buf2_used]
[$spare findITerm Y] connect $net
$best disconnect
$best connect $net
puts "spares_output_used: spare_05_buf2/Y drives [[$best getInst] getName]/[[$best getMTerm] getName]"

write_def $::env(SPARES_BAD_DIR)/spares_output_used.def
