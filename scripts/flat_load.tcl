# Loads the whole design flat for one corner and one mode: the top's netlist with every
# partition's netlist beneath it, each level's own SPEF, and the top's constraints.
# Every input is required. FLAT_DEV_NO_TOP_SPEF=1 leaves out the top's wires for trials on
# an unrouted top, and then every script that sources this file must end in failure.

proc flat_require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc flat_file {name} {
    set path [flat_require $name]
    if {![file readable $path]} {
        puts "FAIL $name: $path is missing"
        exit 1
    }
    return $path
}

set flat_corner [flat_require FLAT_CORNER]
set flat_mode [flat_require FLAT_MODE]
set flat_partitions {0 1 2 3 4 5 6 7}
set flat_dev [expr {[info exists ::env(FLAT_DEV_NO_TOP_SPEF)] && $::env(FLAT_DEV_NO_TOP_SPEF) eq "1"}]

# LIBRARIES
foreach lib [flat_require FLAT_LIBS] {
    if {![file readable $lib]} {
        puts "FAIL library $lib is missing"
        exit 1
    }
    read_liberty $lib
}
foreach lef [flat_require FLAT_LEFS] {
    if {![file readable $lef]} {
        puts "FAIL LEF $lef is missing"
        exit 1
    }
    read_lef $lef
}

# NETLISTS
# The partition's module replaces its abstract, so the top links through to its cells.
read_verilog [flat_file FLAT_PART_NETLIST]
read_verilog [flat_file FLAT_TOP_NETLIST]
link_design -hier tcal_top

foreach p $flat_partitions {
    if {[llength [get_cells -quiet u_part_$p/*]] == 0} {
        puts "FAIL partition u_part_$p is not in the top's netlist"
        exit 1
    }
}

# PARASITICS
# Read ahead of the constraints, whose port budgets count from clock arrivals on these wires.
if {$flat_dev} {
    puts "WARNING FLAT_DEV_NO_TOP_SPEF=1: the top's wires are missing, so nothing here is a result"
} else {
    read_spef [flat_file FLAT_TOP_SPEF]
}
set part_spef [flat_file FLAT_PART_SPEF]
foreach p $flat_partitions {
    read_spef -path u_part_$p $part_spef
}

# CONSTRAINTS
# The clock trees are built, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc [flat_file FLAT_SDC]
set_propagated_clock [all_clocks]

# Sign-off's on-chip variation of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

puts "loaded tcal_top flat at $flat_corner in $flat_mode mode"
