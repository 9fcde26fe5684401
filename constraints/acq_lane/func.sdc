# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name lane_rclk -period 4000 [get_ports lane_rclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks lane_rclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_rclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# functional operation, so the write-side reset comes through its synchronizer
set_case_analysis 0 [get_ports test_mode]
# functional operation, so every scan flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# core interface
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n epoch core_count[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set core_outputs [get_ports {lane_status[*] lane_idle dump_*}]
set_input_delay {*}$core_outside -max 600 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# lane interface
# lane words are timed against the rclk pin as at the top's pins, with 100 ps more for the top's input buffer and rclk test mux
set lane_inputs [get_ports {lane_valid lane_data[*]}]
set_input_delay -clock lane_rclk -max 1900 $lane_inputs
set_input_delay -clock lane_rclk -min 0 $lane_inputs

# scan ports
# chain 0 runs on the rclk branch and chains 1 to 3 on the core branch, and in func each end is timed like its neighbours
set_input_delay -clock lane_rclk -max 1900 [get_ports {scan_in[0]}]
set_input_delay -clock lane_rclk -min 0 [get_ports {scan_in[0]}]
set_output_delay -clock lane_rclk -max 1900 [get_ports {scan_out[0]}]
set_output_delay -clock lane_rclk -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 600 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 600 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# write-side reset
set lane_reset [get_ports lane_rst_n]
# asynchronous pin, bounded to one core period from the pin
set_max_delay 1000 -ignore_clock_latency -from $lane_reset
# release is timed at the synchronizer, so no hold check applies at the pin
set_false_path -hold -from $lane_reset

# buffer crossings
source constraints/crossings.sdc
constrain_lane_crossings ""
