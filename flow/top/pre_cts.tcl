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

# CRITICAL CLUSTERS
# Registers on two different taps share only the trunk above them, and the derates on the rest, about
# 450 ps of trunk on each side at SS, cost a path between them some 45 ps. The sweep sequencer's code,
# step and state registers sit together at the die's middle, where the nearest tap changes, so in
# trial layout 31 its counter paths lost that much between tap 3 and tap 4 and missed setup by 21 ps.
# Registers of the top tied by register-to-register paths within TOP_CLUSTER_SLACK ps of setup (ideal
# clocks, placement estimate) join one cluster while its registers lie within TOP_CLUSTER_SPAN um of
# each other, and each cluster hangs on the tap nearest its middle (below).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::cluster_of [dict create]
set ::cluster_members [dict create]
proc ::register_cell {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical] || ![regexp {DFF|^SDF} [get_property [get_lib_cells -of_objects $cell] name]]} {
    return ""
  }
  return [get_name $cell]
}
proc ::cluster_box {names} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set cluster_count 0
foreach path [find_timing_paths -path_group clk_core -group_path_count 20000 -endpoint_path_count 3 \
    -slack_max $::env(TOP_CLUSTER_SLACK) -sort_by_slack] {
  set from [::register_cell [get_property $path startpoint]]
  set to [::register_cell [get_property $path endpoint]]
  if {$from eq "" || $to eq "" || $from eq $to} {
    continue
  }
  set members {}
  foreach name [list $from $to] {
    if {[dict exists $::cluster_of $name]} {
      lappend members {*}[dict get $::cluster_members [dict get $::cluster_of $name]]
    } else {
      lappend members $name
    }
  }
  set members [lsort -unique $members]
  lassign [::cluster_box $members] x1 y1 x2 y2
  if {max($x2 - $x1, $y2 - $y1) > $::env(TOP_CLUSTER_SPAN) * $dbu} {
    continue
  }
  set id [incr cluster_count]
  foreach name $members {
    if {[dict exists $::cluster_of $name]} {
      dict unset ::cluster_members [dict get $::cluster_of $name]
    }
    dict set ::cluster_of $name $id
  }
  dict set ::cluster_members $id $members
}
utl::info FLW 959 [format "%d registers in %d clusters within %s ps of setup share a tap each." \
  [dict size $::cluster_of] [dict size $::cluster_members] $::env(TOP_CLUSTER_SLACK)]

# ROOT AND SINKS
# The partitions' clock pins share the root clock mux's output net with the top's registers.
source $::env(TOP_FLOW_DIR)/plan.tcl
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

# Synthesis maps the root mux to an OA222 that also holds the consensus term, so each clock drives two
# of its pins, 48 ps at SS. An AO22 in the low-threshold flavour gives each clock one pin.
proc ::source_port {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] != 1} {
      return {}
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
}
set pins [dict create]
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set source [::source_port [$iterm getNet]]
  switch -- $source {
    {clk_core 0} { dict set pins B2 [$iterm getNet] }
    {scan_clk 0} { dict set pins A2 [$iterm getNet] }
    {scan_mode 0} { dict set pins A1 [$iterm getNet] }
    {scan_mode 1} { dict set pins B1 [$iterm getNet] }
    default { utl::error FLW 958 "[$mux getName] pin [[$iterm getMTerm] getName] comes from '$source'." }
  }
}
if {[dict size $pins] != 4} {
  utl::error FLW 959 "[$mux getName] has inputs [dict keys $pins] of a clock mux."
}
set mux_name [$mux getName]
set mux_output [$driver getNet]
lassign [$mux getLocation] mux_x mux_y
odb::dbInst_destroy $mux
set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_L] $mux_name]
dict for {pin net} $pins {
  [$mux findITerm $pin] connect $net
}
[$mux findITerm Y] connect $mux_output
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus PLACED
set driver [$mux findITerm Y]

