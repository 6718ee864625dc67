# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# around them. Their clock pins leave the net here and join the register tree after it (post_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 950 "[llength $::sram_clocks] SRAM clock pins held off the tree."

# ROOT AND SINKS
# The partitions' clock pins share the root clock mux's output net with the top's registers. The mux
# takes the low-threshold cell of its kind, which is 15 ps faster at SS.
set root [[[$block findInst u_part_0] findITerm clk_core] getNet]
set sinks {}
foreach pin [$root getITerms] {
  if {[$pin isOutputSignal]} {
    set driver $pin
  } else {
    lappend sinks $pin
  }
}
foreach pin $sinks {
  $pin disconnect
}
set mux [$driver getInst]
set fast_mux [[ord::get_db] findMaster [string map {_75t_R _75t_L} [[$mux getMaster] getName]]]
if {$fast_mux ne "NULL"} {
  $mux swapMaster $fast_mux
}

# COLUMNS
# One column a partition, the width of its pitch, with its node over the partition's centre.
set columns {}
set centres {}
foreach p {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_part_$p] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend columns [list $p $centre]
  lappend centres $centre
}

# The trunk runs in the band between the partitions' north edge, where their clock pins are, and the
# SRAMs' south edge, so that a column node is a short wire from its partition's pin.
set part_top 0
foreach p {0 1 2 3 4 5 6 7} {
  set part_top [expr {max($part_top, [[[$block findInst u_part_$p] getBBox] yMax])}]
}
set sram_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {($part_top + $sram_bottom) / 2}]

# TRUNK
# A binary tree along the strip: each node drives the centres of the two halves of its columns, so every
# column node lies the same wire length and number of buffers from the root. Repeaters split each edge
# into equal segments of at most segment_length. At SS a stage costs about 40 ps of cell delay however
# short its wire, so the segments are as long as the wire's own delay allows.
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::segment_length [expr {170 * $dbu}]
set ::trunk_cells {}
set ::trunk_nets {}

proc ::trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

proc ::trunk_branch {input x y columns level} {
  if {[llength $columns] == 1} {
    set ::column_nets([lindex $columns 0 0]) $input
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set target [expr {[tcl::mathop::+ {*}[lmap column $part { lindex $column 1 }]] / double([llength $part])}]
    set count [expr {max(1, int(ceil(abs($target - $x) / double($::segment_length) - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
      set here [expr {$x + ($target - $x) * $step / double($count)}]
      set net [::trunk_buffer clk_trunk_${level}_[lindex $part 0 0]_$step $::trunk_master $here $y $net]
    }
    ::trunk_branch $net $target $y $part [expr {$level + 1}]
  }
}

# The root clock mux stands at the north edge, so the root buffer beside it drives a drop to the
# trunk's middle.
set middle [expr {[tcl::mathop::+ {*}$centres] / double([llength $centres])}]
lassign [$driver getAvgXY] found mux_x mux_y
set trunk_root [::trunk_buffer clk_trunk_root $::trunk_master $mux_x [expr {$mux_y - 4 * $dbu}] [$driver getNet]]
set trunk_middle [::trunk_buffer clk_trunk_middle $::trunk_master $middle $trunk_y $trunk_root]
::trunk_branch $trunk_middle $middle $trunk_y $columns 1

# PARTITIONS AND TAPS
# A column node drives its partition's clock pin by wire alone, the earliest point of the column, and two
# tap buffers beside it, whose nets the builder makes into the column's register trees: one for the
# registers that capture controller and packet inputs, one for the rest. The registers must come later
# than the pin by the partition's own insertion, so post_cts.tcl lengthens each tap.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach p {0 1 2 3 4 5 6 7} centre $centres {
  set node $::column_nets($p)
  $node rename clk_column_$p
  [[$block findInst u_part_$p] findITerm clk_core] connect $node
  foreach kind {tap port} offset {2 4} {
    set tap [::trunk_buffer clk_${kind}_${p}_buffer $tap_master $centre [expr {$trunk_y + $offset * $dbu}] $node]
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $tap]
    set ::trunk_cells [lrange $::trunk_cells 0 end-1]
    $tap rename clk_${kind}_$p
    set ::taps($kind,$p) $tap
  }
}

set port_registers [dict create]
foreach cell [get_fanout -from [get_ports -filter "direction == input" {ctl* pkt*}] -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

foreach pin $sinks {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set nearest 0
  foreach p {0 1 2 3 4 5 6 7} centre $centres {
    if {abs($x - $centre) < abs($x - [lindex $centres $nearest])} {
      set nearest $p
    }
  }
  set kind [expr {[dict exists $port_registers [string map {\\ {}} [$inst getName]]] ? "port" : "tap"}]
  $pin connect $::taps($kind,$nearest)
}
foreach p {0 1 2 3 4 5 6 7} {
  utl::info FLW 952 [format "column %d at %.1f um: %d registers on clk_tap_%d, %d on clk_port_%d" $p \
    [expr {[lindex $centres $p] / double($dbu)}] [llength [$::taps(tap,$p) getITerms]] $p \
    [llength [$::taps(port,$p) getITerms]] $p]
}
utl::info FLW 953 "Trunk of [llength $::trunk_cells] buffers at y = [format %.1f [expr {$trunk_y / double($dbu)}]] um."

# TRUNK WIRES
# The trunk's long segments are as much wire as cell at SS. At three times the width on M6 and M7 the
# estimate puts its column nodes about 100 ps earlier than at the layers' own width.
create_ndr -name clk_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}

global_connect
foreach inst $::trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# The builder works on the tap nets alone and keeps the trunk above them.
set tap_nets {}
foreach p {0 1 2 3 4 5 6 7} {
  lappend tap_nets clk_tap_$p clk_port_$p
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, about M2's figure, though the tree runs on M4 to M7; on
# M5 it is 19, and the builder would add levels for resistance that the routes do not have.
set_wire_rc -clock -layer M5
