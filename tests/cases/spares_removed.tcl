# Layout without the spare NAND of cluster 5

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)

# Remove spare_05_nand2
set inst [[ord::get_db_block] findInst spare_05_nand2]
if {$inst eq "NULL"} {
  error "the layout has no spare_05_nand2"
}
odb::dbInst_destroy $inst
puts "spares_removed: spare_05_nand2 removed"

write_def $::env(SPARES_BAD_DIR)/spares_removed.def
