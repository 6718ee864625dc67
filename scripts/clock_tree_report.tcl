source [file join [file dirname [info script]] flat_load.tcl]

source [file join [file dirname [info script]] check_procs.tcl]

if {$flat_dev} {
    fault "the top's SPEF was left out (FLAT_DEV_NO_TOP_SPEF=1), so these figures are no result"
}

# PARASITICS
# A driver whose wires reach only some of its loads marks a net where the two levels' wires were not
# joined, and the arrivals behind it are too early.
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fault "parasitic annotation could not be read"
    set unannotated ?
} elseif {$partial > 0} {
    fault "$partial drivers have wires to only some of their loads"
}

# TARGETS
# One line a clock pattern with its insertion and skew limits in ps, or - where only a report is
# wanted. The first line that matches a clock counts, and a clock that matches none is a fault.
set targets {}
foreach line [split [read_text $::env(CLOCK_TREE_TARGETS)] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3 || [lsearch -not -regexp [lrange $line 1 2] {^(-|\d+(\.\d+)?)$}] >= 0} {
        fault "target line not understood: $line"
        continue
    }
    lappend targets $line
}
if {[llength $targets] == 0} {
    fault "no targets in $::env(CLOCK_TREE_TARGETS)"
}

proc target_of {clock} {
    foreach entry $::targets {
        if {[string match [lindex $entry 0] $clock]} {
            return [lrange $entry 1 2]
        }
    }
    return {}
}

