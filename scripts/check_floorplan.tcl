set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# FLOW SETTINGS
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# TOP
# With CHECK_LEVEL=top the check reads the top's database (CHECK_DB) and holds it and its flow settings to
# the targets of doc/specification.rst (Floorplan, Top; Scan) and doc/integration.rst (Floorplan, Keep-out).
# CHECK_STAGE is placed or routed; a routed database also has its signal wires held to M2 to M7 and out of
# the keep-out.
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) eq "top"} {
    # TARGETS
    set route_layers {M2 M3 M4 M5 M6 M7}       ;# signals use M2 to M7 at the top, M8 and M9 carry supply only
    set die_target {1285.632 208.17}           ;# the strip, die and core alike
    set area_goal 268000.0                     ;# um2, the sign-off's goal
    set part_y 2.7                             ;# partitions stand on the ten rows of the port buffer band
    set channel_limit 10.0                     ;# at most 10 um between partitions
    set sram_y 98.256                          ;# the SRAM row
    set sram_count 18                          ;# two SRAMs for each partition's eye records, two pattern SRAMs
    set writer_gap 20.0                        ;# a pair's pin edges face across 20 um
    set sram_grid 0.432                        ;# SRAMs snap to it, so clearances and centres may be off by one step
    set keepout {844.1 118.3 1084.1 158.3}     ;# the power TSV field, to 0.1 um
    set keepout_clearance 5.0                  ;# eye SRAM pairs beside the keep-out
    set window_width 50.0                      ;# the north edge's middle window
    set window_order {{scan_in\[3[2-5]\]} pkt_in_* clk_core rst_core_n scan_clk scan_en scan_mode pkt_out_* {scan_out\[3[2-5]\]}}
    set top_chains {32 33 34 35}
    set row_height 0.27
    set place_density_ceiling [dict get $settings PLACE_DENSITY]

    # FLOW SETTINGS
    check {[dict get $settings MIN_ROUTING_LAYER] eq [lindex $route_layers 0]} "lowest routing layer [dict get $settings MIN_ROUTING_LAYER] is [lindex $route_layers 0]"
    check {[dict get $settings MAX_ROUTING_LAYER] eq [lindex $route_layers end]} "top routing layer [dict get $settings MAX_ROUTING_LAYER] is [lindex $route_layers end]"
    check {[dict get $settings MIN_CLK_ROUTING_LAYER] in $route_layers} "lowest clock routing layer [dict get $settings MIN_CLK_ROUTING_LAYER] is within M2 to M7"
    check {[dict get $settings SCAN_CHAINS] == [llength $top_chains] && [dict get $settings SCAN_FIRST_PORT] == [lindex $top_chains 0]} \
        "the top's own chains are scan_in\[[dict get $settings SCAN_FIRST_PORT]\] onwards, [dict get $settings SCAN_CHAINS] of them"

    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
        source $::env(CHECK_EDIT)
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    proc um {value} {
        return [expr {double($value) / $::dbu}]
    }
    proc box_um {box} {
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    # Overlap with area (touching edges do not count)
    proc overlaps {a b} {
        lassign $a ax1 ay1 ax2 ay2
        lassign $b bx1 by1 bx2 by2
        return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
    }
    proc fmt {box} {
        return [join [lmap value $box {format %.3f $value}] " "]
    }

    # OUTLINE AND UTILIZATION
    lassign [box_um $die] die_x1 die_y1 die_x2 die_y2
    set die_w [expr {$die_x2 - $die_x1}]
    set die_h [expr {$die_y2 - $die_y1}]
    check {abs($die_w - [lindex $die_target 0]) < 0.001 && abs($die_h - [lindex $die_target 1]) < 0.001 && $die_x1 == 0 && $die_y1 == 0} \
        [format "die %.3f x %.3f um at the origin is the planned strip of %.3f x %.3f um" $die_w $die_h {*}$die_target]
    check {[box_um $core] eq [box_um $die]} "core and die alike"
    check {$die_w * $die_h <= $area_goal} [format "die area %.0f um2 is within the goal of %.0f um2" [expr {$die_w * $die_h}] $area_goal]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match *FILLER* [$master getName]] && ![string match *DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [um [[$row getBBox] getDX]] * [um [[$row getBBox] getDY]]}]
    }
    check {$row_area > 0 && $cell_area / $row_area <= $place_density_ceiling} \
        [format "standard cells fill %.1f%% of the rows (%.0f of %.0f um2), within the placement density of %.0f%%" \
            [expr {100.0 * $cell_area / max($row_area, 1e-9)}] $cell_area $row_area [expr {100.0 * $place_density_ceiling}]]

    # PARTITIONS
    # In one row in PHY lane order along the south edge, as drawn, with channels of at most 10 um
    set parts {}
    for {set p 0} {[$block findInst u_part_$p] ne "NULL"} {incr p} {
        lappend parts [$block findInst u_part_$p]
    }
    check {[llength $parts] == 8} "eight partitions u_part_0 to u_part_7 ([llength $parts] found)"
    set part_faults {}
    set channels {}
    set previous {}
    foreach inst $parts {
        set box [box_um [$inst getBBox]]
        if {[$inst getOrient] ne "R0"} {
            lappend part_faults "[$inst getName] [$inst getOrient]"
        }
        if {abs([lindex $box 1] - $part_y) > 0.001} {
            lappend part_faults [format "%s at y = %.3f" [$inst getName] [lindex $box 1]]
        }
        if {$previous ne ""} {
            set gap [expr {[lindex $box 0] - [lindex $previous 2]}]
            lappend channels [format %.3f $gap]
            if {$gap <= 0} {
                lappend part_faults "[$inst getName] not east of the one before"
            }
        }
        set previous $box
    }
    check {![llength $part_faults]} "partitions as drawn (R0) at y = $part_y um, in order from west to east ([llength $part_faults] off: [lrange $part_faults 0 3])"
    set wide [lmap gap $channels {expr {$gap > $channel_limit ? $gap : [continue]}}]
    check {[llength $channels] == 7 && ![llength $wide]} "channels between partitions at most $channel_limit um ($channels)"
    set west_margin [expr {[lindex [box_um [[lindex $parts 0] getBBox]] 0] - $die_x1}]
    set east_margin [expr {$die_x2 - [lindex [box_um [[lindex $parts end] getBBox]] 2]}]
    check {$west_margin <= $channel_limit && $east_margin <= $channel_limit} [format "partitions within %.0f um of the west and east edges (%.3f and %.3f um)" $channel_limit $west_margin $east_margin]

    # KEEP-OUT
    # No cells, no rows within one row of it, a placement blockage and obstructions on M1 to M7 over it, and
    # nothing below M8 in it, supply or signal.
    set keep_found 0
    foreach blockage [$block getBlockages] {
        set box [box_um [$blockage getBBox]]
        if {[overlaps $box $keepout] && abs([lindex $box 0] - [lindex $keepout 0]) <= 0.05 && abs([lindex $box 2] - [lindex $keepout 2]) <= 0.05 \
            && abs([lindex $box 1] - [lindex $keepout 1]) <= 0.05 && abs([lindex $box 3] - [lindex $keepout 3]) <= 0.05} {
            set keep_found 1
            set keep_box $box
        }
    }
    check {$keep_found} "a placement blockage at the keep-out [fmt $keepout] um"
    if {!$keep_found} {
        set keep_box $keepout
    }
    set obstructed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set inner [box_um $box]
        if {[lindex $inner 0] <= [lindex $keep_box 0] + 0.001 && [lindex $inner 1] <= [lindex $keep_box 1] + 0.001 \
            && [lindex $inner 2] >= [lindex $keep_box 2] - 0.001 && [lindex $inner 3] >= [lindex $keep_box 3] - 0.001} {
            lappend obstructed [[$box getTechLayer] getName]
        }
    }
    set unobstructed [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $obstructed ? [continue] : $layer}}]
    check {![llength $unobstructed]} "routing obstructions over the keep-out on M1 to M7 ([llength $unobstructed] missing: $unobstructed)"
    set row_zone [list [lindex $keep_box 0] [expr {[lindex $keep_box 1] - $row_height}] [lindex $keep_box 2] [expr {[lindex $keep_box 3] + $row_height}]]
    set rows_in {}
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $row_zone]} {
            lappend rows_in [$row getName]
        }
    }
    check {![llength $rows_in]} "no row in the keep-out or the row either side of it ([llength $rows_in] found: [lrange $rows_in 0 3])"
    set cells_in {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $keep_box]} {
            lappend cells_in [$inst getName]
        }
    }
    check {![llength $cells_in]} "no cell or macro in the keep-out ([llength $cells_in] found: [lrange $cells_in 0 3])"
    proc low_layer {layer} {
        return [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] < 8 : [[$layer getLowerLayer] getRoutingLevel] < 8}]
    }
    set low_supply {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$box getTechLayer]
                }
                if {[low_layer $layer] && [overlaps [box_um $box] $keep_box]} {
                    lappend low_supply "[$net getName] [$layer getName]"
                }
            }
        }
    }
    check {![llength $low_supply]} "no supply shape below M8 in the keep-out ([llength $low_supply] found: [lrange [lsort -unique $low_supply] 0 3])"

    # SIGNAL ROUTES
    # Held to M2 to M7 and out of the keep-out, once routed.
    set routed 0
    set low_signal {}
    set off_layers {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set routed 1
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                set box [$shape cget -shape]
                set layer [$shape cget -layer]
                if {[$box isVia] && [$box getTechVia] ne "NULL"} {
                    set layers [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]]
                } else {
                    set layers [list $layer]
                }
                foreach one $layers {
                    if {[$one getName] ni $route_layers && [$one getName] ne "M1"} {
                        lappend off_layers "[$net getName] [$one getName]"
                    }
                    if {[$one getRoutingLevel] < 8 && [overlaps [box_um $box] $keep_box]} {
                        lappend low_signal "[$net getName] [$one getName]"
                    }
                }
            }
        }
    }
    if {$::env(CHECK_STAGE) eq "routed"} {
        check {$routed} "the routed database has signal wires"
        check {![llength $off_layers]} "signal wires on M2 to M7 and pin stubs on M1 ([llength $off_layers] shapes off: [lrange [lsort -unique $off_layers] 0 3])"
        check {![llength $low_signal]} "no signal wire in the keep-out ([llength $low_signal] shapes: [lrange [lsort -unique $low_signal] 0 3])"
    } else {
        puts "INFO signal wires not judged before routing ([expr {$routed ? {some nets routed} : {none routed}}])"
    }

    # SRAMS
    # Eye pairs over their partition's centre, or beside the keep-out on their partition's side, 5 um clear;
    # pattern pair at the middle; the west SRAM of a pair mirrored (MY), the east one as drawn, pin edges
    # facing across the writer gap; all on the SRAM row.
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && ![string match u_part_* [$inst getName]]} {
            lappend srams $inst
        }
    }
    check {[llength $srams] == $sram_count} "$sram_count SRAMs ([llength $srams] found)"
    set pairs {}
    foreach inst $srams {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_eye_(\d+)\.u_sram_([01])\.u_ram$} $name -> p g]} {
            dict set pairs eye_$p $g $inst
        } elseif {[regexp {^u_pattern\.u_pat_([we])\.u_ram$} $name -> side]} {
            dict set pairs pattern [expr {$side eq "w" ? 0 : 1}] $inst
        } else {
            dict set pairs unknown $name $inst
        }
    }
    set sram_faults {}
    set orient_faults {}
    set place_faults {}
    dict for {pair members} $pairs {
        if {$pair eq "unknown" || [dict size $members] != 2 || ![dict exists $members 0] || ![dict exists $members 1]} {
            lappend sram_faults "$pair: [dict keys $members]"
            continue
        }
        set west [dict get $members 0]
        set east [dict get $members 1]
        if {[$west getOrient] ne "MY"} {
            lappend orient_faults "[$west getName] [$west getOrient] (west, MY)"
        }
        if {[$east getOrient] ne "R0"} {
            lappend orient_faults "[$east getName] [$east getOrient] (east, R0)"
        }
        set wbox [box_um [$west getBBox]]
        set ebox [box_um [$east getBBox]]
        foreach box [list $wbox $ebox] inst [list $west $east] {
            if {abs([lindex $box 1] - $sram_y) > 0.001} {
                lappend place_faults [format "%s at y = %.3f" [$inst getName] [lindex $box 1]]
            }
        }
        set gap [expr {[lindex $ebox 0] - [lindex $wbox 2]}]
        if {$gap < $writer_gap - 1e-6 || $gap > $writer_gap + $sram_grid + 1e-6} {
            lappend place_faults [format "%s gap %.3f um" $pair $gap]
        }
        set centre [expr {([lindex $wbox 0] + [lindex $ebox 2]) / 2}]
        if {$pair eq "pattern"} {
            set target [expr {($die_x1 + $die_x2) / 2}]
        } else {
            set pbox [box_um [[$block findInst u_part_[string range $pair 4 end]] getBBox]]
            set target [expr {([lindex $pbox 0] + [lindex $pbox 2]) / 2}]
        }
        if {abs($centre - $target) <= $sram_grid} {
            continue
        }
        # Beside the keep-out, on the partition's side of it, with 5 um of clearance
        set keep_centre [expr {([lindex $keep_box 0] + [lindex $keep_box 2]) / 2}]
        if {$pair ne "pattern" && $target < $keep_centre} {
            set clearance [expr {[lindex $keep_box 0] - [lindex $ebox 2]}]
        } elseif {$pair ne "pattern"} {
            set clearance [expr {[lindex $wbox 0] - [lindex $keep_box 2]}]
        } else {
            set clearance -1
        }
        if {$clearance < $keepout_clearance - $sram_grid || $clearance > $keepout_clearance + $sram_grid} {
            lappend place_faults [format "%s centred at %.3f um, not over %.3f um nor 5 um beside the keep-out (%.3f um)" $pair $centre $target $clearance]
        }
    }
    check {![llength $sram_faults]} "SRAMs in eight eye pairs and one pattern pair ([llength $sram_faults] off: [lrange $sram_faults 0 3])"
    check {![llength $orient_faults]} "west SRAM of each pair mirrored (MY), east one as drawn (R0) ([llength $orient_faults] off: [lrange $orient_faults 0 3])"
    check {![llength $place_faults]} "SRAM pairs on the row at y = $sram_y um, $writer_gap um apart, over their partition or 5 um beside the keep-out ([llength $place_faults] off: [lrange $place_faults 0 3])"

    # PINS
    # PHY ports on the south edge on M3, under their own partition; every other port on the north edge on M5,
    # a partition's controller ports and chain ends over it, the rest in the middle window in order.
    set part_span {}
    foreach inst $parts {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        dict set part_span [string range [$inst getName] 7 end] [list $x1 $x2]
    }
    set middle_x [expr {($die_x1 + $die_x2) / 2}]
    set window [list [expr {$middle_x - $window_width / 2}] [expr {$middle_x + $window_width / 2}]]
    set side_faults {}
    set over_faults {}
    set window_pins {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend side_faults "$name unplaced"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        lassign [box_um $box] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set layer [[$box getTechLayer] getName]
        if {[regexp {^phy(\d+)_} $name -> p]} {
            if {$y1 != $die_y1 || $layer ne "M3"} {
                lappend side_faults "$name on $layer at y = [format {%.3f to %.3f} $y1 $y2] (south, M3)"
            }
            if {![dict exists $part_span $p] || $x < [lindex [dict get $part_span $p] 0] || $x > [lindex [dict get $part_span $p] 1]} {
                lappend over_faults [format "%s at x = %.3f" $name $x]
            }
            continue
        }
        if {$y2 != $die_y2 || $layer ne "M5"} {
            lappend side_faults "$name on $layer at y = [format {%.3f to %.3f} $y1 $y2] (north, M5)"
        }
        set p ""
        if {[regexp {^ctl(\d+)_} $name -> p]} {
        } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit] && $bit < 32} {
            set p [expr {$bit / 4}]
        }
        if {$p ne ""} {
            if {![dict exists $part_span $p] || $x < [lindex [dict get $part_span $p] 0] || $x > [lindex [dict get $part_span $p] 1] \
                || ($x > [lindex $window 0] && $x < [lindex $window 1])} {
                lappend over_faults [format "%s at x = %.3f" $name $x]
            }
        } else {
            lappend window_pins [list $x $name]
        }
    }
    check {![llength $side_faults]} "PHY ports on the south edge on M3, every other port on the north edge on M5 ([llength $side_faults] off: [lrange $side_faults 0 3])"
    check {![llength $over_faults]} "PHY ports under, controller ports and chain ends over their own partition, clear of the middle window ([llength $over_faults] off: [lrange $over_faults 0 3])"
    set window_faults {}
    set previous -1
    set rank_of {}
    foreach item [lsort -real -index 0 $window_pins] {
        lassign $item x name
        if {$x < [lindex $window 0] || $x > [lindex $window 1]} {
            lappend window_faults [format "%s at x = %.3f outside the window" $name $x]
        }
        set rank -1
        foreach pattern $window_order {
            if {[string match $pattern $name]} {
                set rank [lsearch -exact $window_order $pattern]
                break
            }
        }
        if {$rank < 0} {
            lappend window_faults "$name has no place in the window"
        } elseif {$rank < $previous} {
            lappend window_faults [format "%s at x = %.3f out of order" $name $x]
        } else {
            set previous $rank
        }
    }
    check {![llength $window_faults]} [format "the middle %.0f um window (%.3f to %.3f um) holds the top's chain ends, packets, clocks, reset and scan controls in order ([llength $window_faults] off: %s)" \
        $window_width {*}$window [lrange $window_faults 0 3]]

    # CHAINS
    # The top's own chains from scan_in[32..35] to scan_out[32..35] through its scan flops (spares aside),
    # buffers, inverters and delay cells; bits 4p to 4p + 3 from the ports through partition p's chains.
    proc driver_iterm {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }
    proc single_input {inst} {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
    # Walks back from a net to the port or macro pin that starts it, counting scan flops
    proc walk_back {net} {
        set length 0
        while {$net ne "NULL"} {
            set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
            if {[llength $ports]} {
                return [list port [lindex $ports 0] $length]
            }
            set iterm [driver_iterm $net]
            if {$iterm eq "NULL"} {
                return [list open [$net getName] $length]
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                return [list pin "[$inst getName]/[[$iterm getMTerm] getName]" $length]
            }
            if {[string match SDF* [$master getName]]} {
                set next [$inst findITerm SI]
                incr length
            } elseif {[string match DLL* [$master getName]] || [string match DHL* [$master getName]]} {
                set next [$inst findITerm D]
            } else {
                set next [single_input $inst]
            }
            if {$next eq "NULL" || [$next getNet] eq "NULL"} {
                return [list open [$inst getName] $length]
            }
            set net [$next getNet]
        }
        return [list open NULL $length]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            incr scan_flops
        }
    }
    set lengths {}
    set broken {}
    foreach bit $top_chains {
        set bterm [$block findBTerm "scan_out\[$bit\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend broken "scan_out\[$bit\] missing"
            continue
        }
        lassign [walk_back [$bterm getNet]] kind start length
        lappend lengths $length
        if {$kind ne "port" || $start ne "scan_in\[$bit\]"} {
            lappend broken "scan_out\[$bit\] from $kind $start"
        }
    }
    set part_broken {}
    foreach inst $parts {
        set p [string range [$inst getName] 7 end]
        for {set k 0} {$k < 4} {incr k} {
            set bit [expr {4 * $p + $k}]
            # Into the partition: its scan_in pin hangs on the top's port
            set iterm [$inst findITerm "scan_in\[$k\]"]
            lassign [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {open none 0} : [walk_back [$iterm getNet]]}] kind start length
            if {$kind ne "port" || $start ne "scan_in\[$bit\]" || $length} {
                lappend part_broken "[$inst getName]/scan_in\[$k\] from $kind $start"
            }
            # Out of it: the top's port hangs on its scan_out pin
            set bterm [$block findBTerm "scan_out\[$bit\]"]
            lassign [expr {$bterm eq "NULL" ? {open none 0} : [walk_back [$bterm getNet]]}] kind start length
            if {$kind ne "pin" || $start ne "[$inst getName]/scan_out\[$k\]" || $length} {
                lappend part_broken "scan_out\[$bit\] from $kind $start"
            }
        }
    }
    check {![llength $broken]} "the top's [llength $top_chains] chains run from scan_in to scan_out ([join $broken {, }])"
    set chained [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
    check {$chained == $scan_flops} "every scan flop of the top is on one of its chains ($chained of $scan_flops; lengths $lengths)"
    set mean [expr {[llength $lengths] ? double($chained) / [llength $lengths] : 0}]
    check {$mean > 0 && ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) <= 0.02 * $mean} "the top's chains of equal length within 2%"
    check {![llength $part_broken]} "ports 4p to 4p + 3 through partition p's chains ([llength $part_broken] off: [lrange $part_broken 0 3])"

    puts "$failures checks failed"
    exit [expr {$failures > 0}]
}
set metals {M1 M2 M3 M4 M5}
check {[dict get $settings MAX_ROUTING_LAYER] in $metals} "top routing layer [dict get $settings MAX_ROUTING_LAYER] is within M1 to M5"
check {[dict get $settings MIN_ROUTING_LAYER] in $metals} "lowest routing layer [dict get $settings MIN_ROUTING_LAYER] is within M1 to M5"
check {[dict get $settings SCAN_CHAINS] == 4} "four scan chains are asked for"

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
set stage $::env(CHECK_STAGE)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
if {$stage eq "floorplan"} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
    check {abs($utilization - 68.0) <= 2.0} [format "utilization at floorplan %.1f%% is within 68 +/- 2%%" $utilization]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 2.0) <= 0.02} [format "outline %.2f x %.2f um is 2:1 (%.3f)" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return {}
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc pin_x {block name} {
    set box [pin_box $block $name]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc bits {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set found {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend found "$name\[$bit\]"
    }
    return $found
}

# PIN SIDES AND LAYERS
set wrong_side {}
set high_layer {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $block $name]
    if {$box eq ""} {
        lappend wrong_side $name
        continue
    }
    set edge [expr {[string match phy_* $name] ? [$die yMin] : [$die yMax]}]
    if {[$box yMin] != $edge && [$box yMax] != $edge} {
        lappend wrong_side $name
    }
    if {[[$box getTechLayer] getName] ni $::metals} {
        lappend high_layer $name
    }
}
check {![llength $wrong_side]} "PHY pins on the south edge, core pins on the north edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
check {![llength $high_layer]} "signal pins on M1 to M5 ([llength $high_layer] above: [lrange $high_layer 0 4])"

# LANE ORDER
set out_of_order {}
foreach group {0 1} {
    set previous -1
    set lanes [llength [bits $block phy_wdata$group]]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach kind {wdata rdata redge} {
            set x [pin_x $block "phy_$kind$group\[$lane\]"]
            if {$x <= $previous} {
                lappend out_of_order "phy_$kind$group\[$lane\]"
            }
            set previous $x
        }
        if {$lane == $lanes / 2 - 1} {
            set middle_west $previous
        }
        if {$lane == $lanes / 2} {
            set middle_east [pin_x $block "phy_wdata$group\[$lane\]"]
        }
    }
    foreach name [list phy_tsv_clk_w$group phy_wclk$group phy_wvalid$group phy_rstrobe$group phy_rvalid$group phy_rseq$group phy_rdie$group] {
        foreach bit [bits $block $name] {
            set x [pin_x $block $bit]
            if {$x <= $middle_west || $x >= $middle_east} {
                lappend out_of_order $bit
            }
        }
    }
    dict set span $group [list [pin_x $block "phy_wdata$group\[0\]"] [pin_x $block "phy_redge$group\[[expr {$lanes - 1}]\]"]]
}
foreach name {phy_tsv_clk phy_rst_n phy_cmd_valid phy_cmd_op phy_cmd_lane phy_cmd_code} {
    foreach bit [bits $block $name] {
        set x [pin_x $block $bit]
        if {$x <= [lindex [dict get $span 0] 1] || $x >= [lindex [dict get $span 1] 0]} {
            lappend out_of_order $bit
        }
    }
}
check {![llength $out_of_order]} "PHY pins in lane order, group 0 west and group 1 east ([llength $out_of_order] out of order: [lrange $out_of_order 0 4])"

