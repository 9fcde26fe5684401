source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/repair.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/repair.tcl
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl

# repair on global-route parasitics
# The placement estimate misses detours, so slack and slew are checked again
# on the routed guides, and the changed nets are routed incrementally. Slew
# keeps a margin of 10% of its limit for the detailed route: run lane-6 ended
# with 20 pins up to 14.8 ps over the 320 ps limit, on a BUFx6f that drives 64
# loads in u_config.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
if {![info exists hold_repair] || $hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_incremental.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUTPUT)
