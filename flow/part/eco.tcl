# ECO ON THE ROUTED PARTITION
# The flow repairs shift hold before detailed routing, and on the routed wires a PHY read input can
# fall short of the hold that the sign-off asks of it in shift at FF (data 50 ps ahead of the mean
# arrival, constraints/tcal_part.shift.sdc) while it keeps a wide setup margin at SS. Such an input's
# cells, from its capture flop back, take the delay cell of their own footprint and pins' count
# (BUFx2 to HB2xp67 and so on), one at a time until its hold at FF in shift reaches ECO_HOLD_MARGIN
# ps; a swap stays only while the input keeps ECO_SETUP_GUARD ps of setup at SS in functional mode.
# No cell moves, and only the nets of the swapped cells are routed again, so the write groups' strip
# stays as it was laid out.
set results $::env(RESULTS_DIR)

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/5_route_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [file normalize [info script]]]/../common/eco.tcl

# Both modes on the extracted wires, with the constraints that the sign-off reads
::eco_extract 5_4_eco_before
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(ECO_SLOW_LIBS) -spef 5_4_eco_before
define_scene shift_fast -mode shift -liberty $::env(ECO_FAST_LIBS) -spef 5_4_eco_before
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]

# The delay cell of each buffer's footprint
set twins [dict create]
foreach {buffer delay} $::env(ECO_DELAY_TWINS) {
  dict set twins $buffer $delay
}

proc ::worst {scene delay pin} {
  set paths [find_timing_paths -scene $scene -path_delay $delay -to $pin -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

::eco_begin
set swapped 0
set short {}
foreach path [find_timing_paths -scene shift_fast -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN)] {
  set start [get_full_name [get_property $path startpoint]]
  if {![regexp {^phy_r(data|edge|valid|seq|die)} $start]} {
    continue
  }
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cells [linsert $cells 0 [get_cells -of_objects $pin]]
    }
  }
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![dict exists $twins $master]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    ::swap_master $cell $inst [lindex [get_lib_cells */[dict get $twins $master]] 0]
    if {[::worst slow max $end] < $::env(ECO_SETUP_GUARD)} {
      ::swap_master $cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr swapped
    utl::info FLW 990 [format "%s: %s took %s, hold %.1f ps at FF in shift, setup %.1f ps at SS" \
      $start [get_full_name $cell] [dict get $twins $master] [::worst shift_fast min $end] [::worst slow max $end]]
    if {[::worst shift_fast min $end] >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
  }
  if {[::worst shift_fast min $end] < $::env(ECO_HOLD_MARGIN)} {
    lappend short $start
  }
}
utl::info FLW 991 "$swapped cells on PHY read inputs took their delay cell; [llength $short] inputs stay short of $::env(ECO_HOLD_MARGIN) ps: $short"

if {$swapped} {
  ::eco_route 5_4_eco
} else {
  global_route -end_incremental
}
write_db $results/5_route.odb

# The inputs on the routed result, for the record
::eco_extract 5_4_eco_after
foreach path [find_timing_paths -scene shift_fast -path_delay min -group_path_count 12 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  utl::info FLW 992 [format "after the ECO: %s to %s, hold %.1f ps at FF in shift, setup %.1f ps at SS" \
    [get_full_name [get_property $path startpoint]] [get_full_name $end] [get_property $path slack] [::worst slow max $end]]
}
