# Kit views of one corner for the hand-off package
# The sequential views are read from the run-time copies without the clock gates' condition
# (see mk/handoff.mk), so that every register behind a clock gate is clocked in shift mode, as
# sign-off reads them.
proc read_handoff_libs {} {
  set libs [concat [string map [list _SS_ $::env(HANDOFF_LIB_TAG)] $::env(SS_LIB_FILES)] $::env(MACRO_LIB_FILES)]
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [file join $::env(HANDOFF_LIBERTY) [file tail $lib]]
      if {![file readable $lib]} {
        error "no copy $lib of the sequential view"
      }
    }
    read_liberty $lib
  }
}
