set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# BOTH CORNERS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/5_route_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The delay cells (HB*xp67) are barred, as in the flow: at SS they are about 2.2 times as slow as at
# FF, against 1.6 for a buffer, so hold padding made of them took the setup margin of the same port
# paths at SS (the packet decoder's inputs missed by 26 ps).
set_dont_use $::env(ECO_DONT_USE)
# The RVT buffers are barred here too: at SS they are about 2.3 times as slow as at FF, the LVT
# ones about 1.8 times. On the controller inputs into write stages 2 and 3, whose capture registers
# come 64 ps after the budgets' reference at FF and 63 ps before it at SS, RVT padding for hold at FF
# took 237 ps at SS for 68 ps at FF, and setup missed by 9.8 ps.
set_dont_use [get_lib_cells -quiet */BUF*_ASAP7_75t_R]

source $::env(TOP_ROOT)/flow/common/eco.tcl

proc ::eco_report {label} {
  foreach scene {slow fast shift_slow shift_fast} {
    set setup [get_property [lindex [find_timing_paths -scene $scene -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -scene $scene -path_delay min -sort_by_slack] 0] slack]
    utl::info FLW 960 [format "%s at %s: setup %.1f ps, hold %.1f ps" $label $scene $setup $hold]
  }
}

# FUNCTIONAL MODE
# The constraints come after the extracted wires, since they take the port budgets' reference register
# from the arrivals at that time.
::eco_extract 5_4_eco_before
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
remove_fillers
::eco_begin

# CLOCK TAPS
# The taps were lengthened on global routes, which put some of them up to 35 ps early or late against
# the partitions' registers on extracted wires, measured at SS without derates.
source $::env(TOP_FLOW_DIR)/taps.tcl
source $::env(TOP_FLOW_DIR)/cells.tcl
foreach tap $::tap_nets {
  unset_dont_touch [get_cells -quiet "${tap}_buffer ${tap}_delay*"]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Each tap more than 5 ps off its target has its last delay buffer resized. The resized cells are
# then routed and extracted, and the taps measured again, before any repair. A buffer added here
# instead did not know its wires until routed, and in a trial the taps so lengthened ended up to
# 34 ps off at SS.
proc ::tap_round {name} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  ::eco_route $name
  ::eco_extract $name
  ::eco_begin
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
# A tap further ahead of its target than a resize can make up first takes delay buffers, one for each
# ECO_TAP_STEP ps, routed and extracted before the sizes are chosen. On release_3 the taps came 10 to 47
# ps ahead of the target on extracted wires, where the global routes behind their lengthening had
# them on it, and the resize alone left clk_north_4 38 ps early.
set target [::target_arrival]
set added 0
foreach tap $::tap_nets {
  if {![llength [::tap_registers [get_nets $tap]]]} {
    continue
  }
  set error [expr {[::tap_arrival $tap] - $target}]
  if {$error < -$::env(ECO_TAP_ADD)} {
    set count [expr {max(1, int(round(-$error / double($::env(ECO_TAP_STEP)))))}]
    for {set step 0} {$step < $count} {incr step} {
      ::lengthen_tap $tap
    }
    incr added $count
    utl::info FLW 976 [format "%s: %+.1f ps, %d delay buffers added" $tap $error $count]
  }
}
utl::info FLW 977 "$added delay buffers added behind the clock taps."

# EARLY LEAVES
# Inside a tap the tree builder left some leaves well ahead of the rest: on trial layout 33 two leaves
# of clk_eye_6 with one register each came 40 ps ahead of the tap's mean at SS on extracted wires, and
# one of those registers set the worst timed-pair skew, 121.1 ps against 120. A leaf buffer whose
# registers come more than ECO_LEAF_ADD ps ahead of their tap's mean takes delay buffers at its input,
# one for each ECO_TAP_STEP ps, routed and extracted with the taps' own. The SRAMs' clock buffers,
# which are meant to run late, are left as they are.
proc ::tap_leaves {net} {
  set leaves {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "A"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set registers {}
    foreach load [get_pins -of_objects $out -filter "direction == input"] {
      if {[get_property $load lib_pin_name] ne "A" && ![get_property [get_cells -of_objects $load] is_macro]} {
        lappend registers $load
      }
    }
    if {[llength $registers] && ![string match clk_sram_* [get_full_name $cell]]} {
      lappend leaves [list $pin $registers]
    }
    lappend leaves {*}[::tap_leaves $out]
  }
  return $leaves
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach tap $::tap_nets {
  if {![llength [::tap_registers [get_nets $tap]]]} {
    continue
  }
  set mean [::tap_arrival $tap]
  foreach leaf [::tap_leaves [get_nets $tap]] {
    lassign $leaf pin registers
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [lindex [get_property $register arrival_max_rise] 0]}]
    }
    set early [expr {$mean - $total / [llength $registers]}]
    if {$early <= $::env(ECO_LEAF_ADD)} {
      continue
    }
    set count [expr {max(1, int(round($early / double($::env(ECO_TAP_STEP)))))}]
    set name [get_full_name [get_cells -of_objects $pin]]
    set box [[$block findInst $name] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins [get_pins [get_full_name $pin]] -buffer_cell $::delay_master -location $location \
        -buffer_name clk_leaf_delay -net_name clk_leaf_delay_net
    }
    incr added $count
    utl::info FLW 981 [format "%s: leaf %s %.1f ps ahead of the tap's mean, %d delay buffers added" \
      $tap $name $early $count]
  }
}
if {$added} {
  ::tap_round 5_4_eco_taps
  set target [::target_arrival]
}
set resized 0
foreach tap $::tap_nets {
  if {![llength [::tap_registers [get_nets $tap]]]} {
    continue
  }
  set error [expr {[::tap_arrival $tap] - $target}]
  if {abs($error) > 5.0} {
    set change [::resize_tap $tap $target]
    if {$change ne ""} {
      incr resized
      utl::info FLW 966 [format "%s: %+.1f ps, %s" $tap $error $change]
    }
  }
}
utl::info FLW 965 "$resized delay buffers resized behind the clock taps."
::tap_round 5_4_eco_sizes
set target [::target_arrival]
foreach tap $::tap_nets {
  if {[llength [::tap_registers [get_nets $tap]]]} {
    utl::info FLW 964 [format "%s: registers %.1f ps against %.1f ps at SS" $tap [::tap_arrival $tap] $target]
  }
}

