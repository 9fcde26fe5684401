# clocks
set lanes {0 1 2 3 4 5 6 7}
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
foreach lane $lanes {
  create_clock -name lane${lane}_rclk -period 4000 [get_ports lane${lane}_rclk]
  set_clock_uncertainty -setup 100 [get_clocks lane${lane}_rclk]
}
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 250 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM models are typical only, so their delays take 10% either way and their setup and hold 10% more
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# mode
# functional operation, with every clock taken from its own pin and every reset synchronized
set_case_analysis 0 [get_ports test_mode]
# functional operation, so every scan flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# core interface
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 550 [get_ports epoch_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports epoch_strobe]
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# apb interface
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# lane interfaces
# lane words come with their recovered clock and are timed against its pin
foreach lane $lanes {
  set lane_inputs [get_ports "lane${lane}_valid lane${lane}_data[*]"]
  set_input_delay -clock lane${lane}_rclk -max 1800 $lane_inputs
  set_input_delay -clock lane${lane}_rclk -min 0 $lane_inputs
}

# scan ports
# chain 4i runs on lane i's rclk branch, chain 35 on the APB branch and the others on the core branch, and in func each end is timed like its neighbours
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  set scan_input [get_ports [format {scan_in[%d]} $chain]]
  set scan_output [get_ports [format {scan_out[%d]} $chain]]
  if {$chain < 32 && $chain % 4 == 0} {
    set rclk_outside [at_mean_arrival lane[expr {$chain / 4}]_rclk]
    set_input_delay {*}$rclk_outside -max 1800 $scan_input
    set_input_delay {*}$rclk_outside -min 0 $scan_input
    set_output_delay {*}$rclk_outside -max 1800 $scan_output
    set_output_delay {*}$rclk_outside -min 0 $scan_output
  } else {
    lappend core_scan_inputs $scan_input
    lappend core_scan_outputs $scan_output
  }
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[35]}]

# reset pins
set reset_pins [get_ports {core_rst_n apb_presetn lane*_rst_n}]
# asynchronous pins, bounded to one core period from the pin
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# release is timed at the synchronizers, so no hold check applies at the pins
set_false_path -hold -from $reset_pins

# register handshake crossings
source constraints/crossings.sdc
set request_stage1 [get_cells {u_register_file/u_request_sync/sync_stage1* u_register_file/u_reset_acknowledge_sync/sync_stage1*}]
set request_source [crossing_sources $request_stage1 u_apb_slave/*]
# APB request and reset acknowledgement levels into core_clk, bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from $request_source -to $request_stage1
# asynchronous clocks, so no hold relation exists at the first stage
set_false_path -hold -from $request_source -to $request_stage1

set acknowledge_stage1 [get_cells {u_apb_slave/u_acknowledge_sync/sync_stage1* u_apb_slave/u_core_reset_sync/sync_stage1*}]
set acknowledge_source [crossing_sources $acknowledge_stage1 u_register_file/*]
# acknowledge and core reset status levels into apb_pclk, bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from $acknowledge_source -to $acknowledge_stage1
# asynchronous clocks, so no hold relation exists at the first stage
set_false_path -hold -from $acknowledge_source -to $acknowledge_stage1

set access_register [get_cells {u_register_file/access_address* u_register_file/access_write* u_register_file/access_data*}]
set held_request [crossing_sources $access_register u_apb_slave/*]
# the request's address, direction and data are held while the request is high and taken two core edges after it is seen
set_max_delay 1000 -ignore_clock_latency -from $held_request -to $access_register
# the fields are held while they are taken, so no hold check applies
set_false_path -hold -from $held_request -to $access_register

set response_register [get_cells {u_apb_slave/prdata* u_apb_slave/pslverr*}]
set held_response [crossing_sources $response_register u_register_file/*]
# read data and error are held while the acknowledge is high and taken two APB edges after it is seen
set_max_delay 1000 -ignore_clock_latency -from $held_response -to $response_register
# the response is held while it is taken, so no hold check applies
set_false_path -hold -from $held_response -to $response_register

# lane crossings
# the lanes are hardened blocks in the top's own runs, so their buffer crossings are seen only in a flat netlist
foreach lane $lanes {
  if {[llength [get_cells -quiet u_lane${lane}/u_fifo_read/u_write_pointer_sync/sync_stage1*]]} {
    constrain_lane_crossings u_lane${lane}/
  }
}
