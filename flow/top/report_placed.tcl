set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(CORNER_NAME)
set name [expr {$mode eq "func" ? $::env(STAGE) : "$::env(STAGE)_$mode"}]
if {$corner ne "slow"} {
  append name _$corner
}

# DESIGN AT ONE CORNER
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(STAGE).odb

# The timer sees extracted wires only once they are read back as SPEF. They are read ahead of the
# constraints, which take the port budgets' reference register from the arrivals at that time.
source $::env(PLATFORM_DIR)/setRC.tcl
# The routed stage is extracted as the sign-off does (flow/common/extract.tcl), from its DEF.
if {[string match 6_* $::env(STAGE)]} {
  exec env EXTRACT_DEF=$results/$::env(STAGE).def EXTRACT_SPEF=$reports/${name}.spef $::env(EXTRACT_EXE) \
    -no_splash -no_init -threads $::env(NUM_CORES) -exit $::env(TOP_ROOT)/flow/common/extract.tcl \
    > $reports/${name}.extract.log 2>@1
  read_spef $reports/${name}.spef
}

# After the tree, port budgets count from the mean arrival at the registers.
if {$::env(STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}
# On the extracted final layout the budgets on reference pins are set as the sign-off counts them.
if {[string match 6_* $::env(STAGE)]} {
  source $::env(TOP_ROOT)/flow/common/reference_budgets.tcl
}
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE) ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {[string match 5_* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} elseif {![string match 6_* $::env(STAGE)]} {
  estimate_parasitics -placement
}

if {$mode eq "func" && $corner eq "slow"} {
  write_def $results/$::env(STAGE).def
}

# SLACK BY CLOCK
set summary [open $reports/${name}_timing.txt w]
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
puts [exec cat $reports/${name}_timing.txt]

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/${name}_paths.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 40 -format end > $reports/${name}_core_ends.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/${name}_hold_paths.rpt

# WRITE GROUPS
# Worst setup and hold slack of each write group against its forwarded clock.
if {$mode eq "func"} {
  set windows [open $reports/${name}_write_groups.txt w]
  puts $windows [format "%-12s %10s %10s" group setup_ps hold_ps]
  foreach port [lsort -dictionary [lmap port [get_ports phy*_wclk*] { get_name $port }]] {
    regexp {phy(\d)_wclk(\d)} $port -> partition group
    set lanes [get_ports "phy${partition}_wdata${group}* phy${partition}_wvalid$group"]
    set setup [get_property [lindex [find_timing_paths -to $lanes -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $lanes -path_delay min -sort_by_slack] 0] slack]
    puts $windows [format "%-12s %10.1f %10.1f" clk_wfwd${partition}_$group $setup $hold]
  }
  close $windows
}

# BROADCAST STAGES
# Stage 2 runs from the register beside the pattern SRAMs to a hub, stage 3 from a hub into a partition.
if {$mode eq "func"} {
  set hub_cells [get_cells {u_bc_hub_w.* u_bc_hub_e.*}]
  report_checks -to $hub_cells -path_delay max -group_path_count 4 -digits 1 > $reports/${name}_broadcast.rpt
  report_checks -from $hub_cells -path_delay max -group_path_count 4 -digits 1 >> $reports/${name}_broadcast.rpt
}

# SCAN ENABLE TREE
# Cells between the port and the scan flops, the most of them in series, the largest fanout and the
# slowest slew at a scan enable pin. Case analysis holds scan_en, so it is lifted to see the slews.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set nets [list [get_nets -of_objects [get_ports scan_en]]]
  set depth 0
  set cells 0
  set widest 0
  set flops 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set widest [expr {max($widest, [llength $loads])}]
      foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "SE"} {
          incr flops
        } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
          incr cells
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
    if {[llength $nets]} {
      incr depth
    }
  }
  set slew 0.0
  foreach pin [get_pins -hierarchical */SE] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set summary [open $reports/${name}_scan_enable.txt w]
  puts $summary [format "scan_en: %d scan flops under %d cells, at most %d in series, fanout at most %d, slew at most %.1f ps" \
    $flops $cells $depth $widest $slew]
  close $summary
  puts [exec cat $reports/${name}_scan_enable.txt]
  set_case_analysis 1 [get_ports scan_en]
}

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area

# CORE CLOCK TREE
# Insertion and skew of clk_core at the top's registers and SRAMs and, through the views' own insertion,
# at the partitions' registers: first with the derates, then without them, as built.
if {$mode eq "func" && $::env(STAGE) ne "3_place"} {
  report_clock_latency -include_internal_latency -clock clk_core > $reports/${name}_clock.rpt
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x128]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x128]
  report_clock_latency -include_internal_latency -clock clk_core >> $reports/${name}_clock.rpt
}