# SHIFT DELAY
# In shift the partitions' registers come after the top's at FF: their scan clock runs on long trunk
# wires, which hardly speed up there, and the top's on cells, which do. A chain of buffers on the mux's
# scan input, beside it, makes the top's registers later in shift alone, by cells that scale with the
# top's own tree (the count is derived in the specification, section "Scan", under "Shift clock").
set shift_delay_master [[ord::get_db] findMaster $::env(TOP_SHIFT_DELAY_CELL)]
set net [dict get $pins A2]
set ::shift_delay_cells {}
for {set step 1} {$step <= $::env(TOP_SHIFT_DELAY_COUNT)} {incr step} {
  set inst [odb::dbInst_create $block $shift_delay_master clk_shift_delay_$step]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clk_shift_delay_${step}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$mux_x - $step * [$shift_delay_master getWidth]}] $mux_y
  $inst setPlacementStatus PLACED
  lappend ::shift_delay_cells $inst
}
if {[llength $::shift_delay_cells]} {
  [$mux findITerm A2] disconnect
  [$mux findITerm A2] connect $net
}
utl::info FLW 973 "[llength $::shift_delay_cells] $::env(TOP_SHIFT_DELAY_CELL) on the root mux's scan input."

# GEOMETRY
# The low trunk runs in the band between the partitions' north edge and the SRAMs, where the keep-out
# does not reach, and ends on the partitions' clock pins. The north trunk runs in the band above the
# SRAMs and ends in the stream stages, which hold most of the top's registers.
set part_top 0
foreach p $::plan::partitions {
  set part_top [expr {max($part_top, [[[$block findInst u_part_$p] getBBox] yMax])}]
}
set sram_bottom [[$block getDieArea] yMax]
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::plan::sram_master} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set low_y [expr {($part_top + $sram_bottom) / 2}]
set north_y [expr {($sram_top + [[$block getDieArea] yMax]) / 2}]

set low_columns {}
set north_columns {}
foreach p $::plan::partitions {
  lassign [[[$block findInst u_part_$p] findITerm clk_core] getAvgXY] found x y
  lappend low_columns [list $p $x]
  lassign [::plan::stage_box $p] x1 y1 x2 y2
  lappend north_columns [list $p [expr {round(($x1 + $x2) / 2 * $dbu)}]]
}

# TRUNKS
# Binary trees along the strip: each node drives the centres of the two halves of its columns, so every
# column lies the same wire length and number of buffers from the root. Repeaters split each edge into
# equal segments of at most segment_length, the spacing at which a repeated M6 wire is fastest at SS. A
# node over two columns drives both by wire, since an 80 um wire costs less than another stage.
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::segment_length [expr {170 * $dbu}]
set ::trunk_cells {}
set ::trunk_nets {}

