source $::env(PART_FLOW)/lanes.tcl

set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on M4 and M5, whose resistance is under half of the platform's
# estimate for clocks.
set_wire_rc -clock -layers {M4 M5}

# Cells that the later steps may neither size nor remove, marked once they are wired.
set ::kept {}

proc new_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::kept $inst
    return $inst
}

# insert_driver name master pins: a cell between the net of the first pin and all the pins
proc insert_driver {name master pins} {
    set block [ord::get_db_block]
    set source [[lindex $pins 0] getNet]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    set driver [new_cell $name $master [expr {$x / $count}] [expr {$y / $count}]]
    # The net takes a name of its own: a netlist cannot hold a wire and a cell of one name.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$driver findITerm A] connect $source
    [$driver findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $driver
}

proc fix_master {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend ::kept $inst
}

# build_spine name sinks: a driver at the middle of the sinks, and under it one segment
# driver for each run of sinks in x order, so that no segment is long enough to slow the
# edge at its far end. With no spine master the segments hang on the source net itself.
proc build_spine {name sinks {master ""}} {
    if {$master eq ""} {
        set master $::env(SPINE_BUFFER)
    }
    set placed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
    set ordered [lmap pair [lsort -integer -index 0 $placed] {lindex $pair 1}]
    set size [expr {int(ceil([llength $ordered] / double($::env(SPINE_SEGMENTS))))}]
    set inputs {}
    for {set index 0} {$index < $::env(SPINE_SEGMENTS)} {incr index} {
        set run [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set segment [insert_driver ${name}_segment$index $::env(SEGMENT_BUFFER) $run]
        lappend inputs [$segment findITerm A]
    }
    if {$master eq "none"} {
        return [[lindex $inputs 0] getInst]
    }
    return [insert_driver $name $master $inputs]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    utl::error FLW 931 "[$inst getName] has no clock pin."
}

proc port_nets {block pattern} {
    lmap bterm [$block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getNet] : [continue]}
    }
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# PORT BUFFERS
# Every switching input must meet a buffer before its logic. The clock ports had none ahead
# of their root muxes, and placement repair took a few others out, so they get one here.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {scan_en scan_mode}} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [expr {[string match phy_tsv_clk_w* [$bterm getName]] ? $::env(LAUNCH_PORT_BUFFER) : $::env(PORT_INPUT_BUFFER)}]
    set buffer [insert_driver port_[regsub -all {\W} [$bterm getName] _] $master $loads]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {[$box yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - $row_height}]
    $buffer setLocation $x $y
    [[$buffer findITerm Y] getNet] setSigType [$net getSigType]
    utl::info FLW 934 "Buffered input [$bterm getName]."
}

# TREE ROOTS
# The trees are built from the net behind each root clock mux. Naming the nets keeps the
# builder off the spines below, which stay as they are and are balanced as branches.
proc root_mux {block port} {
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set inst [$load getInst]
        if {[single_input $inst] eq "NULL"} {
            return $inst
        }
        set net [[single_output $inst] getNet]
    }
}