# PORT REGISTERS AT BOTH CORNERS
# The sign-off holds every register on a port path within 5% of the period (33.3 ps) of their mean
# arrival, at each corner, where the taps above are balanced at SS alone and a leaf can stand apart
# inside its tap. On release_10's layout the packet decoder's three leaves beside its tap led the
# mean by up to 35 ps at FF (the tap's delay cells speed up at FF more than the trunk's wires do),
# and four leaves of clk_north_4, which a BUFx8 fed 90 um east, lagged by up to 34 ps at SS. Each
# leaf is measured here at SS and FF against the mean of all the taps' registers but the SRAMs. A
# leaf that leads by more than ECO_PORT_SPREAD ps at either corner takes a delay buffer at its input,
# unless one delay buffer (ECO_TAP_STEP ps at SS) would put it more than ECO_PORT_SPREAD ps late at
# SS. For a leaf that lags by more, the highest buffer between it and its tap whose leaves all lag
# takes another size (below); the wires stay, so their parasitics hold. The cells are routed and
# extracted in a round of their own, before any repair, and the leaves measured again, for up to
# ECO_PORT_ROUNDS rounds: on a trial of this step a delay buffer placed beside the packet decoder's
# nearest leaf, which had hung on the tap's own net, gained 13 ps at SS and 8 ps at FF where 25 ps at
# SS had been counted, and the leaf still led by 28.5 ps at FF.
proc ::scene_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    utl::error FLW 983 "no arrival of clk_core at [get_full_name $pin] in $scene"
  }
  return $late
}
# The registers behind a net, without the SRAMs, whose clock buffers are meant to run late
proc ::port_registers {net} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [::tap_registers $net] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  return $registers
}
proc ::port_means {} {
  set means [dict create]
  foreach scene {slow fast} {
    set total 0.0
    set count 0
    foreach tap $::tap_nets {
      foreach pin [::port_registers [get_nets $tap]] {
        set total [expr {$total + [::scene_arrival $pin $scene]}]
        incr count
      }
    }
    dict set means $scene [expr {$total / $count}]
  }
  return $means
}
# The mean offset of the registers from the mean at each corner, as {slow fast}
proc ::port_offsets {registers means} {
  lmap scene {slow fast} {
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [::scene_arrival $pin $scene]}]
    }
    expr {$total / [llength $registers] - [dict get $means $scene]}
  }
}
# The worst offset of any of the registers at either corner
proc ::port_worst {registers means} {
  set worst 0.0
  foreach scene {slow fast} {
    foreach pin $registers {
      set worst [expr {max($worst, abs([::scene_arrival $pin $scene] - [dict get $means $scene]))}]
    }
  }
  return $worst
}
# The buffer that drives a pin, unless its net is the tap's own
proc ::tree_parent {pin tap} {
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] eq $tap} {
    return ""
  }
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
# The leaves that lead take a delay buffer, and the branches above the leaves that lag another size.
# Run in a procedure of its own, since the ECO procedures keep global state.
proc ::balance_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set means [::port_means]
  set spread $::env(ECO_PORT_SPREAD)
  set added 0
  set late_leaves {}
  foreach tap $::tap_nets {
    if {![llength [::port_registers [get_nets $tap]]]} {
      continue
    }
    foreach leaf [::tap_leaves [get_nets $tap]] {
      lassign $leaf pin registers
      set registers [lmap register $registers {
        set master [[$block findInst [get_full_name [get_cells -of_objects $register]]] getMaster]
        expr {[$master isBlock] ? [continue] : $register}
      }]
      if {![llength $registers]} {
        continue
      }
      lassign [::port_offsets $registers $means] slow fast
      set name [get_full_name [get_cells -of_objects $pin]]
      if {min($slow, $fast) < -$spread && $slow + $::env(ECO_TAP_STEP) <= $spread} {
        set box [[$block findInst $name] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        insert_buffer -load_pins [get_pins [get_full_name $pin]] -buffer_cell $::delay_master -location $location \
          -buffer_name clk_leaf_delay -net_name clk_leaf_delay_net
        incr added
        utl::info FLW 984 [format "%s: leaf %s %+.1f ps at SS, %+.1f ps at FF, 1 delay buffer added" \
          $tap $name $slow $fast]
      } elseif {max($slow, $fast) > $spread} {
        lappend late_leaves [list $tap $name]
        utl::info FLW 985 [format "%s: leaf %s %+.1f ps at SS, %+.1f ps at FF" $tap $name $slow $fast]
      }
    }
  }
  # The highest buffer above each lagging leaf whose leaves all lag
  set late_names [lmap entry $late_leaves { lindex $entry 1 }]
  set branches [dict create]
  foreach entry $late_leaves {
    lassign $entry tap name
    set top $name
    while {1} {
      set parent [::tree_parent [get_pins -of_objects [get_cells $top] -filter "direction == input"] $tap]
      if {$parent eq "" || [string match *_delay* [get_full_name $parent]]} {
        break
      }
      set out [get_nets -of_objects [get_pins -of_objects $parent -filter "direction == output"]]
      set all_late 1
      foreach leaf [::tap_leaves $out] {
        if {[get_full_name [get_cells -of_objects [lindex $leaf 0]]] ni $late_names} {
          set all_late 0
        }
      }
      if {!$all_late} {
        break
      }
      set top [get_full_name $parent]
    }
    dict set branches $top $tap
  }
  # Each such buffer takes the size that brings its own registers nearest the mean at both corners, so
  # long as the tap's other registers stay within ECO_PORT_SPREAD ps of it, or no further than before.
  set resized 0
  dict for {name tap} $branches {
    set inst [$block findInst $name]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set own [::port_registers [get_nets -of_objects $output]]
    set own_names [lmap pin $own { get_full_name $pin }]
    set others {}
    foreach pin [::port_registers [get_nets $tap]] {
      if {[get_full_name $pin] ni $own_names} {
        lappend others $pin
      }
    }
    set first [[$inst getMaster] getName]
    set bound [expr {max($spread, [::port_worst $others $means])}]
    set best [list $first [::port_worst $own $means]]
    foreach master $::env(ECO_PORT_SIZES) {
      ::swap_master $name $inst $master
      set worst [::port_worst $own $means]
      if {$worst < [lindex $best 1] && [::port_worst $others $means] <= $bound} {
        set best [list $master $worst]
      }
    }
    ::swap_master $name $inst [lindex $best 0]
    if {[lindex $best 0] ne $first} {
      incr resized
    }
    utl::info FLW 986 [format "%s: branch %s %s for %s, its %d registers within %.1f ps of the mean" $tap $name \
      [lindex $best 0] $first [llength $own] [lindex $best 1]]
  }
  utl::info FLW 987 "$added delay buffers added and $resized branch buffers resized for the port registers."
  return [expr {$added + $resized}]
}
proc ::report_port_registers {} {
  set means [::port_means]
  foreach scene {slow fast} {
    set lead 0.0
    set lag 0.0
    foreach tap $::tap_nets {
      foreach pin [::port_registers [get_nets $tap]] {
        set offset [expr {[::scene_arrival $pin $scene] - [dict get $means $scene]}]
        set lead [expr {min($lead, $offset)}]
        set lag [expr {max($lag, $offset)}]
      }
    }
    utl::info FLW 988 [format "registers at %s: mean %.1f ps, from %+.1f to %+.1f ps of it" $scene \
      [dict get $means $scene] $lead $lag]
  }
}
set ::last_round 5_4_eco_sizes
for {set round 1} {$round <= $::env(ECO_PORT_ROUNDS)} {incr round} {
  if {![::balance_port_registers]} {
    break
  }
  ::tap_round 5_4_eco_ports_$round
  set ::last_round 5_4_eco_ports_$round
}
::report_port_registers

