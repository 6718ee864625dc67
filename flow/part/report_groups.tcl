# WRITE AND READ GROUPS
# A write lane's late and early skew is how far its data may pass the forwarded edge, the
# window of 30 ps less its setup or hold slack, derates and pessimism removal included.
# A read lane's offset is its data delay from the pin to the capture flop less the strobe's
# insertion at that flop, on the early paths that hold is checked on.
set read_input_delay 250.0

set table [open $reports/${stage}_groups_$corner.txt w]
puts $table "$stage at $corner"
puts $table [format "%-7s %6s %12s %12s" group lanes late_skew early_skew]
foreach group {0 1} {
    set late {}
    set early {}
    foreach port [get_ports [list "phy_wdata${group}[*]" phy_wvalid$group]] {
        set setup [lindex [find_timing_paths -to $port -path_delay max] 0]
        set hold [lindex [find_timing_paths -to $port -path_delay min] 0]
        lappend late [expr {30.0 - [get_property $setup slack]}]
        lappend early [expr {30.0 - [get_property $hold slack]}]
    }
    puts $table [format "write%-2d %6d %12.1f %12.1f" $group [llength $late] \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early]]
}

puts $table ""
puts $table [format "%-7s %6s %10s %10s %10s %12s %12s" group flops offset_min offset_max mean spread_low spread_high]
foreach group {0 1} {
    set offsets {}
    set insertions {}
    foreach port [get_ports [list "phy_rdata${group}[*]" "phy_redge${group}[*]" phy_rvalid$group "phy_rseq${group}[*]" "phy_rdie${group}[*]"]] {
        foreach path [find_timing_paths -from $port -path_delay min -group_path_count 8 -endpoint_path_count 1] {
            set data [expr {[$path data_arrival_time] * 1e12 - $read_input_delay}]
            set strobe [expr {[$path target_clk_delay] * 1e12}]
            lappend offsets [expr {$data - $strobe}]
            lappend insertions $strobe
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $table [format "read%-3d %6d %10.1f %10.1f %10.1f %12.1f %12.1f" $group [llength $offsets] \
        $low $high $mean [expr {$low - $mean}] [expr {$high - $mean}]]
    puts $table [format "        strobe insertion at the capture flops %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions]]
}

# CLOCK INSERTION AND SKEW
# Read at every register clock pin of each functional clock, without derates. This comes
# last, because it takes the derates off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $table ""
puts $table [format "%-10s %8s %12s %12s %8s" clock sinks latency_min latency_max skew]
foreach clock {clk_core clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1} {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lappend latencies [get_property $pin arrival_max_rise]
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts $table [format "%-10s %8d %12.1f %12.1f %8.1f" $clock [llength $latencies] $low $high [expr {$high - $low}]]
}
close $table
puts [exec cat $reports/${stage}_groups_$corner.txt]
