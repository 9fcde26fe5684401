kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x256 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "lane*_rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.1]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.25]

# lane words come with their recovered clock, so they are timed at the pin
[[timing.port]]
name = ["lane*_data*", "lane*_valid"]
modes = ["func"]
input_ns = [0.0, 1.8]
against = "pin"

[[timing.port]]
name = ["epoch_strobe"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_bins_per_epoch"
min = 1280

# outline: eight partitions in a row with 12 um channels, their SRAM pairs and the north band, with 2% of room
[[goal]]
figure = "die_area_um2"
max = 270000
