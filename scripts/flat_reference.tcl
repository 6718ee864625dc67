# Port budgets of a flat session count from the mean clock arrival of the top's own registers, as
# they do when the top is timed alone. Sourced right after the sign-off's budget helpers, whose mean
# would take in every partition's registers too.
proc at_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_part_* $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set early [lindex [get_property $pin arrival_min_rise] 0]
        set late [lindex [get_property $pin arrival_max_rise] 0]
        if {$early eq "" || $late eq "" || [string match *inf* "$early$late"]} {
            continue
        }
        lappend arrivals [list $pin [expr {($early + $late) / 2}]]
    }
    # A clock that no register of the top takes (the TSV clocks) counts from its port, as the top
    # alone has it.
    if {![llength $arrivals]} {
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set nearest [lindex $arrivals 0]
    foreach entry $arrivals {
        if {abs([lindex $entry 1] - $mean) < abs([lindex $nearest 1] - $mean)} {
            set nearest $entry
        }
    }
    puts [format "flat budget reference of %s: %s at %.1f ps, the mean of %d top registers %.1f ps" \
        $clock [get_full_name [lindex $nearest 0]] [lindex $nearest 1] [llength $arrivals] $mean]
    return [list -clock $clock -reference_pin [lindex $nearest 0]]
}

# The router's timer reads a budget's reference pin otherwise than the sign-off's does; the budgets
# are set as the sign-off counts them (flow/common/reference_budgets.tcl).
source [file join [file dirname [info script]] .. flow common reference_budgets.tcl]
