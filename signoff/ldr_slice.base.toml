design = "designs/ldr_slice.json"

[files]
synth = "$build/slice/synth.v"
def = "$build/slice/final.def"
gds = "$build/slice/final.gds"