foreach tap $::tap_nets {
  set_dont_touch [get_cells -quiet "${tap}_buffer ${tap}_delay*"]
}
set_dont_touch [get_cells -quiet clk_leaf_delay*]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The port budgets count from the register nearest the clock's mean arrival, chosen when the
# constraints are read. That was before the taps moved: the controller inputs into write stage 3 then
# read under 30 ps of setup at SS where the final layout reads 42 ps, and their hold as much better,
# so the last hold ends below were left as held by setup. The constraints are read again on the taps
# as they now stand, as the sign-off reads them on the final layout.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# SHIFT MODE
# Repair sees both modes at both corners. The taps are judged in the functional mode alone, since
# a property such as a pin's arrival takes the latest scene of every mode.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(ECO_SLOW_LIBS) -spef $::last_round
define_scene shift_fast -mode shift -liberty $::env(ECO_FAST_LIBS) -spef $::last_round
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
# An output's budget counts from a reference register's clock pin. The router's timer takes that pin's
# late arrival for the hold check and its early one for setup, the sign-off's timer the reverse, so the
# router reads every output about the derates on that clock path (some 80 ps at SS in shift) short of
# the sign-off. In shift the outputs met hold by 19.5 ps or more at the sign-off, while here their
# phantom misses held hold repair at -58.8 ps and left real misses on the controller inputs open. The
# repair therefore leaves outputs alone in shift; this session only, not the constraints.
set_false_path -hold -to [all_outputs]