proc ::trunk_buffer {name master x y input {type CLOCK}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType $type
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

proc ::trunk_branch {stem prefix input x y columns level {type CLOCK}} {
  if {[llength $columns] <= 2} {
    $input rename ${stem}_column_${prefix}_[join [lmap column $columns { lindex $column 0 }] _]
    foreach column $columns {
      set ::column_nets($prefix,[lindex $column 0]) $input
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set target [expr {[tcl::mathop::+ {*}[lmap column $part { lindex $column 1 }]] / double([llength $part])}]
    set count [expr {max(1, int(ceil(abs($target - $x) / double($::segment_length) - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
      set here [expr {$x + ($target - $x) * $step / double($count)}]
      set net [::trunk_buffer ${stem}_trunk_${prefix}_${level}_[lindex $part 0 0]_$step $::trunk_master $here $y \
        $net $type]
    }
    ::trunk_branch $stem $prefix $net $target $y $part [expr {$level + 1}] $type
  }
}

proc ::middle {columns} {
  return [expr {[tcl::mathop::+ {*}[lmap column $columns { lindex $column 1 }]] / double([llength $columns])}]
}

# The root buffer beside the mux at the north edge feeds the north trunk's middle close by and a drop to
# the low trunk's middle.
lassign [$driver getAvgXY] found mux_x mux_y
set trunk_root [::trunk_buffer clk_trunk_root $::trunk_master $mux_x [expr {$mux_y - 4 * $dbu}] [$driver getNet]]
set low_middle [::middle $low_columns]
set north_middle [::middle $north_columns]
::trunk_branch clk low [::trunk_buffer clk_trunk_low_middle $::trunk_master $low_middle $low_y $trunk_root] \
  $low_middle $low_y $low_columns 1
::trunk_branch clk north [::trunk_buffer clk_trunk_north_middle $::trunk_master $north_middle $north_y $trunk_root] \
  $north_middle $north_y $north_columns 1

# SCAN TRUNK
# The partitions' scan clock pins get a low trunk of their own, built like the core one from the
# scan clock's port buffer, so that in shift each partition's registers come with the top's, which take
# scan_clk through the root mux and the core trunks.
set scan_net [[[$block findInst u_part_0] findITerm scan_clk] getNet]
set scan_driver [$scan_net getFirstOutput]
foreach p $::plan::partitions {
  [[$block findInst u_part_$p] findITerm scan_clk] disconnect
}
lassign [$scan_driver getAvgXY] found scan_x scan_y
set scan_y_offset [expr {3 * $dbu}]
set scan_root [::trunk_buffer clk_trunk_scan_root $::trunk_master $scan_x [expr {$scan_y - 4 * $dbu}] $scan_net]
::trunk_branch clk scan [::trunk_buffer clk_trunk_scan_middle $::trunk_master $low_middle [expr {$low_y + $scan_y_offset}] $scan_root] \
  $low_middle [expr {$low_y + $scan_y_offset}] $low_columns 1
foreach p $::plan::partitions {
  [[$block findInst u_part_$p] findITerm scan_clk] connect $::column_nets(scan,$p)
}

# The net of the node nearest a point, from a list of {net x y}
proc ::nearest_net {x y nodes} {
  set best ""
  foreach node $nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# RESET TRUNK
# rst_core_n is bounded to 1100 ps into every partition and the central synchronizer. Repair strung it
# through some thirty small buffers (1.33 ns to partition 5's stage), so it gets a trunk like the clock's,
# on its own row of the low band, and repair's buffers on it are taken out first.
proc ::strip_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[::strip_buffers $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set reset_net [[[[lindex [[[$block findBTerm rst_core_n] getNet] getITerms] 0] getInst] findITerm Y] getNet]
set reset_loads [::strip_buffers $reset_net]
foreach iterm $reset_loads {
  $iterm disconnect
}
set reset_columns {}
foreach p $::plan::partitions {
  lassign [[[$block findInst u_part_$p] findITerm rst_core_n] getAvgXY] found x y
  lappend reset_columns [list $p $x]
}
lassign [[lindex [[[$block findBTerm rst_core_n] getNet] getITerms] 0] getAvgXY] found reset_x reset_y
set reset_y [expr {$low_y - 3 * $dbu}]
set reset_root [::trunk_buffer rst_trunk_root $::trunk_master $reset_x [expr {[[$block getDieArea] yMax] - 6 * $dbu}] \
  $reset_net SIGNAL]
set reset_middle [::middle $reset_columns]
::trunk_branch rst core [::trunk_buffer rst_trunk_core_middle $::trunk_master $reset_middle $reset_y $reset_root SIGNAL] \
  $reset_middle $reset_y $reset_columns 1 SIGNAL
# Partition pins take their own column; the other loads take the nearest node, the root for those in
# the north band (the hubs' and the middle reset stages).
set reset_nodes [list [list $reset_root $reset_x [expr {[[$block getDieArea] yMax] - 6 * $dbu}]]]
foreach {first second} [lmap column $reset_columns { lindex $column 0 }] {
  set x [::middle [lrange $reset_columns $first $second]]
  lappend reset_nodes [list $::column_nets(core,$first) $x $reset_y]
}
foreach iterm $reset_loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_part_(\d+)} [$inst getName] -> p
    $iterm connect $::column_nets(core,$p)
    continue
  }
  lassign [$iterm getAvgXY] found x y
  $iterm connect [::nearest_net $x $y $reset_nodes]
}
utl::info FLW 956 "rst_core_n: [llength $reset_loads] loads on its trunk."

# PARTITIONS AND TAPS
# A low column net drives its partition's clock pin by wire, the earliest point of the column, and a
# tap buffer at the pin, whose net the builder makes into a register tree. A north column net drives
# three tap buffers in the middle of its stream stage: for the registers that capture controller and
# packet inputs, for those that launch outputs, and for the rest. The registers must come later than
# the partitions' pins by the partitions' own insertion, so post_cts.tcl lengthens each tap.
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taps {}
proc ::make_tap {name master x y node} {
  set tap [::trunk_buffer ${name}_buffer $master $x $y $node]
  set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $tap]
  set ::trunk_cells [lrange $::trunk_cells 0 end-1]
  $tap rename $name
  return $tap
}
foreach p $::plan::partitions {
  [[$block findInst u_part_$p] findITerm clk_core] connect $::column_nets(low,$p)
  set x [lindex [lsearch -index 0 -inline $low_columns $p] 1]
  set ::taps(tap,$p) [::make_tap clk_tap_$p $tap_master $x [expr {$low_y + 2 * $dbu}] $::column_nets(low,$p)]
  lappend taps [list $::taps(tap,$p) $x [expr {$low_y + 2 * $dbu}]]
  set x [lindex [lsearch -index 0 -inline $north_columns $p] 1]
  foreach kind {north in out} offset {0 -4 4} {
    set ::taps($kind,$p) [::make_tap clk_${kind}_$p $tap_master [expr {$x + $offset * $dbu}] \
      [expr {$north_y + 2 * $dbu}] $::column_nets(north,$p)]
  }
  lappend taps [list $::taps(north,$p) $x [expr {$north_y + 2 * $dbu}]]
}

# Registers at the ports have trees of their own, since their budgets count from the mean arrival and
# sign-off holds them within 30 ps of it.
set port_kind [dict create]
foreach cell [get_fanout -from [get_ports -filter "direction == input" {ctl* pkt*}] -endpoints_only -only_cells] {
  dict set port_kind [get_full_name $cell] in
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" {ctl* pkt*}] -startpoints_only -only_cells] {
  set name [get_full_name $cell]
  if {[dict exists $port_kind $name]} {
    dict unset port_kind $name
  } else {
    dict set port_kind $name out
  }
}

# The broadcast hubs take about 500 registers each, whose tree from a column tap came 55 to 75 ps
# after the partitions' registers. Each hub has a tap of its own on the low trunk's first-level node
# over it, a stage ahead of the columns, and is lengthened like the rest.
set hub_taps {}
foreach side {w e} first {0 4} {
  set node [[[$block findInst clk_trunk_low_2_${first}_1] findITerm A] getNet]
  lassign [::plan::hub_box $side] x1 y1 x2 y2
  set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
  set tap [::trunk_buffer clk_hub_${side}_buffer $tap_master $x [expr {$low_y + 2 * $dbu}] $node]
  set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $tap]
  set ::trunk_cells [lrange $::trunk_cells 0 end-1]
  $tap rename clk_hub_$side
  lappend hub_taps [list $tap [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
}

# The eye writers stand between their SRAM pairs, half way up the strip, where a branch of a north or
# low tap put them 60 ps after the rest of its registers. Each has a tap of its own at the middle of its
# registers, fed from its north column.
set eye_taps [dict create]
foreach pin $sinks {
  set inst [$pin getInst]
  if {[regexp {^u_eye_(\d+)\.} [$inst getName] -> p] && ![[$inst getMaster] isBlock]} {
    lassign [$pin getAvgXY] found x y
    dict lappend eye_taps $p [list $x $y]
  }
}
dict for {p points} $eye_taps {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  set ::taps(eye,$p) [::make_tap clk_eye_$p $tap_master $x $y $::column_nets(north,$p)]
}

# The packet decoder's port registers stand under the middle of the north edge, beside stream stage 3,
# whose input tap put them up to 60 ps after that stage's own registers. They have a tap of their own
# at their middle, fed from the nearer of the north trunk's two first repeaters. Fed from the nearest
# column, 160 um of wire came before the tap, and wire delay hardly falls at FF: with the tap on time
# at SS, its registers came 35 ps after the reference register at FF, and their input ports' window
# closed. Fed from the trunk's middle node, the chain of delay cells that made up the missing wire sped
# up at FF by as much too many, and its output registers led the mean by 44 ps there. A first repeater
# stands between the two: part of the delay is wire, part cells.
set packet_points {}
foreach pin $sinks {
  set name [string map {\\ {}} [[$pin getInst] getName]]
  if {[string match u_decoder.* $name] && [dict exists $port_kind $name]} {
    lappend packet_points [lrange [$pin getAvgXY] 1 2]
  }
}
set x [expr {round([tcl::mathop::+ {*}[lmap point $packet_points { lindex $point 0 }]] / double([llength $packet_points]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap point $packet_points { lindex $point 1 }]] / double([llength $packet_points]))}]
set source ""
foreach name {clk_trunk_north_1_0_1 clk_trunk_north_1_4_1} {
  set node [$block findInst $name]
  set distance [expr {abs([lindex [$node getLocation] 0] - $x)}]
  if {$source eq "" || $distance < [lindex $source 1]} {
    set source [list [[$node findITerm Y] getNet] $distance]
  }
}
set ::taps(packet) [::make_tap clk_packet $tap_master $x $y [lindex $source 0]]

# Each register hangs on its hub's, eye writer's or the decoder's tap, or else on the nearest tap.
foreach pin $sinks {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set hub ""
  foreach entry $hub_taps {
    lassign [lindex $entry 1] x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set hub [lindex $entry 0]
    }
  }
  if {$hub ne ""} {
    $pin connect $hub
    continue
  }
  if {[regexp {^u_eye_(\d+)\.} [$inst getName] -> p] && [info exists ::taps(eye,$p)]} {
    $pin connect $::taps(eye,$p)
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_decoder.* $name] && [dict exists $port_kind $name]} {
    $pin connect $::taps(packet)
    continue
  }
  if {[dict exists $port_kind $name]} {
    set best ""
    foreach p $::plan::partitions {
      lassign [[[$block findInst clk_north_${p}_buffer] getBBox] xMin] tap_x
      set distance [expr {abs($x - $tap_x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $p $distance]
      }
    }
    $pin connect $::taps([dict get $port_kind $name],[lindex $best 0])
    continue
  }
  if {[dict exists $::cluster_of $name]} {
    lassign [::cluster_box [dict get $::cluster_members [dict get $::cluster_of $name]]] x1 y1 x2 y2
    $pin connect [::nearest_net [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $taps]
    continue
  }
  $pin connect [::nearest_net $x $y $taps]
}
foreach p $::plan::partitions {
  utl::info FLW 952 [format "column %d: registers on clk_tap, clk_north, clk_in, clk_out: %d %d %d %d" $p \
    {*}[lmap kind {tap north in out} { expr {[llength [$::taps($kind,$p) getITerms]] - 1} }]]
}
utl::info FLW 957 [format "hubs: %d registers on clk_hub_w, %d on clk_hub_e" [llength [[$block findNet clk_hub_w] getITerms]] \
  [llength [[$block findNet clk_hub_e] getITerms]]]
utl::info FLW 958 [format "decoder: %d port registers on clk_packet, from the north trunk's first repeater" \
  [expr {[llength [[$block findNet clk_packet] getITerms]] - 1}]]
utl::info FLW 953 [format "Trunks of %d buffers at y = %.1f and %.1f um." [llength $::trunk_cells] \
  [expr {$low_y / double($dbu)}] [expr {$north_y / double($dbu)}]]

# INPUT PORT BUFFERS
# Setup repair took out the buffer behind some controller inputs, which every switching port must keep,
# and the buffer that the ECO stage then put back at the pin cost those paths 46 ps.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# TRUNK WIRES
# The trunks stay on M6 and M7 at their own width (a hook before global route). Wider wires there need
# bar cuts as wide as the metal, which the router does not draw: it wrote a wider rule as minimum-width
# taper over its whole length, while the estimates counted the width. Two thirds of a trunk segment's
# capacitance was coupling to its neighbours at minimum spacing, and the sign-off's extraction put each
# 160 um stage of the low trunk at 110 ps, so the trunks keep three times the spacing.
create_ndr -name clk_trunk -spacing {M6:M7 *3}
foreach net $::trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
global_connect
foreach inst $::trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $::shift_delay_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
# The reset trunk's last nets reach stages above the SRAM row, so repair may buffer them (362 ps of
# slew at a reset stage when they were held).
foreach net $::trunk_nets {
  if {![string match rst_column_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# The builder works on the tap nets alone and keeps the trunk above them.
set tap_nets {}
foreach p $::plan::partitions {
  lappend tap_nets clk_tap_$p clk_north_$p clk_in_$p clk_out_$p
  if {[info exists ::taps(eye,$p)]} {
    lappend tap_nets clk_eye_$p
  }
}
lappend tap_nets clk_hub_w clk_hub_e clk_packet
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets}"

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, about M2's figure, though the tree runs on M4 to M7; on
# M5 it is 19, and the builder would add levels for resistance that the routes do not have.
set_wire_rc -clock -layer M5
