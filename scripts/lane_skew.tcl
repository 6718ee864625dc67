set write_budget 30.0
set read_budget 40.0

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc required_files {name} {
    set paths [required $name]
    foreach path $paths {
        if {![file readable $path]} {
            puts "FAIL $name: $path is missing"
            exit 1
        }
    }
    return $paths
}

set level [required LANE_SKEW_LEVEL]
set out [required LANE_SKEW_OUT]
file mkdir $out

# LOAD
if {$level eq "top"} {
    source [file join [file dirname [info script]] flat_load.tcl]
    set design tcal_top
    set partitions {0 1 2 3 4 5 6 7}
    set no_top_wires $flat_dev
} elseif {$level eq "part"} {
    set flat_corner [required FLAT_CORNER]
    foreach lib [required_files FLAT_LIBS] {
        read_liberty $lib
    }
    foreach lef [required_files FLAT_LEFS] {
        read_lef $lef
    }
    read_verilog [required_files FLAT_PART_NETLIST]
    link_design tcal_part
    set ::clock_tree_built 1
    read_sdc [required_files FLAT_SDC]
    set_propagated_clock [all_clocks]
    read_spef [required_files FLAT_PART_SPEF]
    set design tcal_part
    set partitions {{}}
    set no_top_wires 0
} else {
    puts "FAIL LANE_SKEW_LEVEL is $level, not top or part"
    exit 1
}
set corner $flat_corner

# A test case may change the loaded design here, before anything is measured.
if {[info exists ::env(LANE_SKEW_EDIT)] && $::env(LANE_SKEW_EDIT) ne ""} {
    source [required_files LANE_SKEW_EDIT]
    puts "edited by $::env(LANE_SKEW_EDIT)"
}

# ARRIVALS
# Late takes the later of the rising and falling arrival, early the earlier one. An
# unreached pin reads as infinite and comes back empty.
proc arrival {object delay edges} {
    set values {}
    foreach edge $edges {
        set value [get_property $object arrival_${delay}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return ""
        }
        lappend values $value
    }
    if {$delay eq "max"} {
        return [tcl::mathfunc::max {*}$values]
    }
    return [tcl::mathfunc::min {*}$values]
}

proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

# lane record: name, late and early offset, or a reason why it was not measured
set lanes [dict create]
set groups {}
set lane_counts [dict create]

# A group's lanes are the ports on its buses as the netlist has them, counted against the
# expected names. An expected name without a port is still listed, so that it is reported.
proc group_lanes {group expected patterns} {
    set found {}
    foreach port [get_ports -quiet $patterns] {
        lappend found [get_full_name $port]
    }
    set names $expected
    set extra {}
    foreach name [lsort -dictionary $found] {
        if {$name ni $expected} {
            lappend names $name
            lappend extra $name
        }
    }
    dict set ::lane_counts $group [list [llength $expected] [llength $found] $extra]
    return $names
}

# WRITE GROUPS
# Offset is the data's arrival at its port less the forwarded clock's arrival at its own
# port, both from the same rising edge of the TSV clock.
foreach p $partitions {
    set prefix [expr {$p eq "" ? "phy_" : "phy${p}_"}]
    set label [expr {$p eq "" ? "" : "phy$p."}]
    foreach g {0 1} {
        set tsv_clock [expr {$p eq "" ? "clk_tsv_w$g" : "clk_tsv$p"}]
        set group ${label}write$g
        set forward_clock [expr {$p eq "" ? "clk_wfwd$g" : "clk_wfwd${p}_$g"}]
        lappend groups [list $group write $write_budget]
        set forward_port [get_ports -quiet ${prefix}wclk$g]
        set clock_late ""
        set clock_early ""
        if {$forward_port ne ""} {
            set clock_late [arrival $forward_port max rise]
            set clock_early [arrival $forward_port min rise]
        }

        set expected {}
        for {set i 0} {$i < 64} {incr i} {
            lappend expected "${prefix}wdata$g\[$i\]"
        }
        lappend expected ${prefix}wvalid$g
        set names [group_lanes $group $expected "${prefix}wdata$g* ${prefix}wvalid$g"]

        foreach name $names {
            set port [get_ports -quiet $name]
            if {$forward_port eq ""} {
                dict set lanes $group $name [list missing "no port ${prefix}wclk$g"]
                continue
            }
            if {$clock_late eq "" || $clock_early eq ""} {
                dict set lanes $group $name [list missing "no clock arrival at ${prefix}wclk$g"]
                continue
            }
            if {$port eq ""} {
                dict set lanes $group $name [list missing "no such port"]
                continue
            }
            set reason ""
            foreach delay {max min} {
                set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
                if {$path eq ""} {
                    set reason "no $delay path is timed to it"
                    break
                }
                set launch [clock_name $path startpoint]
                set capture [clock_name $path endpoint]
                if {$launch ne $tsv_clock || $capture ne $forward_clock} {
                    set reason "its $delay path runs from $launch to $capture, not $tsv_clock to $forward_clock"
                    break
                }
            }
            set data_late [arrival $port max {rise fall}]
            set data_early [arrival $port min {rise fall}]
            if {$reason eq "" && ($data_late eq "" || $data_early eq "")} {
                set reason "no arrival"
            }
            if {$reason ne ""} {
                dict set lanes $group $name [list missing $reason]
                continue
            }
            dict set lanes $group $name [list measured [expr {$data_late - $clock_late}] [expr {$data_early - $clock_early}]]
        }
    }
}

