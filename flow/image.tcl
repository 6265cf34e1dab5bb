# Layout picture

set flow_dir $::env(FLOW_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins without the grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