# LAUNCH FEED
# Flat, the launch flops came 8 ps ahead of their partition's other TSV registers at SS and 15 ps at FF
# behind the floorplan's feed, and a timed pair into a launch flop stood 62.7 ps apart with derates and
# uncertainty, against 60 ps. Each launch pin takes ECO_LAUNCH_FEED_ADD more cells beside it. Cells
# added to the feed in the floorplan instead moved the whole placement.
set fed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_part_(\d+)$} [$inst getName] -> p]} {
    continue
  }
  foreach g {0 1} {
    set iterm [$inst findITerm phy_tsv_clk_w$g]
    set net [$iterm getNet]
    $net setDoNotTouch 0
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    set location [lmap value [$driver getLocation] {expr {$value / double($dbu)}}]
    for {set step 0} {$step < $::env(ECO_LAUNCH_FEED_ADD)} {incr step} {
      insert_buffer -load_pins [get_pins u_part_$p/phy_tsv_clk_w$g] -buffer_cell $::env(ECO_LAUNCH_FEED_CELL) \
        -location $location -buffer_name phy${p}_launch${g}_feed_eco -net_name phy${p}_launch${g}_feed_eco_net
      incr fed
    }
    $net setDoNotTouch 1
    set added_net [$iterm getNet]
    $added_net setSigType CLOCK
    $added_net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match phy*_launch*_feed_eco* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 944 "$fed cells added to the launch clock feeds."

# SCAN ENABLE
# The flow's repair sees the functional mode alone, where scan_en is constant, so it sizes the
# scan-enable tree without its slew: on trial layout 36 the repair at global route took five branch
# buffers down to BUFx2, and the sign-off found 28 pins over the 320 ps slew limit in shift at SS
# (390.8 ps at the input of a buffer 130 um from its BUFx2). Each buffer of the tree whose loads see
# more than ECO_SCAN_SLEW ps in shift at SS takes the next size up, a round at a time; the sizes go
# in with the ECO's first routing below. The shift constraints hold scan_en at 1, as the functional
# ones hold it at 0, so its case analysis is lifted for the count; the sign-off's slew check reads
# the net switching too.
set_mode shift
unset_case_analysis [get_ports scan_en]
set ::scan_sizes {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
proc ::scan_enable_buffers {net} {
  set buffers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^BUF} [get_property $cell ref_name]]} {
      lappend buffers $cell
      lappend buffers {*}[::scan_enable_buffers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $buffers
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach cell [::scan_enable_buffers [get_nets -of_objects [get_ports scan_en]]] {
    set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set slew 0.0
    foreach load [get_pins -of_objects $out -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    set size [lsearch $::scan_sizes [regsub {_ASAP7_75t_[RL]$} [get_property $cell ref_name] {_ASAP7_75t_L}]]
    if {$slew > $::env(ECO_SCAN_SLEW) && $size < [llength $::scan_sizes] - 1} {
      set master [lindex $::scan_sizes [expr {$size < 0 ? 1 : $size + 1}]]
      set inst [$block findInst [get_full_name $cell]]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $cell $master
      $inst setDoNotTouch $held
      incr changed
    }
  }
  incr upsized $changed
  if {!$changed} {
    break
  }
}
utl::info FLW 982 "scan enable: $upsized buffer sizes raised for loads over $::env(ECO_SCAN_SLEW) ps of slew in shift at SS."
set_case_analysis 1 [get_ports scan_en]
set_mode func
::eco_report "after the clock taps"

# REPAIR
# Setup repair may take out the buffer behind an input port, which every switching port must keep, so
# those buffers are held for the repairs.
set port_buffers {}
set ::port_buffer_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
      lappend ::port_buffer_names [$inst getName]
    }
  }
}