set north_order {}
set previous -1
foreach pattern {ctl_* bc_* cfg_* rec_* seq_* rst_core_n {scan_en scan_mode scan_in* scan_out*}} {
    set xs {}
    foreach bterm [$block getBTerms] {
        foreach one $pattern {
            if {[string match $one [$bterm getName]]} {
                lappend xs [pin_x $block [$bterm getName]]
            }
        }
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $previous} {
        lappend north_order $pattern
    }
    set previous [lindex $xs end]
}
foreach bus {ctl_wr_data ctl_rd_data bc_w_data bc_e_data} {
    set previous -1
    foreach bit [bits $block $bus] {
        set x [pin_x $block $bit]
        if {$x <= $previous} {
            lappend north_order $bit
        }
        set previous $x
    }
}
check {![llength $north_order]} "north pins grouped as ctl, bc, cfg, rec, seq, resets, scan, buses in bit order ([llength $north_order] out of order: [lrange $north_order 0 4])"

# The two clock pins straddle the middle of the north edge, within 2 um of it.
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set off_middle {}
foreach name {clk_core scan_clk} {
    set x [pin_x $block $name]
    if {abs($x - $middle_x) > 2 * $dbu} {
        lappend off_middle [format "%s at %.2f" $name [expr {$x / double($dbu)}]]
    }
}
check {![llength $off_middle]} [format "clock pins within 2 um of the north edge's middle %.2f um ([llength $off_middle] off: %s)" [expr {$middle_x / double($dbu)}] [join $off_middle ", "]]

