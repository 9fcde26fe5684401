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

# shift mode with the clock gates open
# With scan_en held at 1 on its port, OpenSTA passes no rising edge through
# the kit's clock gates (SE at 1), so the registers behind them go untimed in
# shift, though sign-off times them. In a shift the gates are open, so the
# case on scan_en moves to the scan flops' SE pins. The gates' SE pins then
# follow scan_en, which has no input delay and so brings them no check.
proc open_clock_gates_in_shift {scan_enable_port} {
  set scan_flops [get_cells -quiet * -filter "ref_name =~ SDF*"]
  set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {![llength $scan_enables] || [llength $scan_enables] != [llength $scan_flops]} {
    error "shift: [llength $scan_enables] SE pins on [llength $scan_flops] scan flops"
  }
  unset_case_analysis [get_ports $scan_enable_port]
  set_case_analysis 1 $scan_enables
  puts "shift: $scan_enable_port held at 1 on [llength $scan_enables] scan flops, clock gates timed as open"
}
