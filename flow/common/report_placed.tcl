set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER_NAME)

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $results/$stage.odb

# Behind the tree the port budgets count from the mean clock arrival.
set built [expr {![string match {[23]_*} $stage]}]
if {$built} {
    set ::clock_tree_built 1
}

# One corner alone, with the constraints as written rather than as the flow saved them.
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
    set_propagated_clock [all_clocks]
}
# The final stage reads the SPEF that the Makefile extracted as the sign-off does.
if {[string match 6_* $stage]} {
    if {![info exists ::env(STAGE_SPEF)] || ![file readable $::env(STAGE_SPEF)]} {
        puts "ERROR: the final stage needs STAGE_SPEF, the extracted wires"
        exit 1
    }
    read_spef $::env(STAGE_SPEF)
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# The open tools read the layout from DEF.
if {$corner eq "slow"} {
    write_def $results/$stage.def
}

# TIMING BY CLOCK
set clocks {clk_core clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1 clk_wfwd0 clk_wfwd1}
set summary [open $reports/${stage}_timing_$corner.txt w]
puts $summary "$stage at $corner"
puts $summary [format "%-10s %10s %12s %8s %10s %12s %8s" clock wns_ps tns_ps failing hold_ps hold_tns failing]
foreach clock $clocks {
    set line [format "%-10s" $clock]
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 -sort_by_slack -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay $delay -path_group $clock -sort_by_slack]
        set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        append line [format " %10.1f %12.1f %8d" $slack $total [llength $paths]]
    }
    puts $summary $line
}
close $summary
puts [exec cat $reports/${stage}_timing_$corner.txt]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${stage}_paths_$corner.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_paths_$corner.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 30 -format end > $reports/${stage}_core_ends_$corner.rpt
report_design_area

# Figures of the design's own, such as the skew of port groups.
if {[info exists ::env(STAGE_REPORT_TCL)]} {
    source $::env(STAGE_REPORT_TCL)
}
