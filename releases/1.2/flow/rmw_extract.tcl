# Extraction of the changed layout

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_db $::env(RMW_EXTRACT_DB)

# Extract as the flow's ECO stage does
# The vias keep no resistance here, so that the figures compare with those of the routed layout
# of release 1.1, which the pointer spread reads from that stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RMW_EXTRACT_SPEF)
puts "rmw_extract: $::env(RMW_EXTRACT_DB) extracted into $::env(RMW_EXTRACT_SPEF)"
