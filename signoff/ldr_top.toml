include = "signoff/ldr_top.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/ldr_top/synth.v"
def = "$build/ldr_top/placed.def"

[[mode]]
name = "func"
sdc = ["sdc/ldr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldr_top_shift.sdc"]

[[macro]]
name = "ldr_slice"
lef = "$build/slice/views/ldr_slice.lef"
lib = { slow = "$build/slice/views/ldr_slice_SS.lib", typical = "$build/slice/views/ldr_slice_TT.lib", fast = "$build/slice/views/ldr_slice_FF.lib" }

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
