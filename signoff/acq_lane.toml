include = ["signoff/acq_lane.limits.toml", "signoff/acq_lane.coverage.toml"]
design = "designs/acq_lane.json"

[vars]
build = "build"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/acq_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_lane/shift.sdc"]

[power]
workload = "$workload"

[files]
synth = "$build/acq_lane/synth.v"
odb = "$build/acq_lane/final.odb"
gds = "$build/acq_lane/final.gds"

# port budgets of the partition
[[timing.port]]
name = ["lane_data*", "lane_valid"]
modes = ["func"]
input_ns = [0.0, 1.9]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "epoch", "core_count*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["lane_status*", "lane_idle", "dump_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_gray", "u_fifo_write.write_pointer"]
to = ["u_fifo_read.u_write_pointer_sync.sync_stage1"]
reason = "write pointer, 5-bit Gray, into core_clk; synthesis shares its top bit with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.read_gray", "u_fifo_read.read_pointer"]
to = ["u_fifo_write.u_read_pointer_sync.sync_stage1"]
reason = "read pointer, 5-bit Gray, into lane_rclk; synthesis shares its top bit with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.run_request"]
reason = "run request, a level into lane_rclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_active", "u_fifo_write.write_overflow", "u_fifo_write.write_refilled",
        "u_fifo_write.u_lane_reset_sync.sync_stage2", "u_fifo_write.count_lost", "u_fifo_write.clear_done"]
to = ["u_fifo_read.u_write_status_sync.sync_stage1"]
reason = "write-side active, overflow, refilled, reset and count-lost levels and the returned clear toggle into core_clk; the toggle changes a lane_rclk cycle after count lost, so the two are read together"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.clear_toggle"]
to = ["u_fifo_write.u_clear_sync.sync_stage1"]
reason = "count-lost clear, a toggle into lane_rclk, which the write side returns as clear_done"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_write.entries"]
to = ["u_fifo_read.word", "u_fifo_read.word_gap"]
reason = "buffer entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "write-side reset pin, synchronized on lane_rclk"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis"

# structure
[[allow]]
what = "constant_output"
names = ["lane_status[15]"]
reason = "reserved status bit, driven low as the interface specifies"
