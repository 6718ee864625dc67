set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# DESIGN AT SS
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(STAGE).odb
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_def $results/$::env(STAGE).def

# SLACK BY CLOCK
set summary [open $reports/$::env(STAGE)_timing.txt w]
puts $summary [format "%-12s %10s %12s %8s %10s" clock wns_ps tns_ps failing hold_ps]
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
  set failing [find_timing_paths -path_group $clock -group_path_count 100000 -sort_by_slack -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $clock -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "-"}]
  set early [find_timing_paths -path_group $clock -path_delay min -sort_by_slack]
  set hold [expr {[llength $early] ? [get_property [lindex $early 0] slack] : "-"}]
  puts $summary [format "%-12s %10s %12.1f %8d %10s" $clock $wns $tns [llength $failing] $hold]
}
close $summary
puts [exec cat $reports/$::env(STAGE)_timing.txt]

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/$::env(STAGE)_paths.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 40 -format end > $reports/$::env(STAGE)_core_ends.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/$::env(STAGE)_hold_paths.rpt

# BROADCAST STAGES
# Stage 2 runs from the register beside the pattern SRAMs to a hub, stage 3 from a hub into a partition.
set hub_cells [get_cells {u_bc_hub_w.* u_bc_hub_e.*}]
report_checks -to $hub_cells -path_delay max -group_path_count 4 -digits 1 > $reports/$::env(STAGE)_broadcast.rpt
report_checks -from $hub_cells -path_delay max -group_path_count 4 -digits 1 >> $reports/$::env(STAGE)_broadcast.rpt

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area