# source_port net: the port behind a net through buffers and inverters, and the inversions
proc source_port {net} {
    set inversions 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        set input [expr {$driver eq "NULL" ? "NULL" : [single_input [$driver getInst]]}]
        if {$input eq "NULL"} {
            return {}
        }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [$input getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
}

# Synthesis maps each root mux to an OA222 that also holds the consensus term, so the clock
# drives two of its pins and each pin has arcs for every state of the others. With scan_mode
# free, as in the views, late and early arcs then part by 18 ps at SS inside the path that the
# write lanes share with their forwarded clock, and the top cannot take that back. The AO22
# that replaces it gives each clock a single pin, whose arcs lie within about 1 ps.
proc rebuild_mux {mux port} {
    set pins {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [source_port [$iterm getNet]]
        switch -- $source [list $port 0] {
            dict set pins B2 [$iterm getNet]
        } {scan_clk 0} {
            dict set pins A2 [$iterm getNet]
        } {scan_mode 0} {
            dict set pins A1 [$iterm getNet]
        } {scan_mode 1} {
            dict set pins B1 [$iterm getNet]
        } default {
            utl::error FLW 935 "[$mux getName] pin [[$iterm getMTerm] getName] comes from '$source', not from $port, scan_clk or scan_mode."
        }
    }
    if {[dict size $pins] != 4} {
        utl::error FLW 936 "[$mux getName] has inputs [dict keys $pins] of a clock mux."
    }
    set output [[single_output $mux] getNet]
    set name [$mux getName]
    lassign [$mux getLocation] x y
    $mux setDoNotTouch 0
    odb::dbInst_destroy $mux
    set cell [new_cell $name $::env(ROOT_MUX_CELL) $x $y]
    dict for {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    [$cell findITerm Y] connect $output
    return $cell
}

# The placer leaves each mux among its sinks, on a long unbuffered wire from its port, and
# that cost over 100 ps at SS. The mux moves next to its port in SLVT, and the tree carries
# the clock from there. The launch clocks get no tree: their mux drives the group's spine.
set tree_ports {clk_core phy_tsv_clk phy_rstrobe0 phy_rstrobe1}
set clock_ports [concat $tree_ports phy_tsv_clk_w0 phy_tsv_clk_w1]
set roots {}
set muxes {}
foreach port $clock_ports {
    set mux [rebuild_mux [root_mux $block $port] $port]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$mux getMaster] getWidth]))}]
    set y [expr {[$box yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - $row_height}]
    $mux setLocation $x $y
    lappend muxes $mux
    if {$port in $tree_ports} {
        lappend roots [[[single_output $mux] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $roots]]

# SCAN CLOCK
# scan_clk enters on the north edge and five of its muxes stand on the south one. A repair
# buffer on that wire left 105 ps of slew at the strobe muxes, which put the strobe trees
# 70 ps behind the mean arrival in shift. Each mux gets a driver of its own beside it, and
# the nets are kept from repair, which sees no clock on them in functional mode.
set scan_loads [lmap iterm [[[$block findBTerm scan_clk] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set scan_buffer [[lindex $scan_loads 0] getInst]
fix_master $scan_buffer $::env(SPINE_BUFFER)
set scan_net [[single_output $scan_buffer] getNet]
foreach port $clock_ports mux $muxes {
    set pins [lmap iterm [$mux getITerms] {expr {[$iterm getNet] eq $scan_net ? $iterm : [continue]}}]
    set driver [insert_driver scan_clk_$port $::env(SEGMENT_BUFFER) $pins]
    [[single_output $driver] getNet] setDoNotTouch 1
}
$scan_net setDoNotTouch 1

# SCAN INPUTS
# Sign-off times each chain's first flop against a reference register that it picks at each
# corner, and the flow cannot see that choice. Chain 0 missed hold in functional mode by up to
# 14 ps at FF after the flow had repaired it, so each scan input passes a delay cell behind
# its port buffer. The scan inputs have a whole period for setup.
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set net [[single_output [[lindex $loads 0] getInst]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delay [insert_driver scan_in_delay_[regsub -all {\W} [$bterm getName] _] $::env(SCAN_IN_DELAY_CELL) $loads]
    [[single_output $delay] getNet] setSigType SIGNAL
}

# WRITE GROUPS
# Each group's launch flops and forwarded clock hang on one spine buffer under the group's own
# launch clock mux, so that the arcs of the partition's view stay short. Every lane leaves through the same inverter and port buffer, and the forward cell of the
# RTL becomes the clock's port buffer. A chain of buffers ahead of it matches the launch
# flop's clock to output and inverter, so that clock and data part only on the group's spine.
# The launch flop's output also carries the scan wire to the next flop of its chain, up to
# 4.8 um, which put 4 ps between lanes at SS. A buffer beside the flop takes that wire over.
# The launch flops take the strongest scan flop, whose clock to output is about 12 ps shorter
# than the smallest one's at SS and moves a quarter as much with the wire to the inverter. It
# is wider than the place kept for it in the strip, so the legalizer may move it again, and
# it is kept from repair, which sized some of them back down and left those lanes 12 ps late.
foreach group {0 1} {
    set lanes [concat [port_nets $block "phy_wdata$group\\\[*\\\]"] [port_nets $block phy_wvalid$group]]
    set sinks {}
    set index 0
    foreach net $lanes {
        set buffer [[driver_of $net] getInst]
        fix_master $buffer $::env(WRITE_PORT_BUFFER)
        set inverter [[driver_of [[single_input $buffer] getNet]] getInst]
        set first $buffer
        if {![[$inverter getMaster] isSequential]} {
            fix_master $inverter $::env(WRITE_LANE_INVERTER)
            set first $inverter
        }
        set flop [launch_flop $net]
        fix_master $flop $::env(WRITE_LAUNCH_FLOP)
        $flop setPlacementStatus PLACED
        set scan [lmap iterm [[[single_output $flop] getNet] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getInst] ne $first ? $iterm : [continue]}
        }]
        if {[llength $scan]} {
            set isolation [insert_driver wlane${group}_scan$index $::env(SCAN_ISOLATION_BUFFER) $scan]
            $isolation setLocation {*}[$flop getLocation]
            [[single_output $isolation] getNet] setSigType SIGNAL
        }
        lappend sinks [clock_pin $flop]
        incr index
    }

    set forward [[driver_of [[$block findBTerm phy_wclk$group] getNet]] getInst]
    fix_master $forward $::env(WRITE_PORT_BUFFER)
    lassign [$forward getLocation] x y
    set input [single_input $forward]
    set index 0
    foreach master $::env(WRITE_CLOCK_CELLS) {
        set pad [insert_driver wclk${group}_pad$index $master [list $input]]
        $pad setLocation $x $y
        set input [$pad findITerm A]
        incr index
    }
    lappend sinks $input

    # The launch mux drives the segments itself. A spine buffer above them made both arcs 5 ps longer
    # at SS, and one buffer over the whole group left its lanes 8 ps apart.
    set spine [build_spine wclk${group}_spine $sinks none]

    # The lockup latch that leaves the group's scan segment was left on the mux output, 42 ps ahead
    # of the flops, which made a timed pair 71 ps apart. It moves to the nearest segment.
    set root [[$spine findITerm A] getNet]
    set segments [lmap iterm [$root getITerms] {
        expr {[$iterm isInputSignal] && [string match wclk${group}_spine_segment* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
    }]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst in $segments} continue
        lassign [$inst getLocation] x y
        set nearest [lindex [lsort -real -index 0 [lmap segment $segments {
            lassign [$segment getLocation] sx sy
            list [expr {hypot($sx - $x, $sy - $y)}] $segment
        }]] 0 1]
        $iterm disconnect
        $iterm connect [[single_output $nearest] getNet]
        utl::info FLW 938 "[$inst getName] moved from the launch mux to [$nearest getName]."
    }
    utl::info FLW 932 "Write group $group: [llength $sinks] pins on $::env(SPINE_SEGMENTS) segments from the launch mux, $index cells ahead of [$forward getName]."
}

# WRITE CELLS IN PLACE
# Where the placer leaves the cells between a group's spine and its pins depends on where the
# strip has room, and the strip is crowded with capture flops and the read inputs' hold buffers.
# A forward cell 4 um from its pin, with its three pads apart, lengthens that group's clock arc by
# about 3 ps at SS against its data arcs, and an inverter 3 um from its port buffer slows its lane
# by up to 1.5 ps. So each forward cell stands at its pin with its pads beside it in chain order,
# and each lane's port buffer under its launch flop in the lowest free row, with its inverter
# beside it, all fixed, so that the chain's wires are short and alike in both groups and the
# lanes' cells differ only in their wires to the flop and to the pin. The legalizer moves the
# other cells around them. A cell takes the free stretch nearest its target among the fixed cells
# and the flops, counting one row as much as one micron of sideways distance.
set ::dbu [$block getDbUnitsPerMicron]
set ::lane_rows [lrange [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]] 0 [expr {$::env(WRITE_CELL_ROWS) - 1}]]
set straps [m3_strap_spans $block]
set ::fixed_taken {}
foreach row $::lane_rows {
    set box [$row getBBox]
    set spans $straps
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isSequential]} continue
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend spans [list [$cell xMin] [$cell xMax]]
        }
    }
    dict set ::fixed_taken $row $spans
}

