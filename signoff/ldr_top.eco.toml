# ECO revision: the base top's routed layout with the ECO slice
name = "ldr_top_eco"
design = "$build/eco/src/design.json"

[files]
synth = "$build/ldr_top/synth.v"
def = "$build/eco/ldr_top/final.def"
gds = "$build/eco/ldr_top/final.gds"

[[macro]]
name = "ldr_slice"
lef = "$build/eco/slice/views/ldr_slice.lef"
gds = "$build/eco/slice/final.gds"
lib = { slow = "$build/eco/slice/views/ldr_slice_SS.lib", typical = "$build/eco/slice/views/ldr_slice_TT.lib", fast = "$build/eco/slice/views/ldr_slice_FF.lib" }
report = "$build/signoff/ldr_slice_eco/report.json"

# The top's own logic and layout do not change in the ECO. Its final layout is the base one, so
# the start is the base netlist; scripts/check_frozen.py compares the layouts.
[frozen]
start = "$build/ldr_top/final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the ECO changes only logic inside the slices, which enter the top as hardened blocks"
