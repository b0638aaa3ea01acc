# Timing views and wire models for every OpenROAD stage
set_thread_count $::env(NUM_THREADS)

# Corners: slow for setup, fast for hold. A views session loads one corner
# alone, so that each view gets its own clock-to-output delays.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
set cell_libs [dict create slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)]
foreach corner $corners {
  foreach lib [dict get $cell_libs $corner] {
    read_liberty -corner $corner $lib
  }

  # The macros have a typical view only, so every corner reads it and
  # the constraints derate it.
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }

  # hardened partitions, at the top
  if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach view $::env(PARTITION_VIEWS) {
      read_liberty -corner $corner ${view}_$corner.lib
    }
  }
}
