source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)

# The views are written without driving cells, because the timing model would
# count the clock port's driver into every arc.
set sdc [open $::env(SDC_FILE)]
set constraints [open $::env(STAGE_DIR)/abstract.sdc w]
foreach line [split [read $sdc] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $sdc
close $constraints
read_sdc $::env(STAGE_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(LOAD_CORNERS)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(STAGE_DIR)/$::env(DESIGN)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
}
