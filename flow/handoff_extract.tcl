# Hand-off parasitics

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Give the vias their resistance
source flow/via_rc.tcl
set_via_resistance $::env(RC_FILE)

# Extract as sign-off does
# The package takes the parasitics of the open extractor that sign-off runs, with the same via
# resistance, so that its SPEF equals sign-off's.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/fup_ss.spef
