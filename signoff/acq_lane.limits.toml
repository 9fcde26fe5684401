kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "lane_rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.1]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.25]

# outline: 52% starting utilization of the partition's cells, with 2% of room
[[goal]]
figure = "die_area_um2"
max = 16700
