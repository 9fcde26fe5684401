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
set data_inputs [get_ports {lane_rst_n lane_valid lane_data[*] core_rst_n epoch core_count[*] cfg_* scan_in[*]}]
set_input_delay {*}$tester -max 3000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# buffer crossings
source constraints/crossings.sdc
constrain_lane_crossings ""