# LAUNCH AND CAPTURE FLOPS
proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}
proc single_output {inst} {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc launch_flop {net} {
    while {$net ne "NULL"} {
        set inst [driver_inst $net]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [single_input $inst]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return NULL
}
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

set reach 5.0
set far {}
set missing {}
set worst 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^phy_(wdata|wvalid)[01]} $name]} {
        set flop [launch_flop [$bterm getNet]]
        set flops [expr {$flop eq "NULL" ? {} : [list $flop]}]
    } elseif {[regexp {^phy_(rdata|redge|rvalid|rseq|rdie)[01]} $name]} {
        set flops [capture_flops [$bterm getNet]]
    } else {
        continue
    }
    if {![llength $flops]} {
        lappend missing $name
    }
    set box [pin_box $block $name]
    foreach flop $flops {
        set cell [$flop getBBox]
        set dx [expr {(([$cell xMin] + [$cell xMax]) - ([$box xMin] + [$box xMax])) / 2.0 / $dbu}]
        set dy [expr {(([$cell yMin] + [$cell yMax]) - ([$box yMin] + [$box yMax])) / 2.0 / $dbu}]
        set distance [expr {hypot($dx, $dy)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $reach} {
            lappend far "$name ([format %.1f $distance] um)"
        }
    }
}
check {![llength $missing]} "every PHY lane port has a launch or capture flop ([llength $missing] without: [lrange $missing 0 4])"
check {![llength $far]} [format "launch and capture flops within %.0f um of their pins, worst %.1f um (%d farther: %s)" $reach $worst [llength $far] [lrange $far 0 3]]

