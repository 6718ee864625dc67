proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Report lines also go to a file of their own, away from the router's messages.
set report [open [env_or VT_REPORT /dev/null] w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

set level [env_or VT_LEVEL ""]
set design [env_or VT_DESIGN ""]
set limit [env_or VT_LIMIT 32]
if {$level eq "" || $design eq ""} {
    say "FAIL VT_LEVEL and VT_DESIGN must be set"
    exit 1
}
if {![file readable $design]} {
    say "FAIL $level: $design is missing"
    exit 1
}

# LAYOUT
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [env_or VT_LEFS ""] {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]

# CELLS BY FLAVOUR
# Physical cells are told by their LEF class (CORE SPACER holds the fillers and the decaps,
# CORE WELLTAP the taps), macros by class BLOCK. Tie cells count as standard cells.
set flavours {R RVT L LVT SL SLVT}
set counts [dict create RVT 0 LVT 0 SLVT 0]
set physical [dict create tap 0 filler 0 decap 0 other 0]
set macros [dict create]
set unparsed [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr macros $name
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        switch -glob $name {
            TAPCELL* {dict incr physical tap}
            FILLER* {dict incr physical filler}
            DECAP* {dict incr physical decap}
            default {dict incr physical other}
        }
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        dict incr counts [dict get $flavours $suffix]
    } else {
        dict incr unparsed $name
    }
}

proc report {title counts limit} {
    set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
    say $title
    say [format "  %-6s %9s %7s" flavour cells share]
    foreach flavour {RVT LVT SLVT} {
        set count [dict get $counts $flavour]
        set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
        say [format "  %-6s %9d %6.1f%%" $flavour $count $share]
    }
    set slvt [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]
    if {$cells == 0} {
        say "FAIL $title: no standard cells found"
        return 1
    }
    if {$slvt > $limit} {
        say [format "FAIL %s: SLVT %.1f%% is above %s%%" $title $slvt $limit]
        return 1
    }
    say [format "PASS %s: SLVT %.1f%% is within %s%%" $title $slvt $limit]
    return 0
}

# REPORT
set failures 0
set module [$block getName]
say "$module from $design"
say "excluded physical cells: [dict get $physical tap] taps, [dict get $physical filler] fillers,\
      [dict get $physical decap] decaps, [dict get $physical other] other"
say "excluded macros: [expr {[dict size $macros] ? $macros : {none}}]"
if {[dict size $unparsed]} {
    say "FAIL masters of no known flavour: $unparsed"
    incr failures
}
incr failures [report "$module own cells" $counts $limit]

set output [env_or VT_COUNTS ""]
if {$output ne ""} {
    set handle [open $output w]
    puts $handle $counts
    close $handle
}

# WHOLE DESIGN
# The partition's counts come from its own run, once for every instance that the top holds.
set part_counts_file [env_or VT_PART_COUNTS ""]
if {$part_counts_file ne ""} {
    set part_master [env_or VT_PART_MASTER tcal_part]
    set copies [expr {[dict exists $macros $part_master] ? [dict get $macros $part_master] : 0}]
    if {![file readable $part_counts_file]} {
        say "FAIL partition counts $part_counts_file are missing"
        incr failures
    } elseif {$copies != 8} {
        say "FAIL the top holds $copies instances of $part_master, not 8"
        incr failures
    } else {
        set handle [open $part_counts_file]
        set part_counts [read $handle]
        close $handle
        set whole [dict create]
        foreach flavour {RVT LVT SLVT} {
            dict set whole $flavour [expr {[dict get $counts $flavour] + $copies * [dict get $part_counts $flavour]}]
        }
        incr failures [report "whole design ($module + $copies x $part_master)" $whole $limit]
    }
}
exit [expr {$failures ? 1 : 0}]
