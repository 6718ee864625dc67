proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return NULL
}

proc single_output {inst} {
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $outputs] == 1} {
        return [lindex $outputs 0]
    }
    return NULL
}

# The flop that drives an output port, through buffers and inverters.
proc launch_flop {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [single_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
}

# The flops whose data pin an input port reaches, through buffers and inverters.
proc capture_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        } elseif {[single_input $inst] ne "NULL"} {
            set output [single_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend flops {*}[capture_flops [$output getNet]]
            }
        }
    }
    return $flops
}

# The spans of the M3 supply straps, which cross every row of the strip: cells may not sit under them.
proc m3_strap_spans {block} {
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
                if {[[$sbox getTechLayer] getName] eq "M3"} {
                    lappend straps [list [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }
    return [lsort -unique $straps]
}

# The start of the free stretch of at least width nearest to target, and its distance.
proc nearest_gap {row spans target width} {
    set box [$row getBBox]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set best {}
    set left $origin
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span start end
        set right $start
        set x [expr {max($left, min($target, $right - $width))}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x + $width <= $right} {
            set distance [expr {abs($x - $target)}]
            if {![llength $best] || $distance < [lindex $best 1]} {
                set best [list $x $distance]
            }
        }
        set left [expr {max($left, $end)}]
    }
    return $best
}
