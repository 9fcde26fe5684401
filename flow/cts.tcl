source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/repair.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/repair.tcl
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# clock wires run on M5, whose resistance is well below the platform's
# clock default of 51 ohm per um
set_wire_rc -clock -layer M5

# hooks of the level
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN)/clock_tree.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN)/clock_tree.tcl
}
if {[info procs before_clock_tree] != ""} {
  before_clock_tree
}

set tree_options {}
if {[info exists clock_tree_options]} {
  set tree_options $clock_tree_options
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets {*}$tree_options
set_propagated_clock [all_clocks]

if {[info procs after_clock_tree] != ""} {
  after_clock_tree
}
detailed_placement

# port budgets count from the mean clock arrival once the tree is built,
# so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
if {![info exists hold_repair] || $hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUTPUT)
