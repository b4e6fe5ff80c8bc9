# The stages guide the proof and leave the netlist as the flow's synthesis writes it.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist -stages $::env(STAGES) {*}$args
}

source tools/synth.tcl