# READ GROUPS
# Offset is the data's delay from its port to the capture flop's D pin less the strobe's
# delay from its port to that flop's clock pin. Every read lane is captured on the strobe.
foreach p $partitions {
    set prefix [expr {$p eq "" ? "phy_" : "phy${p}_"}]
    set label [expr {$p eq "" ? "" : "phy$p."}]
    foreach g {0 1} {
        set group ${label}read$g
        set strobe_clock [expr {$p eq "" ? "clk_rstb$g" : "clk_rstb${p}_$g"}]
        lappend groups [list $group read $read_budget]
        set strobe_port [get_ports -quiet ${prefix}rstrobe$g]

        set expected {}
        foreach {bus width} {rdata 64 redge 64 rseq 4 rdie 3} {
            for {set i 0} {$i < $width} {incr i} {
                lappend expected "${prefix}$bus$g\[$i\]"
            }
        }
        lappend expected ${prefix}rvalid$g
        set names [group_lanes $group $expected \
            "${prefix}rdata$g* ${prefix}redge$g* ${prefix}rseq$g* ${prefix}rdie$g* ${prefix}rvalid$g"]

        foreach name $names {
            set port [get_ports -quiet $name]
            if {$strobe_port eq ""} {
                dict set lanes $group $name [list missing "no port ${prefix}rstrobe$g"]
                continue
            }
            if {$port eq ""} {
                dict set lanes $group $name [list missing "no such port"]
                continue
            }
            set ends {}
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 4 -endpoint_path_count 1] {
                if {[clock_name $path startpoint] eq $strobe_clock && [clock_name $path endpoint] eq $strobe_clock} {
                    lappend ends [get_property $path endpoint]
                }
            }
            if {[llength $ends] != 1} {
                dict set lanes $group $name [list missing "[llength $ends] flops on $strobe_clock are timed from it, not one"]
                continue
            }
            set data_pin [lindex $ends 0]
            if {[llength [find_timing_paths -from $port -to $data_pin -path_delay min]] == 0} {
                dict set lanes $group $name [list missing "no min path is timed to [get_full_name $data_pin]"]
                continue
            }
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $data_pin] -filter "is_clock"]
            if {[llength $clock_pin] != 1} {
                dict set lanes $group $name [list missing "[get_full_name $data_pin] has no single clock pin"]
                continue
            }
            set values {}
            foreach delay {max min} {
                lappend values [arrival $data_pin $delay {rise fall}] [arrival $port $delay {rise fall}] \
                    [arrival $clock_pin $delay rise] [arrival $strobe_port $delay rise]
            }
            if {[lsearch -exact $values ""] >= 0} {
                dict set lanes $group $name [list missing "no arrival at [get_full_name $data_pin] or its clock pin"]
                continue
            }
            lassign $values d_late p_late c_late s_late d_early p_early c_early s_early
            dict set lanes $group $name [list measured \
                [expr {($d_late - $p_late) - ($c_late - $s_late)}] \
                [expr {($d_early - $p_early) - ($c_early - $s_early)}]]
        }
    }
}

# JUDGE
# Write lanes are judged on their offset, read lanes on their offset from the group's mean.
set table [open $out/lane_skew_${level}_$corner.txt w]
set csv [open $out/lane_skew_${level}_$corner.csv w]
puts $csv "level,corner,group,lane,late_ps,early_ps,late_judged_ps,early_judged_ps,result,note"

puts $table "Lane skew of $design at $corner, [llength $groups] groups"
puts $table "write: data arrival less forwarded clock arrival at the ports, judged as is"
puts $table "read: data delay less strobe delay from the ports to the capture flop, judged from the group mean"
puts $table ""
puts $table [format "%-13s %-5s %5s %8s %8s %8s %8s  %-20s %8s %6s  %s" \
    group edge lanes min_ps max_ps mean_ps spread worst_lane worst_ps budget result]

