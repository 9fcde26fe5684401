source constraints/acq_lane/func.sdc

# a constraint that matches nothing
set_false_path -from [get_ports lane_strobe]

# the write side left without a clock
delete_clock [get_clocks lane_rclk]
