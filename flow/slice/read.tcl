foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
