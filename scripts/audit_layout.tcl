foreach lib $::env(AUDIT_LIBS) {
    read_liberty $lib
}
read_db $::env(AUDIT_DB)
set block [ord::get_db_block]
if {[info exists ::env(AUDIT_EDIT)] && $::env(AUDIT_EDIT) ne ""} {
    source $::env(AUDIT_EDIT)
}

# CONSTRAINTS
# The constraints as written, so that a line that matches nothing is reported against its own file.
foreach sdc $::env(AUDIT_SDC) {
    read_sdc $sdc
}
check_setup -verbose

# FORWARDED CLOCKS
# A port that carries a generated clock is a clock source, timed through the data it forwards,
# so the timer's list of outputs without a delay is no finding for it.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            puts "AUDIT clock_port [get_property $source full_name]"
        }
    }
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
