foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Physical cells carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
