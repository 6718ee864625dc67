# Clock taps of the top's register trees, and the arrival that their registers aim at
set ::delay_master BUFx4f_ASAP7_75t_L
set ::tap_nets {}
foreach p {0 1 2 3 4 5 6 7} {
  lappend ::tap_nets clk_tap_$p clk_north_$p clk_in_$p clk_out_$p clk_eye_$p
}
lappend ::tap_nets clk_hub_w clk_hub_e clk_packet

proc ::tap_registers {net} {
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "A"} {
      lappend registers {*}[::tap_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {![get_property $cell is_macro]} {
      lappend registers $pin
    }
  }
  return $registers
}

proc ::tap_arrival {tap} {
  set registers [::tap_registers [get_nets $tap]]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [lindex [get_property $pin arrival_max_rise] 0]}]
  }
  return [expr {$total / [llength $registers]}]
}

# The partitions' pins plus the partition's own insertion (TOP_PART_CORE_INSERTION, its final layout's
# mean at SS)
proc ::target_arrival {} {
  set total 0.0
  foreach p {0 1 2 3 4 5 6 7} {
    set total [expr {$total + [lindex [get_property [get_pins u_part_$p/clk_core] arrival_max_rise] 0]}]
  }
  return [expr {$total / 8 + $::env(TOP_PART_CORE_INSERTION)}]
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

# A delay buffer drives the wire to the tree's first level, where a BUFx2 gave 60 ps and a slew of
# 155 ps where 20 ps were expected. The last one behind a tap that ends up off target takes the size
# that brings its registers nearest the target; its wires stay, so their parasitics hold.
set ::delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
proc ::resize_tap {tap target} {
  set buffer [[[[ord::get_db_block] findNet $tap] getFirstOutput] getInst]
  set name [$buffer getName]
  if {![string match ${tap}_delay* $name]} {
    return ""
  }
  set best [list [[$buffer getMaster] getName] [expr {abs([::tap_arrival $tap] - $target)}]]
  foreach master $::delay_sizes {
    replace_cell $name $master
    set error [expr {abs([::tap_arrival $tap] - $target)}]
    if {$error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  replace_cell $name [lindex $best 0]
  return "$name [lindex $best 0]"
}
