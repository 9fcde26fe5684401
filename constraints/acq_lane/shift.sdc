# clocks
# the top's test muxes put scan_clk on both clock pins in shift
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_rclk}]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# test operation, so the write-side reset follows its pin around the synchronizer
set_case_analysis 1 [get_ports test_mode]
# shift, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# tester interface
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set data_inputs [get_ports {lane_rst_n lane_valid lane_data[*] core_rst_n epoch cfg_* scan_in[*]}]
set_input_delay {*}$tester -max 3000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# buffer crossings
# registers inside scope that feed the D pins of the given flops
proc crossing_sources {flops scope} {
  set sources {}
  foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "name == D"] -startpoints_only -only_cells] {
    if {[string match $scope [get_full_name $cell]]} {
      lappend sources $cell
    }
  }
  return $sources
}

# the crossings keep their functional bounds, since their D pins are not selected in shift and the two clock branches are not balanced
set write_pointer_stage1 [get_cells u_fifo_read/u_write_pointer_sync/sync_stage1*]
set write_pointer_source [crossing_sources $write_pointer_stage1 u_fifo_write/*]
# Gray write pointer, bounded to one core period as in func
set_max_delay 1000 -ignore_clock_latency -from $write_pointer_source -to $write_pointer_stage1
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $write_pointer_source -to $write_pointer_stage1

set read_pointer_stage1 [get_cells u_fifo_write/u_read_pointer_sync/sync_stage1*]
set read_pointer_source [crossing_sources $read_pointer_stage1 u_fifo_read/*]
# Gray read pointer, bounded to one core period as in func
set_max_delay 1000 -ignore_clock_latency -from $read_pointer_source -to $read_pointer_stage1
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $read_pointer_source -to $read_pointer_stage1

set run_stage1 [get_cells u_fifo_write/u_run_request_sync/sync_stage1*]
set run_source [crossing_sources $run_stage1 u_fifo_read/*]
# run request level, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $run_source -to $run_stage1
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $run_source -to $run_stage1

set status_stage1 [get_cells u_fifo_read/u_write_status_sync/sync_stage1*]
set status_source [crossing_sources $status_stage1 u_fifo_write/*]
# write-side status levels, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $status_source -to $status_stage1
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $status_source -to $status_stage1

set word_register [get_cells u_fifo_read/word*]
set entry_source [crossing_sources $word_register u_fifo_write/*]
# buffer entries, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $entry_source -to $word_register
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $entry_source -to $word_register
