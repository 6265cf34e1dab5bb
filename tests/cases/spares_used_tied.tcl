# Layout with input A of the used spare_01_nand2 back on its tie net

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

# Move spare_01_nand2/A from its fix net to spare_01_hi
set inst [$block findInst spare_01_nand2]
set tie [$block findNet spare_01_hi]
if {$inst eq "NULL" || $tie eq "NULL"} {
  error "the layout has no spare_01_nand2 or no net spare_01_hi"
}
set iterm [$inst findITerm A]
if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq "spare_01_hi"} {
  error "spare_01_nand2/A is not used in this layout"
}
set net [[$iterm getNet] getName]
$iterm disconnect
$iterm connect $tie
puts "spares_used_tied: spare_01_nand2/A moved from $net to spare_01_hi"

write_def $::env(SPARES_BAD_DIR)/spares_used_tied.def