# fix_near inst x level: the inst fixed in the free stretch nearest x on the rows near row level
proc fix_near {inst target level} {
    set width [[$inst getMaster] getWidth]
    set chosen {}
    set index 0
    foreach row $::lane_rows {
        set gap [nearest_gap $row [dict get $::fixed_taken $row] $target $width]
        if {[llength $gap]} {
            set cost [expr {[lindex $gap 1] + abs($index - $level) * $::dbu}]
            if {![llength $chosen] || $cost < [lindex $chosen 3]} {
                set chosen [list $row $index [lindex $gap 0] $cost]
            }
        }
        incr index
    }
    if {![llength $chosen]} {
        utl::error FLW 939 "No room near the pins for [$inst getName]."
    }
    lassign $chosen row index x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend ::fixed_taken $row [list $x [expr {$x + $width}]]
    return $index
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach group {0 1} {
    set bterm [$block findBTerm phy_wclk$group]
    set forward [[driver_of [$bterm getNet]] getInst]
    set previous $forward
    set level [fix_near $forward [expr {[pin_center $bterm] - [[$forward getMaster] getWidth] / 2}] 0]
    for {set index 0} {$index < [llength $::env(WRITE_CLOCK_CELLS)]} {incr index} {
        set pad [$block findInst wclk${group}_pad$index]
        set level [fix_near $pad [lindex [$previous getLocation] 0] $level]
        set previous $pad
    }
    set lanes [lmap bterm [$block getBTerms] {
        expr {[regexp "^phy_(wdata$group\\\[|wvalid$group\$)" [$bterm getName]] ? [list [pin_center $bterm] $bterm] : [continue]}
    }]
    foreach pair [lsort -integer -index 0 $lanes] {
        lassign $pair x bterm
        set buffer [[driver_of [$bterm getNet]] getInst]
        set flop [launch_flop [$bterm getNet]]
        set fbox [$flop getBBox]
        set x [expr {([$fbox xMin] + [$fbox xMax]) / 2}]
        set level [fix_near $buffer [expr {$x - [[$buffer getMaster] getWidth] / 2}] 0]
        set inverter [[driver_of [[single_input $buffer] getNet]] getInst]
        if {![[$inverter getMaster] isSequential]} {
            fix_near $inverter [lindex [$buffer getLocation] 0] $level
        }
    }
    utl::info FLW 940 "Write group $group: forward cell and [llength $::env(WRITE_CLOCK_CELLS)] pads fixed at the pin, [llength $lanes] lanes' buffers and inverters under their flops."
}

# READ GROUPS
foreach group {0 1} {
    set flops {}
    foreach pattern [list "phy_rdata$group\\\[*\\\]" "phy_redge$group\\\[*\\\]" phy_rvalid$group "phy_rseq$group\\\[*\\\]" "phy_rdie$group\\\[*\\\]"] {
        foreach net [port_nets $block $pattern] {
            lappend flops {*}[capture_flops $net]
        }
    }
    set sinks [lmap flop [lsort -unique $flops] {clock_pin $flop}]
    set spine [build_spine rstb${group}_spine $sinks]
    utl::info FLW 933 "Read group $group: [llength $sinks] capture flops on [$spine getName]."
}

foreach inst [concat $::kept $muxes] {
    $inst setDoNotTouch 1
}
global_connect
