proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Report lines also go to a file of their own, away from the router's messages.
set report [open [env_or UTIL_REPORT /dev/null] w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

set stage [env_or UTIL_STAGE ""]
set design [env_or UTIL_DESIGN ""]
set target [env_or UTIL_TARGET 68]
set tolerance [env_or UTIL_TOLERANCE 2]
set ceiling [env_or UTIL_CEILING 80]
if {$stage ni {floorplan final} || $design eq ""} {
    say "FAIL UTIL_STAGE (floorplan or final) and UTIL_DESIGN must be set"
    exit 1
}
if {![file readable $design]} {
    say "FAIL $stage: $design is missing"
    exit 1
}

# LAYOUT
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef [env_or UTIL_LEFS ""] {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# CELL AND MACRO AREA
# Standard cells count by their LEF size whether placed or not, since at the floorplan the
# synthesized cells are not placed yet. Taps, fillers and decaps are left out, and a macro
# counts only where it overlaps the core.
set cell_area 0.0
set cells 0
set physical_area 0.0
set physical 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$dx > 0 && $dy > 0} {
            set macro_area [expr {$macro_area + double($dx) * $dy / $dbu / $dbu}]
        }
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        set physical_area [expr {$physical_area + $area}]
        incr physical
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
    say "FAIL $stage: $cells standard cells in a free core area of $free_area um2"
    exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

# REPORT
say "[$block getName] at $stage from $design"
say [format "  core %.2f x %.2f um = %.2f um2, macros %d covering %.2f um2" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $macros $macro_area]
say [format "  standard cells %d, %.2f um2 (left out: %d taps, fillers and decaps, %.2f um2)" \
    $cells $cell_area $physical $physical_area]
say [format "  utilization %.1f%% (target %s%%)" $utilization $target]
if {$stage eq "floorplan"} {
    if {abs($utilization - $target) > $tolerance} {
        say [format "FAIL utilization at floorplan %.1f%% is outside %s +/- %s%%" $utilization $target $tolerance]
        exit 1
    }
    say [format "PASS utilization at floorplan %.1f%% is within %s +/- %s%%" $utilization $target $tolerance]
} else {
    if {$utilization > $ceiling} {
        say [format "FAIL utilization at final %.1f%% is above %s%%" $utilization $ceiling]
        exit 1
    }
    say [format "PASS utilization at final %.1f%% is within %s%%" $utilization $ceiling]
}
