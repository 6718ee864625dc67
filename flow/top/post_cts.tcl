# SRAMS ON THE REGISTER TREE
# An SRAM takes its clock from a buffer of its own, hung on the net that feeds the nearest leaf buffer,
# so that it is clocked with the registers around it, and its clock pin (25 fF) does not slow a whole
# branch of the tree. Hung two levels above the leaf, to be clocked ahead of the registers that write
# it, the pattern store's SRAM came 42 ps ahead of the registers on its own tap at SS (release_3, flat
# timing), and its pair with a packet decoder register that writes it set the clock's worst timed-pair
# skew, 179.8 ps against 120; its inputs had 108 ps of hold and 250 ps of setup to spare.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}

set sram_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach entry $::sram_clocks {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set best 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set net [[$nearest findITerm A] getNet]
  set driver [odb::dbInst_create $block $sram_master clk_sram_[llength [$block getInsts]]]
  [$driver findITerm A] connect $net
  set output [odb::dbNet_create $block [$driver getName]_out]
  $output setSigType CLOCK
  [$driver findITerm Y] connect $output
  $pin connect $output
  $driver setLocation [expr {$x - [$sram_master getWidth]}] [expr {$y - [$sram_master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  utl::info FLW 951 [format "%s clock from %s, %.1f um from the nearest leaf" $name [$net getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# TAP DELAY
# The top's registers must come with the partitions' registers: later than the partitions' clock pins
# by the partitions' own insertion, which their final layout gives (TOP_PART_CORE_INSERTION, mean at
# SS). Buffers go in right behind each tap until the mean arrival of its registers reaches that, in
# rounds, each sized by the step that the last one gave. Arrivals are taken at the slow corner, without
# derates. A step counts at most 30 ps, the most that one delay buffer gives after the first.
source $::env(TOP_FLOW_DIR)/taps.tcl
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set taps $::tap_nets
set offsets [dict create]
foreach p {0 1 2 3 4 5 6 7} {
  dict set offsets clk_in_$p 0.0
  dict set offsets clk_out_$p 0.0
}

# The first buffer behind a tap also takes over the tap's wire, so it gives a larger step than the rest.
# Placement estimates put the north taps 25 to 55 ps later against the partitions' pins than global
# routing did, and a tap lengthened on them overshot by 34 ps, so the taps are measured on global routes.
proc ::lengthen_taps {taps} {
  set taps [lmap tap $taps { expr {[llength [::tap_registers [get_nets $tap]]] ? $tap : [continue]} }]
  set target [::target_arrival]
  set steps [dict create]
  set arrivals [dict create]
  foreach tap $taps {
    dict set steps $tap 20.0
    dict set arrivals $tap [::tap_arrival $tap]
  }
  for {set round 1} {$round <= 20} {incr round} {
    set added {}
    foreach tap $taps {
      set offset [expr {[dict exists $::tap_offsets $tap] ? [dict get $::tap_offsets $tap] : 0.0}]
      if {$target + $offset - [dict get $arrivals $tap] > [dict get $steps $tap] / 2} {
        ::lengthen_tap $tap
        lappend added $tap
      }
    }
    if {![llength $added]} {
      break
    }
    ::estimate_taps
    foreach tap $added {
      set arrival [::tap_arrival $tap]
      dict set steps $tap [expr {min(30.0, max(5.0, $arrival - [dict get $arrivals $tap]))}]
      dict set arrivals $tap $arrival
    }
  }
  # A tap still more than 8 ps off takes the delay buffer size that comes nearest.
  foreach tap $taps {
    set offset [expr {[dict exists $::tap_offsets $tap] ? [dict get $::tap_offsets $tap] : 0.0}]
    if {abs([dict get $arrivals $tap] - $target - $offset) > 8.0 && [::resize_tap $tap [expr {$target + $offset}]] ne ""} {
      dict set arrivals $tap [::tap_arrival $tap]
    }
  }
  set ::tap_target $target
  return $arrivals
}

proc ::estimate_taps {} {
  if {$::tap_estimate eq "placement"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

set ::tap_offsets $offsets
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {[info exists ::env(TOP_TAP_ROUTE_TCL)]} {
  source $::env(TOP_TAP_ROUTE_TCL)
}
global_route -allow_congestion
set ::tap_estimate global_routing
::estimate_taps
set arrivals [::lengthen_taps $taps]
set target $::tap_target
utl::info FLW 955 [format "Target register arrival %.1f ps at SS: the partitions' pins plus %.1f ps." $target \
  $::env(TOP_PART_CORE_INSERTION)]
foreach tap [dict keys $arrivals] {
  set_dont_touch [get_cells -quiet "${tap}_buffer ${tap}_delay*"]
  utl::info FLW 954 [format "%s: registers at %.1f ps at SS, %d delay buffers" \
    $tap [dict get $arrivals $tap] [llength [get_cells -quiet ${tap}_delay*]]]
}

# HOLD CELLS
# The platform bars every *xp* cell, the delay cells among them. Hold repair may use these here, and then
# takes 1.2 cells an end where it took 1.6 buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

source $::env(TOP_ROOT)/flow/common/post_cts.tcl
