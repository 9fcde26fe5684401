set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's fast RVT SIMPLE library lacks a few XOR, XNOR and half-adder arcs
# of its slow twin. The slow corner times those arcs, so the warning is muted.
suppress_message STA 1111

# slow corner for setup, fast corner for hold
# The SRAM models are typical only, so both corners read the same view.
set corners {slow fast}
if {[info exists ::env(LOAD_CORNERS)]} {
  set corners $::env(LOAD_CORNERS)
}
define_corners {*}$corners
if {"slow" in $corners} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
}
if {"fast" in $corners} {
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# typical corner, only for the partition's power view
if {"typical" in $corners} {
  foreach lib $::env(TYPICAL_LIBS) {
    read_liberty -corner typical $lib
  }
}
