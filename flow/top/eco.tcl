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

# EXTRACTED WIRES
# The timer sees extracted wires only once they are read back, and one set of rules serves both corners.
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS_DIR)/$name.spef
  read_spef -corner slow $::env(REPORTS_DIR)/$name.spef
  read_spef -corner fast $::env(REPORTS_DIR)/$name.spef
}

proc ::eco_report {label} {
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -corner $corner -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack] 0] slack]
    utl::info FLW 960 [format "%s at %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
}

# The constraints come after the extracted wires, since they take the port budgets' reference register
# from the arrivals at that time.
::eco_extract 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
::eco_report "routed"

# EDITS ON THE ROUTED DATABASE
# Tap buffers, hold cells and resized cells go in by placement alone. The nets whose pins they touch
# lose their wires and are routed again around the rest.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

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
set target [::target_arrival]

# A tap off by more than 8 ps has its last delay buffer resized. A buffer added here would take the
# long wire's extracted parasitics onto its own output in the timer, and overshot by up to 70 ps.
set resized 0
foreach tap $::tap_nets {
  if {![llength [::tap_registers [get_nets $tap]]]} {
    continue
  }
  set error [expr {[::tap_arrival $tap] - $target}]
  if {abs($error) > 8.0} {
    set change [::resize_tap $tap $target]
    if {$change ne ""} {
      incr resized
      utl::info FLW 966 [format "%s: %+.1f ps, %s" $tap $error $change]
    }
  }
}
foreach tap $::tap_nets {
  if {[llength [::tap_registers [get_nets $tap]]]} {
    utl::info FLW 964 [format "%s: registers %.1f ps against %.1f ps at SS" $tap [::tap_arrival $tap] $target]
  }
}
utl::info FLW 965 "$resized delay buffers resized behind the clock taps."
foreach tap $::tap_nets {
  set_dont_touch [get_cells -quiet "${tap}_buffer ${tap}_delay*"]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REPAIR
# Setup repair may take out the buffer behind an input port, which every switching port must keep, so
# those buffers are held for the repairs.
set port_buffers {}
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
    }
  }
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose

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
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[dict size $touched] nets lose their wires for the ECO route."

global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/5_route.odb
::eco_extract 5_4_eco_after
::eco_report "after the ECO"
