source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/repair.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/repair.tcl
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# shift mode
# The functional constraints hold scan_en at 0, so the chains' SI paths are
# repaired for hold here, under the shift constraints.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
open_clock_gates_in_shift $scan_enable_port
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
if {![info exists hold_repair] || $hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
source $::env(FLOW_DIR)/hold_census.tcl
write_db $::env(STAGE_OUTPUT)
