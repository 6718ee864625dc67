set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set south [[$block getCoreArea] yMin]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc only_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The net at the root of a clock tree: the first one, going back through buffers and
# inverters, that a port or a cell of several inputs (the root clock mux) drives.
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set input [only_input [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

# The flop that drives a net, through buffers and inverters.
proc source_flop {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set input [only_input $inst]
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS AND THEIR TREES
set flops {}
set tree_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    dict set tree_of $inst [[tree_root [[$inst findITerm CLK] getNet]] getName]
}

# A synchronizer's first stage is a flop whose data comes from a flop of another tree, or the
# first register of a synchronizer wrapper, whose data may come from a port.
set first_stage {}
foreach inst $flops {
    set from [source_flop [[$inst findITerm D] getNet]]
    if {$from ne "NULL" && [dict exists $tree_of $from] && [dict get $tree_of $from] ne [dict get $tree_of $inst]} {
        dict set first_stage $inst 1
    }
    if {[regexp {\.meta(\[|\$|$)} [string map {\\ {}} [$inst getName]]]} {
        dict set first_stage $inst 1
    }
}

set tree_size {}
dict for {inst tree} $tree_of {
    dict incr tree_size $tree
}
set trees [lmap entry [lsort -integer -decreasing -index 1 [lmap {tree size} $tree_size {list $tree $size}]] {lindex $entry 0}]

# CHAINS
# Chains take equal shares of the flops from west to east. A lockup latch clocked by the tree
# that is left joins two trees, so no chain depends on the skew between them.
set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [center $inst] 0]}]]
set total [llength $by_x]
set chain_of {}
set index 0
foreach entry $by_x {
    dict set chain_of [lindex $entry 0] [expr {$index * $chain_count / $total}]
    incr index
}

# A tree of at most SCAN_SEGMENT_MAX flops joins the chain that holds most of it, so that the
# chain enters and leaves it once, through a lockup latch each way. The other flops then fill
# the chains from west to east to equal lengths.
set segment_max [expr {[info exists ::env(SCAN_SEGMENT_MAX)] ? $::env(SCAN_SEGMENT_MAX) : 0}]
set filled {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set filled $chain 0
}
set whole {}
foreach tree $trees {
    if {[dict get $tree_size $tree] > $segment_max} continue
    set votes {}
    dict for {inst chain} $chain_of {
        if {[dict get $tree_of $inst] eq $tree} {
            dict incr votes $chain
        }
    }
    set home [lindex [lsort -integer -decreasing -index 1 [lsort -integer -index 0 [lmap {chain count} $votes {list $chain $count}]]] 0 0]
    dict for {inst chain} $chain_of {
        if {[dict get $tree_of $inst] eq $tree} {
            dict set chain_of $inst $home
            dict set whole $inst 1
            dict incr filled $home
        }
    }
    utl::info FLW 937 "Scan tree $tree: [dict get $tree_size $tree] flops in chain $home as one segment."
}
if {[dict size $whole]} {
    set chain 0
    foreach entry $by_x {
        set inst [lindex $entry 0]
        if {[dict exists $whole $inst]} continue
        while {$chain < $chain_count - 1 && [dict get $filled $chain] >= ($chain + 1) * $total / $chain_count - $chain * $total / $chain_count} {
            incr chain
        }
        dict set chain_of $inst $chain
        dict incr filled $chain
    }
}

set segments [lmap tree $trees {expr {[dict get $tree_size $tree] <= $segment_max ? $tree : [continue]}}]
set tree_order [concat [lrange $trees 0 0] $segments [lmap tree [lrange $trees 1 end] {expr {$tree in $segments ? [continue] : $tree}}]]

set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lmap entry $by_x {expr {[dict get $chain_of [lindex $entry 0]] == $chain ? [lindex $entry 0] : [continue]}}]

    # Order: tree by tree, then bands of eight rows from north to south, turning at each band.
    # Bands count from the core's south edge, so the strip of port flops is one band. A tree that
    # forms one segment comes second, so that a lockup latch stands on both sides of it.
    set order {}
    foreach tree $tree_order {
        set keyed {}
        foreach inst $members {
            if {[dict get $tree_of $inst] ne $tree} continue
            lassign [center $inst] x y
            set row [expr {-(($y - $south) / $band)}]
            set along [expr {($row % 2) ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $entry 0]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output may be metastable.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [dict exists $first_stage [lindex $order $end]]} {
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set tail [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $tail
    }

    # Wiring: scan_in, each flop's QN to the next one's SI, the last QN to scan_out. A top's own
    # scan inputs reach no cell in its netlist, so their nets are made here.
    set port [expr {$first_port + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $net
    }
    set previous NULL
    foreach inst $order {
        if {$previous ne "NULL" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${port}_$latches"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${port}_${latches}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr latches
        }
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
        set previous $inst
    }

    # The RTL ties scan_out low: the tie cell goes and a buffer drives the port.
    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        $driver disconnect
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED

    utl::info FLW 930 "Scan chain $port: [llength $order] flops from scan_in\[$port\] to scan_out\[$port\]."
}
utl::info FLW 931 "Scan chains: $total flops in $chain_count chains, $latches lockup latches, [dict size $first_stage] synchronizer first stages kept off the chain ends."

# The latches and port buffers join the supplies that the grid already serves.
global_connect
