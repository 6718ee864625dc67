set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER_NAME)

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $results/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage takes the SPEF that was extracted as the sign-off does (VIEWS_SPEF), and hands
# it on beside the views. A routed trial stage is extracted here by the router, earlier stages
# are estimated. The timer sees extracted wires only once they are read back as SPEF.
if {[string match 6_* $stage]} {
    if {![info exists ::env(VIEWS_SPEF)] || ![file readable $::env(VIEWS_SPEF)]} {
        puts "ERROR: the final stage needs VIEWS_SPEF, the extracted wires"
        exit 1
    }
    file copy -force $::env(VIEWS_SPEF) $views/tcal_part_$corner.spef
    read_spef $views/tcal_part_$corner.spef
} elseif {[string match {5_[23]_*} $stage] || [string match 5_route $stage]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/tcal_part_$corner.spef
    read_spef $views/tcal_part_$corner.spef
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name tcal_part_$corner $views/tcal_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tcal_part.lef
}
