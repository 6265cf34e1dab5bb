# Scan flip-flops

source flow/load.tcl
load_stage pdn

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Swap every flip-flop for its scan twin
# SDFHx drives QN alone, as DFFHQNx does, so D, CLK and QN keep their nets and the stored value
# keeps its polarity. The twin has more pins, so the instance is made anew under the same name.
# The synchronizers' first stages stay plain, since a chain through them would put a metastable
# value on the shift path. The reset synchronizers' stages have an asynchronous set, which no scan
# flip-flop of the kit has, so they stay off the chains too.
set swapped 0
set kept {}
set asynchronous {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    if {[regexp {^DFFASRHQNx1_} $master] && [regexp {(^|\.)sync[12](\\?\[|\$)} $name]} {
      lappend asynchronous $name
      continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "$name is a $master, which has no scan twin here"
    }
    continue
  }
  if {[regexp {(^|\.)sync1(\\?\[|\$)} $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies
puts "scan: $swapped flip-flops swapped, [llength $kept] synchronizer first stages kept plain,\
  [llength $asynchronous] reset synchronizer stages kept with their asynchronous set"

write_db $flow_dir/scan_swap.odb
# The netlist that placement starts from, on the floorplan, for the utilization check
write_def $flow_dir/fup_floorplan.def
