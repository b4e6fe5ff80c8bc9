design = "design.json"

[files]
synth = "$build/ldr_top/synth.v"
def = "$build/ldr_top/final.def"
gds = "$build/ldr_top/final.gds"

[[macro]]
name = "ldr_slice"
lef = "$build/slice/views/ldr_slice.lef"
gds = "$build/slice/final.gds"
lib = { slow = "$build/slice/views/ldr_slice_SS.lib", typical = "$build/slice/views/ldr_slice_TT.lib", fast = "$build/slice/views/ldr_slice_FF.lib" }
