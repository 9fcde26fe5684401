source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
# The global router finds the clock nets through the timer, so the
# constraints are read: without them it found no clock net, routed every
# clock net as a signal from M2 up, and on run top-9 the net of the result
# FIFO's 32 clock gates took about 190 ps of wire at FF (641 ps of slew at
# SS), which cost 134.2 ps of hold and 426.4 ps of setup. The first route
# found 2,431 clock nets and kept them on the clock layers.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Every signal net is routed again. With only the changed nets stripped, the
# router's first pass found 1.5 million violations and 14,236 nets with
# unreached pins among the kept wires, and then crashed.
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco route: $stripped nets lose their wires"

foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(STAGE_DIR)/eco_congestion.rpt
detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(STAGE_OUTPUT)