# A table from a run without the top's wires says so on every row, so that no summary takes it.
set row_note [expr {$no_top_wires ? "top parasitics not read" : ""}]
set failed_groups 0
set failed_lanes 0
set missing_lanes {}
set group_faults {}
set missing_groups {}
set miscounted_groups {}
set measured_total 0
foreach entry $groups {
    lassign $entry group kind budget
    set records [dict get $lanes $group]
    set measured [dict filter $records script {name record} {expr {[lindex $record 0] eq "measured"}}]
    set missing [dict filter $records script {name record} {expr {[lindex $record 0] eq "missing"}}]
    incr measured_total [dict size $measured]
    dict for {name record} $missing {
        lappend missing_lanes "$name ([lindex $record 1])"
        # Quoted, because a reason can hold a comma.
        set note [string map {\" \"\"} [lindex $record 1]]
        puts $csv "$level,$corner,$group,$name,,,,,UNMEASURED,\"$note\""
    }

    set bad_lanes {}
    set judged_by_lane [dict create]
    set group_pass [expr {[dict size $missing] == 0 && [dict size $measured] > 0}]

    # LANE COUNT
    lassign [dict get $lane_counts $group] expected_count found_count extra
    if {[dict size $measured] == 0} {
        lappend missing_groups $group
        lappend group_faults "FAIL group $group is missing: $found_count of its $expected_count lanes found, none measured"
    } elseif {$found_count != $expected_count || [llength $extra] > 0} {
        set group_pass 0
        lappend miscounted_groups $group
        set fault "FAIL group $group has $found_count lanes, expected $expected_count"
        if {[llength $extra] > 0} {
            append fault ", not expected: [join [lrange $extra 0 7] {, }]"
            if {[llength $extra] > 8} {
                append fault " and [expr {[llength $extra] - 8}] more"
            }
        }
        lappend group_faults $fault
    }

    foreach side {late early} column {1 2} {
        set offsets {}
        dict for {name record} $measured {
            lappend offsets [lindex $record $column]
        }
        if {[llength $offsets] == 0} {
            puts $table [format "%-13s %-5s %5d %8s %8s %8s %8s  %-20s %8s %6.0f  %s" \
                $group $side 0 - - - - - - $budget FAIL]
            continue
        }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set center [expr {$kind eq "read" ? $mean : 0.0}]

        set worst_lane ""
        set worst 0.0
        set side_pass $group_pass
        dict for {name record} $measured {
            set judged [expr {[lindex $record $column] - $center}]
            dict lappend judged_by_lane $name $judged
            if {$worst_lane eq "" || abs($judged) > abs($worst)} {
                set worst_lane $name
                set worst $judged
            }
            if {abs($judged) > $budget} {
                set side_pass 0
                if {$name ni $bad_lanes} {
                    lappend bad_lanes $name
                }
            }
        }
        if {!$side_pass} {
            set group_pass 0
        }
        puts $table [format "%-13s %-5s %5d %8.1f %8.1f %8.1f %8.1f  %-20s %8.1f %6.0f  %s" \
            $group $side [llength $offsets] $low $high $mean [expr {$high - $low}] \
            $worst_lane $worst $budget [expr {$side_pass ? "PASS" : "FAIL"}]]
    }

    dict for {name record} $measured {
        lassign $record status late early
        lassign [dict get $judged_by_lane $name] late_judged early_judged
        set result [expr {$name in $bad_lanes ? "FAIL" : "PASS"}]
        puts $csv [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%s,%s" $level $corner $group $name \
            $late $early $late_judged $early_judged $result $row_note]
    }
    incr failed_lanes [llength $bad_lanes]
    if {!$group_pass} {
        incr failed_groups
    }
}
close $csv

# VERDICT
puts $table ""
foreach fault $group_faults {
    puts $table $fault
}
foreach lane [lrange $missing_lanes 0 19] {
    puts $table "UNMEASURED $lane"
}
if {[llength $missing_lanes] > 20} {
    puts $table "UNMEASURED and [expr {[llength $missing_lanes] - 20}] more lanes, listed in lane_skew_${level}_$corner.csv"
}
if {$failed_groups == 0 && $measured_total > 0} {
    set verdict "$measured_total lanes in budget"
} else {
    set verdict "$failed_lanes lanes out of budget, [llength $missing_lanes] not measured, $failed_groups of [llength $groups] groups failing"
    if {[llength $missing_groups] > 0} {
        append verdict ", missing [join $missing_groups {, }]"
    }
    if {[llength $miscounted_groups] > 0} {
        append verdict ", lane count off in [join $miscounted_groups {, }]"
    }
}
# Without the top's wires nothing is a result, whatever the lanes show.
if {$no_top_wires} {
    puts $table "FAIL lane skew of $design at $corner: no result, the top's parasitics were not read (FLAT_DEV_NO_TOP_SPEF=1), $verdict"
} elseif {$failed_groups == 0 && $measured_total > 0} {
    puts $table "PASS lane skew of $design at $corner: $verdict"
} else {
    puts $table "FAIL lane skew of $design at $corner: $verdict"
}
close $table
puts [exec cat $out/lane_skew_${level}_$corner.txt]

if {$failed_groups > 0 || $measured_total == 0 || $no_top_wires} {
    exit 1
}
