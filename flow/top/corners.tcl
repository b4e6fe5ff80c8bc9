define_corners ss ff
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBERTY_FF) {
  read_liberty -corner ff $lib
}
