set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Port names of a bus in bit order, or the scalar port itself.
proc port_bits {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    if {![llength $bits]} {
        utl::error FLW 901 "Port $name is missing."
    }
    return $bits
}

# SOUTH EDGE
# Each lane has its write, read and edge pins side by side, and the forwarded clock, its
# launch clock, the strobe and the beat controls of a group sit between lanes 31 and 32.
proc group_pins {block group} {
    set lanes [llength [port_bits $block phy_wdata$group]]
    set middle [expr {$lanes / 2}]
    set pins {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {$lane == $middle} {
            foreach name [list phy_tsv_clk_w$group phy_wclk$group phy_wvalid$group phy_rstrobe$group phy_rvalid$group phy_rseq$group phy_rdie$group] {
                lappend pins {*}[port_bits $block $name]
            }
        }
        lappend pins "phy_wdata$group\[$lane\]" "phy_rdata$group\[$lane\]" "phy_redge$group\[$lane\]"
    }
    return $pins
}

set south [group_pins $block 0]
foreach name {phy_tsv_clk phy_rst_n phy_cmd_valid phy_cmd_op phy_cmd_lane phy_cmd_code} {
    lappend south {*}[port_bits $block $name]
}
lappend south {*}[group_pins $block 1]

# NORTH EDGE
# Write and read data of one bit sit side by side, and so do the two broadcast words.
set north {}
foreach name {ctl_wr_valid ctl_wr_ready ctl_rd_valid ctl_rd_ready} {
    lappend north {*}[port_bits $block $name]
}
foreach write [port_bits $block ctl_wr_data] read [port_bits $block ctl_rd_data] {
    lappend north $write $read
}
foreach name {bc_w_valid bc_e_valid bc_op bc_arg} {
    lappend north {*}[port_bits $block $name]
}
foreach pattern [port_bits $block bc_w_data] expected [port_bits $block bc_e_data] {
    lappend north $pattern $expected
}
foreach name {cfg_req_valid cfg_req_write cfg_req_addr cfg_req_wdata cfg_rsp_valid cfg_rsp_rdata
              rec_valid rec_ready rec_addr rec_data seq_ready seq_abort core_phy_rst_n
              rst_core_n scan_en scan_mode scan_in scan_out} {
    lappend north {*}[port_bits $block $name]
}

# The two clock pins straddle the middle of the north edge, so that the top's taps to every
# partition are equal and the partition's tree reaches both of its halves alike.
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle clk_core scan_clk]

# Every signal port must be on one of the two lists.
set placed [concat $south $north]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 902 "Port [$bterm getName] has no place on the north or south edge."
    }
}

# PLACEMENT
# Pins are spread evenly over the core's width on M3, whose supply straps stay inside the
# core, and each is snapped to the nearest free track on the die edge.
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]

foreach {pins y} [list $south $bottom $north $top] {
    set pitch [expr {($east - $west) / [llength $pins]}]
    set x [expr {$west + $pitch / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M3 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
