# Power grid

source flow/load.tcl
load_stage macros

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

# Clear via stacks beside macro pins
# A core M5 strap whose M2 to M5 via stacks stand within 2 um of a macro's pin column walls off
# M4, on which the pins are reached, and left 680 router violations along two flit-store
# macros. Those stacks, with their M3 and M4 pads, are removed on the channel side. The rails
# keep the other straps of the channel.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 2.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [$box xMax]
      set x2 [expr {[$box xMax] + $reach}]
    } else {
      set x1 [expr {[$box xMin] - $reach}]
      set x2 [$box xMin]
    }
    lappend keepouts [list $x1 [expr {[$box yMin] - $reach}] $x2 [expr {[$box yMax] + $reach}]]
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "M2"} {
          continue
        }
      }
      if {$layer ni {M2 M3 M4}} {
        continue
      }
      foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed via and pad shapes removed beside macro pins"

# Check the supplies
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
