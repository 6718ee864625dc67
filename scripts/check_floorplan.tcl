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
