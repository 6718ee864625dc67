# PORT BUDGETS ON A REFERENCE PIN, AS THE SIGN-OFF COUNTS THEM
# The router's timer reads a budget's -reference_pin like a capture clock: an output is due by the
# pin's early arrival for setup and by its late one for hold. The sign-off's timer does the reverse
# (late for setup, early for hold); an input launches at the late arrival for setup and the early one
# for hold in both. On the controller and packet outputs that put the router's figures about 50 ps
# short of the sign-off's at SS (pkt_out_data[11] on one layout: +24.0 ps against +75.0 ps).
#
# Sourced before the constraints by a session with one corner loaded and its extracted wires read (the
# flat timing check and the top's final reports), this sets each budget on a reference pin as a plain
# one: the reference register's arrival at that time is added to an input's delay and taken from an
# output's, each side (-max, -min) with its own arrival.
proc ::reference_budget {command arguments} {
    set reference ""
    set sides {}
    set value ""
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -reference_pin { incr i; set reference [lindex $arguments $i] }
            -max - -min { lappend sides $word }
            -clock { incr i; lappend rest -clock [lindex $arguments $i] }
            default {
                if {$value eq "" && [string is double -strict $word]} {
                    set value $word
                } else {
                    lappend rest $word
                }
            }
        }
    }
    if {$reference eq ""} {
        return [::plain_$command {*}$arguments]
    }
    if {$value eq "" || ![llength $rest]} {
        error "$command: cannot read the delay and ports of '$arguments'"
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set flags [lrange $rest 0 end-1]
    if {"-add_delay" ni $flags} {
        lappend flags -add_delay
    }
    foreach side $sides {
        set arrival [lindex [get_property $reference [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]] 0]
        if {$arrival eq "" || [string match *inf* $arrival]} {
            error "$command: reference pin [get_full_name $reference] has no $side arrival"
        }
        set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        ::plain_$command $side {*}$flags $delay [lindex $rest end]
    }
}
foreach command {set_input_delay set_output_delay} {
    if {[info commands ::plain_$command] eq ""} {
        rename ::$command ::plain_$command
    }
    proc ::$command {args} "::reference_budget $command \$args"
}
