# Hand-off parasitics

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Extract as sign-off does
# The layout tool's own extraction put the clock arrivals about 3% later than the open extractor
# that sign-off runs, so the package takes the open extractor's parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/fup_ss.spef
