source $::env(PART_FLOW)/lanes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# FLOPS AND THEIR PINS
# Launch flops drive phy_wdata and phy_wvalid, capture flops take phy_rdata, phy_redge,
# phy_rvalid, phy_rseq and phy_rdie on D. Both are traced from the ports.
set targets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[regexp {^phy_(wdata|wvalid)[01]} $name]} {
        set flop [launch_flop $net]
        set flops [expr {$flop eq "NULL" ? {} : [list $flop]}]
    } elseif {[regexp {^phy_(rdata|redge|rvalid|rseq|rdie)[01]} $name]} {
        set flops [capture_flops $net]
    } else {
        continue
    }
    if {![llength $flops]} {
        utl::warn FLW 920 "No register found at port $name."
    }
    foreach flop $flops {
        if {![dict exists $targets $flop]} {
            dict set targets $flop [pin_x $bterm]
        }
    }
}

# STRIP ROWS
# The strip is the lowest rows of the core. Each row keeps its taken spans, the taps first.
set strip_rows 8
set rows [lrange [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]] 0 [expr {$strip_rows - 1}]]

set taken {}
foreach row $rows {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    dict set taken $row $spans
}

# Cells may not sit under the M3 supply straps, which cross every row of the strip.
set straps [m3_strap_spans $block]
foreach row $rows {
    dict set taken $row [concat [dict get $taken $row] $straps]
}

# PLACEMENT
# Flops go in pin order. Each takes the row where it lands nearest its pin, counting one
# row height as much as one micron of sideways distance.
set row_cost [expr {$dbu}]
set order [lsort -integer -stride 2 -index 1 $targets]
foreach {flop pin} $order {
    set width [[$flop getMaster] getWidth]
    set target [expr {$pin - $width / 2}]
    set chosen {}
    set level 0
    foreach row $rows {
        set gap [nearest_gap $row [dict get $taken $row] $target $width]
        if {[llength $gap]} {
            set cost [expr {[lindex $gap 1] + $level * $row_cost}]
            if {![llength $chosen] || $cost < [lindex $chosen 2]} {
                set chosen [list $row [lindex $gap 0] $cost]
            }
        }
        incr level
    }
    if {![llength $chosen]} {
        utl::error FLW 921 "No room in the south strip for [$flop getName]."
    }
    lassign $chosen row x
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    dict lappend taken $row [list $x [expr {$x + $width}]]
}

utl::info FLW 922 "Placed [dict size $targets] launch and capture flops in the south strip."
