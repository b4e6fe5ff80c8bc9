# Speed grade 1.10 GHz of the base revision, built by make fast-TARGET in $build/fast
include = ["signoff/ldr_top_fast.limits.toml", "$build/fast/ldr_top/bumps.toml"]
design = "designs/ldr_top_fast.json"

[vars]
build = "build"

[files]
synth = "$build/fast/ldr_top/synth.v"
def = "$build/fast/ldr_top/final.def"
gds = "$build/fast/ldr_top/final.gds"

[[macro]]
name = "ldr_slice"
lef = "$build/fast/slice/views/ldr_slice.lef"
gds = "$build/fast/slice/final.gds"
lib = { slow = "$build/fast/slice/views/ldr_slice_SS.lib", typical = "$build/fast/slice/views/ldr_slice_TT.lib", fast = "$build/fast/slice/views/ldr_slice_FF.lib" }
report = "$build/signoff/ldr_slice_fast/report.json"

[[mode]]
name = "func"
sdc = ["sdc/ldr_top_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldr_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_slice*.rst_n", "u_slice*.reg_rst_n"]
reason = "each slice takes the raw reset pins into its own synchronizers, whose scheme the slice's run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset pin is asynchronous and enters its own three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_q", "u_reg_bridge.ack_clk_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_q", "u_reg_bridge.addr_q", "u_reg_bridge.wdata_q"]
reason = "request fields are held from the edge that raises the request until the acknowledge returns, and clk reads them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_hold_q"]
reason = "read data is held on clk until the request falls, and reg_clk takes it only with the synchronized acknowledge"
