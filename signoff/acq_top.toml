include = ["signoff/acq_top.limits.toml", "signoff/acq_top.coverage.toml"]
design = "designs/acq_top.json"

[vars]
build = "build"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/acq_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top/shift.sdc"]

[power]
workload = "$workload"

[files]
synth = "$build/acq_top/synth.v"
odb = "$build/acq_top/final.odb"
gds = "$build/acq_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "acq_lane"
lef = "$build/acq_lane/acq_lane.lef"
gds = "$build/acq_lane/final.gds"
lib = { slow = "$build/acq_lane/acq_lane_slow.lib", typical = "$build/acq_lane/acq_lane_typical.lib", fast = "$build/acq_lane/acq_lane_fast.lib" }

# scan port budgets in func
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]", "scan_in[4]", "scan_out[4]", "scan_in[8]", "scan_out[8]", "scan_in[12]", "scan_out[12]", "scan_in[16]", "scan_out[16]", "scan_in[20]", "scan_out[20]", "scan_in[24]", "scan_out[24]", "scan_in[28]", "scan_out[28]"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in[35]", "scan_out[35]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# tester budgets in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_slave.core_reset_acknowledge"]
reason = "APB request and reset status acknowledgement, levels into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_register_file.core_reset_status"]
reason = "acknowledge and core reset status, levels into apb_pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_write", "u_apb_slave.request_data"]
reason = "request fields, held while the request is high and taken once its synchronizer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data", "u_register_file.response_error"]
reason = "read data and error, held while the acknowledge is high and taken once its synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "core and APB reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
modes = ["func"]
reason = "each write-side reset pin goes straight to its lane, which synchronizes it on lane_rclk under its own crossings check"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added after synthesis"

# structure
[[allow]]
what = "constant_output"
names = ["res_data[32]", "res_data[33]", "res_data[34]", "res_data[35]"]
reason = "reserved bits 35:32 of the result word, driven low as the specification's result word defines"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits 1:0, which the interface ignores for word-wide registers"
