source constraints/acq_top/func.sdc

# 700 ps of setup uncertainty leave a 300 ps core period, which no core path meets
set_clock_uncertainty -setup 700 [get_clocks core_clk]
