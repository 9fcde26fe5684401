# clocks
# test_mode selects scan_clk in every clock mux, so it reaches every register and both clock pins of every lane
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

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
# test operation, with scan_clk in every clock mux and the synchronized resets following their pins
set_case_analysis 1 [get_ports test_mode]
# shift, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# tester interface
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set data_inputs [get_ports {core_rst_n epoch_strobe lane*_rst_n lane*_valid lane*_data[*] scan_in[*] res_ready
  apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$tester -max 2500 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 2500 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# register handshake crossings
source constraints/crossings.sdc
set request_stage1 [get_cells {u_register_file/u_request_sync/sync_stage1* u_register_file/u_reset_acknowledge_sync/sync_stage1*}]
set request_source [crossing_sources $request_stage1 u_apb_slave/*]
# APB request and reset acknowledgement levels, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $request_source -to $request_stage1
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $request_source -to $request_stage1

set acknowledge_stage1 [get_cells {u_apb_slave/u_acknowledge_sync/sync_stage1* u_apb_slave/u_core_reset_sync/sync_stage1*}]
set acknowledge_source [crossing_sources $acknowledge_stage1 u_register_file/*]
# acknowledge and core reset status levels, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $acknowledge_source -to $acknowledge_stage1
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $acknowledge_source -to $acknowledge_stage1

set access_register [get_cells {u_register_file/access_address* u_register_file/access_write* u_register_file/access_data*}]
set held_request [crossing_sources $access_register u_apb_slave/*]
# held request fields, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $held_request -to $access_register
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $held_request -to $access_register

set response_register [get_cells {u_apb_slave/prdata* u_apb_slave/pslverr*}]
set held_response [crossing_sources $response_register u_register_file/*]
# held read data and error, bounded as in func
set_max_delay 1000 -ignore_clock_latency -from $held_response -to $response_register
# scan_en deselects D, so no hold check applies
set_false_path -hold -from $held_response -to $response_register

# lane crossings
# the lanes are hardened blocks in the top's own runs, so their buffer crossings are seen only in a flat netlist
foreach lane {0 1 2 3 4 5 6 7} {
  if {[llength [get_cells -quiet u_lane${lane}/u_fifo_read/u_write_pointer_sync/sync_stage1*]]} {
    constrain_lane_crossings u_lane${lane}/
  }
}
