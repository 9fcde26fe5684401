source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets without wires
# Global routing takes only the nets that the repairs left without wires,
# and the detailed router keeps the wires of the others.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
  -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(STAGE_OUTPUT)