# THRESHOLD SWAPS
# On a routed database, setup repair that buffers or sizes rewires its nets, and timed again it came
# out worse than it began, so it was taken back whole. Cells of the same footprint in the faster
# threshold keep every wire: on each path within the margin of missing setup at SS whose end has
# ECO_SWAP_HOLD_GUARD ps of hold at FF or more, the RVT cells of the data path take their LVT twin, before hold repair
# pads what needs it. The first try swapped without that guard, and hold at FF fell from -7 to -25 ps.
proc ::lvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}
proc ::threshold_swaps {margin} {
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -scene slow -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin]
  set changed 0
  foreach path $paths {
    set end [get_property $path endpoint]
    # Where the end has less hold than the guard at FF, only buffers swap: the LVT twin of a padding
    # buffer gives back more at SS than it takes at FF, and hold repair pads again with LVT buffers.
    set early [find_timing_paths -scene fast -path_delay min -to $end -sort_by_slack]
    set buffers_only [expr {[llength $early] && [get_property [lindex $early 0] slack] < $::env(ECO_SWAP_HOLD_GUARD)}]
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_full_name $cell] in $::port_buffer_names} {
        continue
      }
      if {$buffers_only && ![string match BUF* [get_property $cell ref_name]]} {
        continue
      }
      set twin [::lvt_twin $cell]
      if {$twin ne "" && ![[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
        replace_cell $cell $twin
        incr changed
      }
    }
  }
  incr swapped $changed
  if {!$changed} {
    break
  }
}
return $swapped
}
set swapped [::threshold_swaps $::env(ECO_SETUP_MARGIN)]
utl::info FLW 968 "$swapped cells on paths within $::env(ECO_SETUP_MARGIN) ps of missing setup at SS took LVT."
::eco_report "after the threshold swaps"

# Hold repair keeps ECO_SETUP_KEEP ps of setup in hand: the controller inputs into write stages 2 and
# 3 have a narrow window (hold short at FF, about 27 ps of setup at SS), and padded to the hold margin
# they missed setup at SS by 8.9 ps once routed.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_KEEP) -verbose

