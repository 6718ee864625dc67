source [file join [file dirname [info script]] flat_load.tcl]

source [file join [file dirname [info script]] check_procs.tcl]

proc short_path {path} {
    format "%-60s %-60s %9.1f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

if {$flat_dev} {
    fault "the top's SPEF was left out (FLAT_DEV_NO_TOP_SPEF=1), so these figures are no result"
}

# PARASITICS
# A SPEF that misses the netlist leaves wires without load, and the slack looks better than it is.
# A driver whose wires reach only some of its loads marks a net where the two levels' wires were
# not joined. Drivers without wires are expected only where nothing is connected.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set annotation [read_text $out/annotation.txt]
set wires "parasitics: not read"
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fault "parasitic annotation could not be read"
} else {
    set bare {}
    set unknown 0
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] == 0} {
            incr unknown
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {$unknown} {
        fault "$unknown drivers in the annotation report could not be found"
    }
    set wires "parasitics: $unannotated drivers without wires, [llength $bare] of them with loads, $partial with wires in part"
    if {$partial > 0} {
        fault "$partial drivers have wires to only some of their loads (annotation.txt)"
    }
    if {[llength $bare] > 0} {
        fault "[llength $bare] drivers with loads have no wires, such as [lindex $bare 0]"
    }
}

# SLACK BY PATH GROUP AND BY CLOCK
# {worst total count} of the setup (max) or hold (min) paths that the options select, or nothing
# where they select none. An endpoint counts once a group.
proc slack_figures {kind selection} {
    set worst_paths [find_timing_paths -path_delay $kind {*}$selection -sort_by_slack]
    if {[llength $worst_paths] == 0} {
        return {}
    }
    set worst [tcl::mathfunc::min {*}[lmap path $worst_paths { get_property $path slack }]]
    set failing [find_timing_paths -path_delay $kind {*}$selection -group_path_count 1000000 -slack_max 0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total [llength $failing]]
}

set row_format "%-16s %10s %12s %8s   %10s %12s %8s"
set clock_names [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]]

# Each clock's group holds the paths that it captures. The shared groups hold recovery and removal,
# set_max_delay and gating checks, whatever their clocks. The timer reads an unknown group name
# as every path, so the names are taken from its own list.
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach clock $clock_names {
    if {$clock ni $groups} {
        fault "$clock has no path group"
    }
}
set shared [lsort [lmap group $groups { expr {$group in $clock_names ? [continue] : $group} }]]
set group_rows {}
foreach group [concat $clock_names $shared] {
    set row [list $group]
    foreach kind {max min} check {setup hold} {
        if {[catch {slack_figures $kind [list -path_group [list $group]]} figures]} {
            fault "$check paths of $group could not be found: $figures"
            lappend row ? ? ?
        } elseif {[llength $figures] == 0} {
            # A clock that times nothing has lost its constraints or its network.
            if {$group in $clock_names} {
                fault "$group captures no $check path"
            }
            lappend row - - -
        } else {
            lassign $figures worst total count
            lappend row [format %.1f $worst] [format %.1f $total] $count
            if {$worst < 0} {
                fault "$check of $group: worst slack [format %.1f $worst] ps, $count endpoints failing"
            }
        }
    }
    lappend group_rows $row
}

# By capture clock over every group, so that a clock's share of the shared groups shows too.
set clock_rows {}
foreach clock $clock_names {
    set row [list $clock]
    foreach kind {max min} check {setup hold} {
        if {[catch {slack_figures $kind [list -to [get_clocks $clock]]} figures]} {
            fault "$check paths to $clock could not be found: $figures"
            lappend row ? ? ?
        } elseif {[llength $figures] == 0} {
            lappend row - - -
        } else {
            lassign $figures worst total count
            lappend row [format %.1f $worst] [format %.1f $total] $count
        }
    }
    lappend clock_rows $row
}

set summary [open $out/summary.txt w]
puts $summary "flat timing of tcal_top, $flat_mode mode, $flat_corner corner"
puts $summary $wires
foreach title {"by path group" "by capture clock, all groups"} rows [list $group_rows $clock_rows] {
    puts $summary ""
    puts $summary $title
    puts $summary [format $row_format {} setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach row $rows {
        puts $summary [format $row_format {*}$row]
    }
}

# WORST PATHS
foreach kind {max min} title {setup hold} {
    puts $summary ""
    puts $summary "ten worst $title paths"
    puts $summary [format "%-60s %-60s %9s" startpoint endpoint slack]
    set paths [find_timing_paths -path_delay $kind -group_path_count 10 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    if {[llength $ranked] == 0} {
        fault "no $title path was found"
    }
    foreach entry [lrange $ranked 0 9] {
        puts $summary [short_path [lindex $entry 1]]
    }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out/hold_paths.rpt

# UNCONSTRAINED ENDPOINTS
# The ports of the forwarded clocks are clock sources, so they are listed here but carry no data.
check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
set listed [read_text $out/unconstrained.txt]
set endpoints [lmap line [split $listed \n] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }]
if {[regexp {There are (\d+) unconstrained endpoints} $listed -> count]} {
    if {$count != [llength $endpoints]} {
        fault "unconstrained endpoints: $count counted but [llength $endpoints] listed"
    }
} elseif {[string trim $listed] ne ""} {
    fault "the list of unconstrained endpoints could not be read"
}
puts $summary ""
puts $summary "[llength $endpoints] unconstrained endpoints (all in unconstrained.txt)"
foreach endpoint [lrange $endpoints 0 19] {
    puts $summary "  $endpoint"
}

# VERDICT
puts $summary ""
foreach text $faults {
    puts $summary "FAIL $text"
}
if {[llength $faults]} {
    puts $summary "FAIL flat timing $flat_mode $flat_corner: [llength $faults] faults"
} else {
    puts $summary "PASS flat timing $flat_mode $flat_corner"
}
close $summary
puts [read_text $out/summary.txt]
exit [expr {[llength $faults] ? 1 : 0}]
