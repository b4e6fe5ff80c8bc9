# PATH CLASSES OF A SAVED DATABASE
# A placed source is timed with ideal clocks and estimated wires, a routed one with its tree and
# its SPEF, at the corner that LIBERTY gives.
#   CLASS_SOURCE  a database (.odb)       CLASS_SPEF  its SPEF, or empty for a placed one
#   CLASS_OUT     the report to write     CLASS_LABEL a name for the report's head
source flow/slice/read.tcl
source flow/slice/path_classes.tcl
read_db $::env(CLASS_SOURCE)
if {$::env(CLASS_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(CLASS_SPEF)
} else {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
path_classes $::env(CLASS_OUT) $::env(CLASS_LABEL)
