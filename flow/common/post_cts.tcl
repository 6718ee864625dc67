# Port budgets count from the mean clock arrival at the registers, which the constraints
# only see once the tree is built, so they are read again before timing repair.
if {[info exists ::env(SHIFT_SDC)]} {
    source [file join [file dirname [info script]] shift_mode.tcl]
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $::env(POST_CTS_SDC)
    set_propagated_clock [all_clocks]
}

repair_timing_helper
detailed_placement
