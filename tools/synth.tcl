# Synthesis

lassign $argv out_dir top sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells first
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

# Bar cells without a scan twin or a use here
# DFFHQx4 and the Q-output and falling-edge flip-flops have no rising-edge scan twin. The
# set-reset flip-flop stays free for the two reset synchronizers, the only registers of the RTL
# with an asynchronous set, which the scan step leaves off the chains. Scan flip-flops and clock
# gates come only from the scan step and the RTL. The fractional drive strengths (xp, x1p) stay
# out, as in the platform, to ease routing.
set_dont_use {DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Stop on constraints that lost a clock
# A line of the SDC that fails is only a warning here, and a grade table that the reader refuses
# leaves the design with no clocks at all.
if {[llength [all_clocks]] != 3} {
  error "synthesis: the constraints define [llength [all_clocks]] clocks, 3 expected"
}

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/fup.v