# SINK LATENCY
# Early and late arrival of the clock's rising edge at a pin, derates included. The pin's own rise
# and fall properties would mix in arrivals from the falling edge, so the timer's report is read.
# Every clock of both modes rises at 0, so the arrival is the latency.
proc sink_latency {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set number {-?[0-9.]+}
    if {[regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]
        || [regexp "\\($clock \\^\\) r \[-:\]+ f ($number):($number)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Worst skew between launch and capture flops of timed paths, uncertainty and CRPR included.
proc path_skew {clock kind} {
    with_output_to_variable text [list report_clock_skew -$kind -clock [get_clocks $clock] -digits 1]
    if {[regexp "(-?\[0-9.\]+) $kind skew" $text -> skew]} {
        return $skew
    }
    if {[string match "*No launch/capture paths found*" $text]} {
        return -
    }
    fault "$kind skew of $clock could not be read"
    return ?
}

# CLOCKS
set table [open $out/clock_tree.txt w]
puts $table [format "%-12s %6s %9s %9s %9s %8s %7s %7s %8s %8s %8s  %s" clock sinks min_ps insert_ps skew_ps \
    late_sk ins_max skew_max setup_sk hold_sk slew_ps verdict]
set memories 0
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
    set limits [target_of $clock]
    if {[llength $limits] == 0} {
        fault "$clock has no line in the targets"
        set limits {- -}
    }
    lassign $limits insertion_limit skew_limit

    # Register clock pins, the SRAMs' left out. A forwarded clock drives no register at the top,
    # and its sink is the port that it leaves by.
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            incr memories
            continue
        }
        lappend sinks $pin
    }
    if {[llength $sinks] == 0 && [get_property [get_clocks $clock] is_generated]} {
        set sinks [get_property [get_clocks $clock] sources]
    }
    if {[llength $sinks] == 0} {
        fault "$clock reaches no register"
        continue
    }

    set earliest Inf
    set latest -Inf
    set earliest_late Inf
    set slew 0.0
    set unread 0
    set launch_late {}
    set other_late {}
    foreach pin $sinks {
        set latency [sink_latency $clock $pin]
        if {[llength $latency] == 0} {
            incr unread
            continue
        }
        lassign $latency early late
        if {[string match */u_launch* [get_full_name $pin]]} {
            lappend launch_late $late
        } else {
            lappend other_late $late
        }
        if {$early < $earliest} {
            set earliest $early
            set first [get_full_name $pin]
        }
        set earliest_late [expr {min($earliest_late, $late)}]
        if {$late > $latest} {
            set latest $late
            set last [get_full_name $pin]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$unread} {
        fault "$clock: no rising-edge arrival at $unread of [llength $sinks] sinks"
        continue
    }
    set skew [expr {$latest - $earliest}]
    set late_skew [expr {$latest - $earliest_late}]
    set setup_skew [path_skew $clock setup]
    set hold_skew [path_skew $clock hold]

    set verdict ok
    if {$insertion_limit ne "-" && $latest > $insertion_limit} {
        set verdict over
        fault "$clock insertion [format %.1f $latest] ps over $insertion_limit ps at $last"
    }
    # Global skew is judged without the derates' spread, and the skew of timed pairs with derates and
    # reconvergence credit, both against the same limit.
    if {$skew_limit ne "-" && $late_skew > $skew_limit} {
        set verdict over
        fault "$clock global skew [format %.1f $late_skew] ps without derates over $skew_limit ps"
    }
    set pair_skew [expr {max([string is double -strict $setup_skew] ? abs($setup_skew) : 0,
        [string is double -strict $hold_skew] ? abs($hold_skew) : 0)}]
    if {$skew_limit ne "-" && $pair_skew > $skew_limit} {
        set verdict over
        fault "$clock skew of a timed pair [format %.1f $pair_skew] ps with derates over $skew_limit ps"
    }
    if {$insertion_limit eq "-" && $skew_limit eq "-"} {
        set verdict report
    }
    puts $table [format "%-12s %6d %9.1f %9.1f %9.1f %8.1f %7s %7s %8s %8s %8.1f  %s" $clock [llength $sinks] \
        $earliest $latest $skew $late_skew $insertion_limit $skew_limit $setup_skew $hold_skew $slew $verdict]
    puts $table [format "%-12s   earliest %s, latest %s" "" $first $last]
    # A TSV domain holds its write groups' launch flops, which the top feeds through a pin of their own.
    if {[llength $launch_late]} {
        set launch_mean [expr {[tcl::mathop::+ {*}$launch_late] / [llength $launch_late]}]
        set other_mean [expr {[tcl::mathop::+ {*}$other_late] / max(1, [llength $other_late])}]
        puts $table [format "%-12s   %d launch flops at %.1f to %.1f ps (mean %.1f), %d other registers at mean %.1f ps" "" \
            [llength $launch_late] [tcl::mathfunc::min {*}$launch_late] [tcl::mathfunc::max {*}$launch_late] $launch_mean \
            [llength $other_late] $other_mean]
    }
}
close $table

# NOTES AND VERDICT
set notes [open $out/clock_tree.txt a]
puts $notes ""
puts $notes "$flat_mode mode, $flat_corner corner. Arrivals of the rising edge at every register clock pin,"
puts $notes "min early and insertion late, derates included. skew_ps is global skew: latest late less"
puts $notes "earliest early over all sinks of the clock. late_sk is the same over late arrivals alone,"
puts $notes "without the derates' spread. A forwarded clock's one sink is its port, so its skew is only"
puts $notes "that spread. setup_sk and hold_sk are the worst skew between launch and capture flops of"
puts $notes "timed paths, with uncertainty and CRPR. slew_ps is the largest transition at a sink."
puts $notes "A TSV clock's sinks include its write groups' launch flops, whose late arrivals are listed apart."
puts $notes "Judged: insert_ps against ins_max, and late_sk and the larger of setup_sk and hold_sk against skew_max."
puts $notes "$memories SRAM clock pins are left out. $unannotated drivers have no wires (flat-timing lists those with loads)."
foreach text $faults {
    puts $notes "FAIL $text"
}
if {[llength $faults]} {
    puts $notes "FAIL clock trees $flat_mode $flat_corner: [llength $faults] faults"
} else {
    puts $notes "PASS clock trees $flat_mode $flat_corner"
}
close $notes
puts [read_text $out/clock_tree.txt]
exit [expr {[llength $faults] ? 1 : 0}]
