foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# With CORNERS set, each corner reads its own list from LIBERTY_<corner>.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIBERTY_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIBERTY) {
        read_liberty $lib
    }
}