# HOLD CELLS AHEAD OF A STAGE'S INPUT MUX
# A write stage's output register takes either the controller's data or the partition's ready through
# one mux, and hold repair put its cells between the mux and the register, where they also delay the
# ready (50 ps on partition 6's ready, which then missed setup). On a register within 30 ps of missing
# setup (the sign-off read the partitions' ready paths about 20 ps worse than this timer), the cells
# move onto the mux inputs whose fan-in reaches an input port.
proc ::single_load_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}
set moved 0
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 30] {
  set end [get_property $path endpoint]
  set chain {}
  set driver [::single_load_driver $end]
  while {$driver ne "" && [regexp {^hold\d+$} [get_full_name [get_cells -of_objects $driver]]]} {
    set cell [get_cells -of_objects $driver]
    lappend chain $cell
    set driver [::single_load_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {![llength $chain] || $driver eq ""} {
    continue
  }
  set mux [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $mux -filter "direction == input"]
  set port_inputs {}
  foreach pin $inputs {
    set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]
    if {[llength [lsearch -all -inline -not $starts */*]]} {
      lappend port_inputs $pin
    }
  }
  if {![llength $port_inputs] || [llength $port_inputs] == [llength $inputs]} {
    continue
  }
  set masters [lmap cell $chain { get_property $cell ref_name }]
  set location [lrange [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation] 0 1]
  remove_buffers {*}[lmap cell $chain { get_full_name $cell }]
  foreach pin $port_inputs {
    foreach master $masters {
      insert_buffer -load_pins [list $pin] -buffer_cell $master \
        -location [lmap value $location { ord::dbu_to_microns $value }]
    }
  }
  incr moved [llength $chain]
}
utl::info FLW 967 "$moved hold cells moved ahead of the input muxes of registers near or short of setup."

# LAST HOLD ENDS
# Hold repair leaves some ends short of the margin (RSZ-0064): on the release layout, the controller
# inputs into write stages 2 and 3 stayed at -8.2 ps in shift at FF with 41 ps of setup to spare at
# SS. Each register input still under the margin at FF in either mode takes a delay buffer right at
# the pin, up to three, where its setup at SS keeps ECO_MEND_SETUP_GUARD ps. Inputs of the partitions
# and SRAMs are left alone: a PHY read input padded for shift would shift its functional window.
# This runs after the repair and again on the routed and extracted result, since the last routing
# moved some of these ends by several ps.
# The paths of the given scenes whose end, a register input and not an SRAM's, has less hold than
# the margin
proc ::short_hold_paths {margin scenes} {
  set found {}
  foreach scene $scenes {
    foreach path [find_timing_paths -scene $scene -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input" || [get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      lappend found $path
    }
  }
  return $found
}

proc ::mend_hold {label} {
  set mended 0
  set undone [dict create]
  for {set round 0} {$round < 3} {incr round} {
    set ends [dict create]
    set holds [dict create]
    foreach path [::short_hold_paths $::env(ECO_HOLD_MARGIN) {fast shift_fast}] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $holds $name] || $slack < [dict get $holds $name]} {
        dict set holds $name $slack
      }
      dict set ends $name $pin
    }
    set changed 0
    set guarded 0
    dict for {name pin} $ends {
      set setup [find_timing_paths -scene slow -path_delay max -to $pin -sort_by_slack]
      if {[dict exists $undone $name] ||
          ([llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ECO_MEND_SETUP_GUARD))} {
        incr guarded
        continue
      }
      lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      insert_buffer -load_pins [list $pin] -buffer_cell $::env(ECO_MEND_CELL) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      # A pad on a register input that already met hold, only short of the margin, is taken out again
      # where it leaves the input's setup at SS under the last swaps' margin: on the layout after the
      # read join mend, pads on write stage 6's controller inputs took 20 to 25 ps from ends that had
      # 14 to 19 ps, and the swaps had no regular-threshold cell left on those paths to give it back.
      set late [find_timing_paths -scene slow -path_delay max -to $pin -sort_by_slack]
      if {[dict get $holds $name] >= 0 && [llength $late] &&
          [get_property [lindex $late 0] slack] < $::env(ECO_FINAL_SETUP_MARGIN)} {
        set pad [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
          -filter "direction == output"]]
        if {[llength $pad] == 1 && [get_property $pad ref_name] eq $::env(ECO_MEND_CELL)} {
          remove_buffers [get_full_name $pad]
          dict set undone $name 1
          incr guarded
          continue
        }
      }
      incr changed
    }
    incr mended $changed
    utl::info FLW 975 "$label, round [expr {$round + 1}]: [dict size $ends] register inputs under the margin, $changed buffered, $guarded held by setup."
    if {!$changed} {
      break
    }
  }
  utl::info FLW 974 "$label: $mended delay buffers put at register inputs short of hold, [dict size $undone] taken out again for setup."
  return $mended
}
::mend_hold "after the repair"

# PORT BUFFERS
# Any input port still without its buffer gets one at its pin.
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {![llength $loads]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  ::drive_loads [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_restore_$restored port_restore_net_$restored \
    $net $loads $x $y
  incr restored
}
utl::info FLW 963 "$restored input ports given back their buffer."
::eco_route 5_4_eco
filler_placement $::env(FILL_CELLS)
global_connect

::eco_extract 5_4_eco_routed
remove_fillers
::eco_begin
# Hold repair and the buffers above take setup from paths that had more than the swaps' margin
# before them: the controller input into write stage 3's out_data[116] ended 0.05 ps short at SS.
# Paths within ECO_LATE_SWAP_MARGIN ps of setup on the routed result swap again, with the same rule.
set swapped [::threshold_swaps $::env(ECO_LATE_SWAP_MARGIN)]
utl::info FLW 968 "on the routed ECO: $swapped cells on paths within $::env(ECO_LATE_SWAP_MARGIN) ps of missing setup at SS took LVT."
if {[::mend_hold "on the routed ECO"] || $swapped} {
  ::eco_route 5_4_eco_mend
} else {
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
::eco_extract 5_4_eco_after
::eco_report "after the ECO"

# LAST SETUP ENDS
# The last route moves some paths by a few ps again: trial layout 24 ended 2.7 ps short of setup at SS
# at the sign-off (4.6 ps here) on a controller input into write stage 4, through a regular-threshold
# hold cell from the flow's repair, with 30.8 ps of hold to spare at FF. On each path still short of ECO_FINAL_SETUP_MARGIN ps
# at SS, the regular-threshold cells take their low-threshold twin one at a time, and a swap stays only
# while its end keeps ECO_FINAL_HOLD_MARGIN ps of hold at FF in both modes. Twins share the footprint
# and the pins, so the wires stay as routed and extracted. The input ports' buffers swap too.
# The cell behind an output pin of a path, as {cell inst master} where it may take the twin that
# twin_proc names, or {} where it has none or is held (an input port's buffer is held against
# removal, and may take its twin, which is a buffer too)
proc ::swap_candidate {pin twin_proc} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set port_buffer [expr {[regexp {^(BUF|HB)} $master] && [llength [[[$inst findITerm A] getNet] getBTerms]]}]
  if {[$twin_proc $cell] eq "" || ([$inst isDoNotTouch] && !$port_buffer)} {
    return {}
  }
  return [list $cell $inst $master]
}

# The candidates of a path, one for each output pin along it, as {pin cell inst master}
proc ::path_candidates {path twin_proc} {
  set candidates {}
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set candidate [::swap_candidate $pin $twin_proc]
    if {[llength $candidate]} {
      lappend candidates [list $pin {*}$candidate]
    }
  }
  return $candidates
}

# Gives a cell its low-threshold twin, and takes the twin back unless the worst path that each
# argument list of path_args finds keeps ECO_FINAL_HOLD_MARGIN ps of hold at FF in both modes;
# 1 if the swap stays
proc ::guarded_swap {cell inst master path_args} {
  ::swap_master $cell $inst [::lvt_twin $cell]
  foreach scene {fast shift_fast} {
    foreach arguments $path_args {
      set early [find_timing_paths -scene $scene -path_delay min {*}$arguments -sort_by_slack]
      if {[llength $early] && [get_property [lindex $early 0] slack] < $::env(ECO_FINAL_HOLD_MARGIN)} {
        ::swap_master $cell $inst [lindex [get_lib_cells */$master] 0]
        return 0
      }
    }
  }
  return 1
}

