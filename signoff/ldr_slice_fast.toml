# Speed grade 1.10 GHz of the base revision, built by make fast-TARGET in $build/fast
include = ["signoff/ldr_slice_fast.limits.toml"]
design = "designs/ldr_slice_fast.json"

[vars]
build = "build"

[files]
synth = "$build/fast/slice/synth.v"
def = "$build/fast/slice/final.def"
gds = "$build/fast/slice/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ldr_slice_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldr_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The top's memories, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# Slice port budgets: the slice keeps the time in it that it has at 1.05 GHz
[[timing.port]]
name = "sr_*"
modes = ["func"]
input_ns = [0.0, 0.559]
output_ns = [0.0, 0.559]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.559]
output_ns = [0.0, 0.559]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.559]
output_ns = [0.0, 0.559]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset pin is asynchronous and enters its own three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_bridge.ack_clk_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.write_q", "u_bridge.addr_q", "u_bridge.wdata_q"]
reason = "request fields are held from the edge that raises the request until the acknowledge returns, and clk reads them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold_q"]
reason = "read data is held on clk until the request falls, and reg_clk takes it only with the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest slice register has 16 bits, so the upper half of the 32-bit write bus is never stored"
