# SRAMS ON THE REGISTER TREE
# An SRAM takes its clock from a buffer of its own, hung on the net two levels above the nearest leaf
# buffer, so that it is clocked one level ahead of the registers that write it. Its inputs want about
# 50 ps of hold at every corner, and its clock pin (25 fF) would slow a whole branch of the tree.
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
  set parent [[$net getFirstOutput] getInst]
  if {[$parent findITerm A] ne "NULL"} {
    set net [[$parent findITerm A] getNet]
  }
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
# A column's registers must come later than its partition's clock pin by the partition's own insertion
# (174 to 215 ps at SS by its view), so that the registers of both line up. Buffers go in right behind
# each tap until the mean register arrival of its tree reaches the pin's plus the lead, in rounds, each
# sized by the step that the last one gave. Arrivals are taken at the slow corner, without derates.
# Registers that capture controller and packet inputs come 10 ps earlier than the rest. Their budgets
# have no hold margin and count from the mean arrival, with derates on the whole tree, and sign-off
# allows them 30 ps from the mean.
set leads [dict create]
foreach p {0 1 2 3 4 5 6 7} {
  dict set leads clk_tap_$p 200.0
  dict set leads clk_port_$p 190.0
}
set ::delay_master BUFx4_ASAP7_75t_L
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc ::column_registers {net} {
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "A"} {
      lappend registers {*}[::column_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {![get_property $cell is_macro]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc ::column_lag {tap} {
  regexp {(\d+)$} $tap -> p
  set registers [::column_registers [get_nets $tap]]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [lindex [get_property $pin arrival_max_rise] 0]}]
  }
  set pin_arrival [lindex [get_property [get_pins u_part_$p/clk_core] arrival_max_rise] 0]
  return [expr {$total / [llength $registers] - $pin_arrival}]
}

# A delay buffer stands beside the first cell of the tree, so that the tap buffer keeps driving the wire.
proc ::lengthen_tap {tap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set load [lindex [lsearch -all -inline -not [[$block findNet $tap] getITerms] [[$block findNet $tap] getFirstOutput]] 0]
  set box [[$load getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -net $tap -buffer_cell $::delay_master -location $location \
    -buffer_name ${tap}_delay -net_name ${tap}_delay_net
}

# The first buffer behind a tap also takes over the tap's wire, so it gives a larger step than the rest.
estimate_parasitics -placement
set steps [dict create]
set lags [dict create]
dict for {tap lead} $leads {
  dict set steps $tap 20.0
  dict set lags $tap [::column_lag $tap]
}
for {set round 1} {$round <= 10} {incr round} {
  set added {}
  dict for {tap lead} $leads {
    if {$lead - [dict get $lags $tap] > [dict get $steps $tap] / 2} {
      ::lengthen_tap $tap
      lappend added $tap
    }
  }
  if {![llength $added]} {
    break
  }
  estimate_parasitics -placement
  foreach tap $added {
    set lag [::column_lag $tap]
    dict set steps $tap [expr {max(5.0, $lag - [dict get $lags $tap])}]
    dict set lags $tap $lag
  }
}
dict for {tap lead} $leads {
  set_dont_touch [get_cells -quiet "${tap}_buffer ${tap}_delay*"]
  utl::info FLW 954 [format "%s: registers %.1f ps after the partition's clock pin at SS, %d delay buffers" \
    $tap [dict get $lags $tap] [llength [get_cells -quiet ${tap}_delay*]]]
}

# HOLD CELLS
# The platform bars every *xp* cell, the delay cells among them. Hold repair may use these here, and then
# takes 1.2 cells an end where it took 1.6 buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

source $::env(TOP_ROOT)/flow/common/post_cts.tcl
