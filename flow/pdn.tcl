# Power grid

source flow/load.tcl
load_stage pins

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows, straps on M5 and M6 tie them together, and the M7 straps
# on top are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default V6 cuts stand 34 nm apart, below the 45 nm that the DRC deck asks for.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.08

# Macro grid
# The register files carry their supplies on M4 stripes across the whole macro. M5 straps over
# each macro pick them up and join the core grid's M6.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells {fakeregfile_.*} -halo 1.0
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

# Check the supplies
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
