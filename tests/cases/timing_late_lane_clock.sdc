source constraints/acq_top/func.sdc

# lane 5's write-side clock gate is 500 ps slower than drawn, which parts its gated registers from its ungated ones
set gate [get_cells u_lane5/u_fifo_write/u_rclk_gate/u_cell]
set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
  -to [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"] 500