# SCAN CHAINS
# Each chain is walked back from scan_out through buffers, inverters, lockup latches and the
# scan inputs of the flops, and must end at its own scan_in.
# Spare flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set state unstitched
    while {1} {
        if {[$net getBTerms] ne "" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
            set state stitched
            break
        }
        set inst [driver_inst $net]
        if {$inst eq "NULL"} break
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set next [$inst findITerm SI]
            incr length
        } elseif {[string match DLL* $master] || [string match DHL* $master]} {
            set next [$inst findITerm D]
        } else {
            set next [single_input $inst]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} break
        set net [$next getNet]
    }
    lappend lengths $length
    if {$state ne "stitched"} {
        lappend broken "chain $chain $state"
    }
}
# The chains are stitched after the first global placement, so a floorplan has none yet.
if {$stage eq "floorplan"} {
    puts "INFO scan chains: [join $broken {, }]"
    puts "$failures checks failed"
    exit [expr {$failures > 0}]
}
check {![llength $broken]} "four scan chains from scan_in to scan_out ([join $broken {, }])"
set chained [tcl::mathop::+ {*}$lengths]
check {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops; lengths $lengths)"
set mean [expr {double($chained) / [llength $lengths]}]
check {$mean > 0 && ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) <= 0.02 * $mean} "chains of equal length within 2%"

puts "$failures checks failed"
if {$failures} {
    exit 1
}
