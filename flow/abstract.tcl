source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

# The views are written without driving cells, because the timing model would
# count the clock port's driver into every arc.
set sdc [open $::env(SDC_FILE)]
set constraints [open $::env(VIEW_DIR)/abstract.sdc w]
foreach line [split [read $sdc] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $sdc
close $constraints
set ::clock_tree_built [info exists ::env(SPEF_FILE)]
read_sdc $::env(VIEW_DIR)/abstract.sdc

# One view serves the top in every mode, so the mode pins are left free: the
# arcs of func (the write-side reset through its synchronizer) and of test and
# shift (the reset around it, every clock gate timed with its enables free)
# are all in it, and the top's own case analysis picks them per mode. For the
# same reason the view keeps the hold arcs of the pins whose hold the level
# drops: the top drops it at its own ports in func and times it in shift.
foreach port $::view_free_ports {
  unset_case_analysis [get_ports $port]
}
foreach port $::view_hold_ports {
  unset_path_exceptions -hold -from [get_ports $port]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set corner $::env(LOAD_CORNERS)
set view $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view.tmp

# asynchronous pins as recovery and removal
# write_timing_model writes every check at an input as setup and hold. At an
# asynchronous pin these are the recovery and removal of its synchronizer and,
# with test_mode free, those of the registers that the reset bypass reaches.
# The level above bounds such a pin by a max delay from a port with no clock,
# and check_setup reports a setup check whose data has no clock as
# unconstrained even so. Recovery and removal checks are timed alike and are
# not reported, and the margins stay as written.
set in [open $view.tmp]
set out [open $view w]
set async_pin ""
set depth 0
set converted {}
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {$async_pin == "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name] && $name in $::view_async_ports} {
    set async_pin $name
    set depth 0
  }
  if {$async_pin != ""} {
    if {[regsub {timing_type : setup_(rising|falling);} $line {timing_type : recovery_\1;} line]
      || [regsub {timing_type : hold_(rising|falling);} $line {timing_type : removal_\1;} line]} {
      lappend converted $async_pin
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set async_pin ""
    }
  }
  puts $out $line
}
close $in
close $out
file delete $view.tmp
foreach port $::view_async_ports {
  if {$port ni $converted} {
    error "asynchronous pin $port has no check in the view"
  }
}
puts "recovery and removal arcs: [llength $converted] at [lsort -unique $converted]"

if {$corner == "slow"} {
  # The obstructions cover the whole outline on every layer that the lane
  # uses, so that the placed and the routed view differ at most in their pins
  # (checked when the routed views are written) and the master that the top's
  # floorplan reads stays that of the routed lane.
  set lef $::env(VIEW_DIR)/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set in [open $lef.tmp]
  set out [open $lef w]
  set obstruction 0
  foreach line [split [string trimright [read $in] "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
    } elseif {$obstruction && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      error "unexpected line in the abstract's obstructions: $line"
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $lef.tmp
}
