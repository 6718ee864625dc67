foreach lib $::env(AUDIT_LIBS) {
    read_liberty $lib
}
read_db $::env(AUDIT_DB)
set block [ord::get_db_block]
if {[info exists ::env(AUDIT_EDIT)] && $::env(AUDIT_EDIT) ne ""} {
    source $::env(AUDIT_EDIT)
}

# CONSTRAINTS AND ENDPOINTS OF EACH MODE
# One mode at a time, as written, so that a line that matches nothing is reported against its own
# file. Naming a mode makes the timer time that mode alone; read side by side, each with a scene of
# its own, the second mode's setup check missed an output without a delay. The setup check lists
# each endpoint with a check that the mode leaves untimed, and the endpoint report lists those that
# the mode times at all.
proc ::report_lines {command} {
    set channel [file tempfile path]
    close $channel
    {*}$command > $path
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $path
    return $lines
}
set modes {func shift}
set untimed_in {}
set timed [dict create]
set clock_ports [dict create]
foreach mode $modes {
    set files $::env(AUDIT_[string toupper $mode]_SDC)
    if {![llength $files]} {
        error "no constraints for mode $mode"
    }
    set_mode $mode
    puts "AUDIT mode $mode"
    foreach sdc $files {
        read_sdc $sdc
    }
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating

    set listed 0
    set untimed_here 0
    foreach line [::report_lines {check_setup -verbose -unconstrained_endpoints}] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listed 1
        } elseif {$listed && [regexp {^  (\S+)$} $line -> name]} {
            lappend untimed_in $name
            incr untimed_here
        } elseif {[string trim $line] ne ""} {
            error "unread line in the setup check of mode $mode: $line"
        }
    }

    set timed_here [dict create]
    foreach line [::report_lines {report_checks -path_delay min_max -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -no_line_splits}] {
        if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} {
            dict set timed_here $name 1
        }
    }
    if {![dict size $timed_here]} {
        error "mode $mode times no endpoint"
    }
    set timed [dict merge $timed $timed_here]
    puts "AUDIT mode $mode timed [dict size $timed_here] with_untimed_check $untimed_here"

    # A port that carries a generated clock is a clock source, timed through the data it
    # forwards, so the timer's list of outputs without a delay is no finding for it.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                dict set clock_ports [get_property $source full_name] 1
            }
        }
    }
}

# An input of a hardened block that its timing view gives no check is no endpoint: only a wire
# reaches it.
set untimed {}
set block_inputs 0
foreach name [lsort -unique $untimed_in] {
    if {[dict exists $timed $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin direction] eq "input"
        && [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]
        && [lsearch -exact -not [lmap edge [get_timing_edges -to $pin] {$edge role}] wire] < 0} {
        incr block_inputs
        continue
    }
    lappend untimed $name
}
puts "AUDIT block_inputs_without_check $block_inputs"

# scripts/check_flow.py reads the endpoints that neither mode times from these lines, and only in
# the plural.
puts "There are [llength $untimed] unconstrained endpoints."
foreach name $untimed {
    puts "  $name"
}

foreach port [dict keys $clock_ports] {
    puts "AUDIT clock_port $port"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    puts "AUDIT placement fail $message"
} else {
    puts "AUDIT placement ok"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid and clear of every other macro.
set core [$block getCoreArea]
set grid [[[$block getDb] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {![$inst isFixed]} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        puts "AUDIT macro [$inst getName] [join $faults {, }]"
        incr illegal
    }
}
puts "AUDIT macros [llength $macros] illegal $illegal"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            puts "AUDIT supply open [$inst getName] [[$iterm getMTerm] getName]"
            incr open
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
        puts "AUDIT supply grid [$net getName] $message"
        incr open
    }
}
puts "AUDIT supply_open $open"

# ROUTING
# Before detailed routing no net has a wire, so the count is only taken from then on. A port drawn
# over the pin of a block that it alone reaches needs no wire: their shapes overlap on one layer.
proc ::abutted {net} {
    if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
        return 0
    }
    set iterm [lindex [$net getITerms] 0]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        return 0
    }
    foreach pin [[lindex [$net getBTerms] 0] getBPins] {
        foreach box [$pin getBoxes] {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne [$box getTechLayer]} continue
                    set transform [[$iterm getInst] getTransform]
                    set shape [odb::Rect]
                    $shape init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                    $transform apply $shape
                    if {[$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax]
                        && [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}
if {$::env(AUDIT_ROUTED)} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL" && ![::abutted $net]} {
            puts "AUDIT unrouted [$net getName]"
            incr unrouted
        }
    }
    puts "AUDIT unrouted_nets $unrouted"
}
