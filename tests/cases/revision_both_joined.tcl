# Layout with both ties of revision bit 0 on the bit's net

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]

# Find the ties of bit 0
set pattern {^\\?u_regs\\?[./]u_revision\\?[./]g_bit(?:\\?\[0\\?\]|_0_?)\\?[./]u_(high|low)$}
set outputs {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> side]} {
    dict set outputs $side [$inst findITerm [expr {$side eq "high" ? "H" : "L"}]]
  }
}
if {[dict size $outputs] != 2} {
  error "the layout has no pair of ties for revision bit 0"
}

# Join the open tie to the net of the used one
set used ""
dict for {side iterm} $outputs {
  if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
    set used $iterm
  } else {
    set open $iterm
  }
}
if {$used eq "" || ![info exists open]} {
  error "revision bit 0 has not exactly one tie on a net with loads"
}
set net [$used getNet]
if {[$open getNet] ne "NULL"} {
  $open disconnect
}
$open connect $net
puts "revision_both_joined: [[$open getInst] getName] joined to [$net getName]"

write_def $::env(SPARES_BAD_DIR)/revision_both_joined.def