proc ::final_swaps {} {
  set swapped 0
  foreach path [find_timing_paths -scene slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_FINAL_SETUP_MARGIN)] {
    foreach candidate [::path_candidates $path ::lvt_twin] {
      lassign $candidate pin cell inst master
      incr swapped [::guarded_swap $cell $inst $master [list [list -through $pin]]]
    }
    # The capture register takes its twin too, for its shorter setup time, while the paths into it
    # and out of it keep the hold margin. On trial layout 35 every cell of a controller input's path
    # into write stage 3 was shared with a branch that had 1.6 ps of hold in shift, and the input
    # stayed 0.7 ps short of setup at the sign-off.
    set end [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || [::lvt_twin $cell] eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch]} {
      continue
    }
    incr swapped [::guarded_swap $cell $inst [get_property $cell ref_name] \
      [list [list -to $end] [list -through [get_pins -of_objects $cell -filter "direction == output"]]]]
  }
  return $swapped
}
set swapped [::final_swaps]
utl::info FLW 978 "last setup ends: $swapped cells took their low-threshold twin."

# LAST HOLD ENDS, BY SWAPS
# Likewise, a register input still short of ECO_FINAL_HOLD_MARGIN ps of hold at FF in either mode has the
# low-threshold cells of its shortest path take their regular-threshold twin, one at a time, each kept
# while the paths through it keep ECO_FINAL_SETUP_MARGIN ps of setup at SS, until the end meets the margin.
proc ::rvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}
proc ::final_hold_swaps {twin_proc} {
  set swapped 0
  foreach scene {fast shift_fast} {
    foreach path [::short_hold_paths $::env(ECO_FINAL_HOLD_MARGIN) $scene] {
      set end [get_property $path endpoint]
      foreach candidate [::path_candidates $path $twin_proc] {
        lassign $candidate pin cell inst master
        ::swap_master $cell $inst [$twin_proc $cell]
        set late [find_timing_paths -scene slow -path_delay max -through $pin -sort_by_slack]
        if {[llength $late] && [get_property [lindex $late 0] slack] < $::env(ECO_FINAL_SETUP_MARGIN)} {
          ::swap_master $cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swapped
        set early [find_timing_paths -scene $scene -path_delay min -to $end -sort_by_slack]
        if {![llength $early] || [get_property [lindex $early 0] slack] >= $::env(ECO_FINAL_HOLD_MARGIN)} {
          break
        }
      }
    }
  }
  return $swapped
}
set swapped [::final_hold_swaps ::rvt_twin]
utl::info FLW 979 "last hold ends: $swapped cells took their regular-threshold twin."

# An end still short after that takes the drive strength of its scan register, of the same threshold,
# that gives it the most hold at FF, so long as setup into the register at SS keeps
# ECO_FINAL_SETUP_MARGIN ps and the paths from its output keep both margins. On a trial of the port
# registers' balance a controller input into write stage 1 read +0.2 ps of shift hold at FF here and
# -0.16 ps at the sign-off, with 23.4 ps of setup at SS and only regular-threshold cells on its path.
# Its register as SDFHx1 in place of SDFHx2 read +2.1 ps; a BUFx2 pad left 1.6 ps of setup, and each
# hold cell a size slower took 43 ps of it. A resized register is placed again and its nets routed and
# extracted again.
proc ::end_hold {pin} {
  set worst ""
  foreach scene {fast shift_fast} {
    foreach path [find_timing_paths -scene $scene -path_delay min {*}$pin -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      break
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}
proc ::end_setup {pin} {
  set late [find_timing_paths -scene slow -path_delay max {*}$pin -sort_by_slack]
  return [expr {[llength $late] ? [get_property [lindex $late 0] slack] : 1e9}]
}
proc ::resize_capture_registers {} {
  set resized 0
  set seen {}
  foreach path [::short_hold_paths $::env(ECO_FINAL_HOLD_MARGIN) {fast shift_fast}] {
    set end [get_property $path endpoint]
    set cell [get_cells -of_objects $end]
    set name [get_full_name $cell]
    set first [get_property $cell ref_name]
    set inst [[ord::get_db_block] findInst $name]
    if {$name in $seen || [$inst isDoNotTouch] || ![regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} $first -> vt]} {
      continue
    }
    lappend seen $name
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set best [list $first [::end_hold [list -to $end]]]
    foreach size {1 2 3 4} {
      set master SDFHx${size}_ASAP7_75t_$vt
      if {$master eq $first || [get_lib_cells -quiet */$master] eq ""} {
        continue
      }
      ::swap_master $name $inst $master
      set hold [::end_hold [list -to $end]]
      if {$hold > [lindex $best 1] && [::end_setup [list -to $end]] >= $::env(ECO_FINAL_SETUP_MARGIN) &&
          [::end_setup [list -through $output]] >= $::env(ECO_FINAL_SETUP_MARGIN) &&
          [::end_hold [list -through $output]] >= $::env(ECO_FINAL_HOLD_MARGIN)} {
        set best [list $master $hold]
      }
    }
    ::swap_master $name $inst [lindex $best 0]
    if {[lindex $best 0] ne $first} {
      incr resized
      utl::info FLW 989 [format "last hold ends: %s %s for %s, hold %.1f ps at FF" $name [lindex $best 0] $first \
        [lindex $best 1]]
    }
  }
  return $resized
}
if {[llength [::short_hold_paths $::env(ECO_FINAL_HOLD_MARGIN) {fast shift_fast}]]} {
  remove_fillers
  ::eco_begin
  set resized [::resize_capture_registers]
  utl::info FLW 995 "last hold ends: $resized registers resized."
  if {$resized} {
    ::eco_route 5_4_eco_last
  } else {
    global_route -end_incremental
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {$resized} {
    ::eco_extract 5_4_eco_last
  }
}
write_db $results/5_route.odb
::eco_report "after the last swaps"

# The ends still short of the hold margin at FF, with their setup at SS, for the record
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -scene $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $::env(ECO_FINAL_HOLD_MARGIN)] {
    set end [get_property $path endpoint]
    set late [find_timing_paths -scene slow -path_delay max -to $end -sort_by_slack]
    utl::info FLW 980 [format "%s: %s hold %.1f ps, setup at SS %s ps" $scene [get_full_name $end] \
      [get_property $path slack] [expr {[llength $late] ? [format %.1f [get_property [lindex $late 0] slack]] : "-"}]]
  }
}
