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
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set corner $::env(LOAD_CORNERS)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
}
