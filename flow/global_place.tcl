source $::env(FLOW_DIR)/load.tcl
source $::env(SETTINGS)
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE_CELLS)

# synthesis buffers go, the placer and the resizer buffer by distance
remove_buffers

global_placement -density $place_density -timing_driven -routability_driven

# slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, but scan_en and
# test_mode switch in shift and need their trees. Their case values are
# lifted for the repair and set again after it.
set held_ports {}
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held_ports $port $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design
foreach {port value} $held_ports {
  set_case_analysis $value $port
}
global_connect

source $::env(FLOW_DIR)/report.tcl
write_db $::env(STAGE_OUTPUT)
