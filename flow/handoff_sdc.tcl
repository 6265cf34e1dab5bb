# Hand-off constraints

set package $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(THREADS)

# Read the kit at one corner and the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
source flow/handoff_libs.tcl
read_handoff_libs
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1

# Read the parasitics
# The port budgets take their reference pin from the clock arrivals, so the parasitics come
# before the constraints.
read_spef $package/fup_$corner.spef

# Write the mode's constraints as read at this corner
# Each budget refers to the register nearest the clock's mean arrival, which differs by corner,
# and sign-off picks it in each corner's own session, so each corner gets a file of its own. One
# file resolved at SS put the flat reading at TT and FF up to 2.5 ps from sign-off. The layout
# tool measures the arrivals through other commands and picked other registers at TT and FF, 0.7
# ps from sign-off, so the open timer writes these files.
# The timer holds times in single precision, so a 941 ps period is written as 940.999939.
read_sdc constraints/fup_$mode.sdc
write_sdc -no_timestamp -digits 6 $package/fup_${mode}_$corner.sdc
