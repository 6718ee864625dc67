source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::plan::fix {inst} {
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# One row in PHY lane order from west to east, above the band of port buffer rows along the south edge
foreach p $::plan::partitions {
  set inst [::plan::find_inst u_part_$p]
  place_macro -macro_name u_part_$p -location "[::plan::part_x $p] [::plan::get band]" -orientation R0 -exact
  ::plan::fix $inst
}

# EYE SRAMS
set eye_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::plan::sram_master} {
    continue
  }
  if {[regexp $::plan::eye_sram_pattern [$inst getName] -> p g]} {
    dict set eye_srams $p $g [$inst getName]
  }
}
if {[dict size $eye_srams] != [llength $::plan::partitions]} {
  utl::error FLW 902 "found eye SRAMs of [dict size $eye_srams] partitions, expected [llength $::plan::partitions]"
}

set sram_y [::plan::get sram_y]
dict for {p pair} $eye_srams {
  set places [::plan::pair_places [::plan::eye_pair_centre $p]]
  foreach g {0 1} {
    lassign [lindex $places $g] x orient
    place_macro -macro_name [dict get $pair $g] -location "$x $sram_y" -orientation $orient -exact
    ::plan::fix [::plan::find_inst [dict get $pair $g]]
  }
}

# PATTERN SRAMS
set places [::plan::pair_places [::plan::pattern_pair_centre]]
foreach name $::plan::pattern_srams place $places {
  lassign $place x orient
  place_macro -macro_name $name -location "$x $sram_y" -orientation $orient -exact
  ::plan::fix [::plan::find_inst $name]
}

# Pairs that moved beside the keep-out must still clear their neighbours.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach {name other} $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        utl::error FLW 903 "macros [$inst getName] and $name overlap"
      }
    }
    lappend boxes [$inst getName] $box
  }
}

# POWER TSV FIELD
# No cells and no routing below M8; only the grid's M8 and M9 cross it. Its rows are cut away as
# well, or taps and rails would land in it.
proc ::plan::cut_rows_in {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { expr {round($value * [$block getDbUnitsPerMicron])} }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y1 || [$bbox yMin] >= $y2 || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $origin_x) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west $step
    }
    set skip [expr {($x2 - $origin_x + $step - 1) / $step}]
    if {$skip < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $skip * $step}] $origin_y $orient HORIZONTAL \
        [expr {$count - $skip}] $step
    }
  }
}

set keepout [::plan::get keepout]
create_blockage -region $keepout
# The rows right against the keep-out lose their rails' straps to its obstructions, and a clock buffer
# placed on one read 27 mV of drop on VSS, so one row either side goes too.
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
::plan::cut_rows_in [list $keep_x1 [expr {$keep_y1 - 0.27}] $keep_x2 [expr {$keep_y2 + 0.27}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}

# SCAN FLOPS
# Flops become scan flops before the regions are made, because a swapped flop is a new instance and
# would leave its region.
source $::env(TOP_ROOT)/flow/common/scan_swap.tcl

# REGIONS
# Patterns match instance names with the escapes of the netlist taken out.
proc ::plan::region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "Region $name: [llength [$group getInsts]] cells in [lmap value $box { format %.1f $value }]"
}

# The configuration bus keeps one register set a side, each for the four partitions and eye writers on
# that side, and its bits are packed by side in the netlist's names (hub_addr[12] is bit 0 of the east set).
# The sweep handshake registers of a partition go to its side too, which halves the way from the outer
# partitions to the sequencer.
proc ::plan::bus_side_patterns {side} {
  set index [expr {$side eq "w" ? 0 : 1}]
  set patterns {}
  foreach {register width} {hub_write 1 hub_addr 12 hub_wdata 32 hub_rsp_valid 1 hub_rsp_data 32} {
    for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
      lappend patterns "u_cfg_bus.$register\\\[$bit\\\]*"
    }
  }
  foreach register {part_valid eye_valid seq_ready seq_abort} {
    for {set bit [expr {$index * 4}]} {$bit < ($index + 1) * 4} {incr bit} {
      lappend patterns "u_cfg_bus.$register\\\[$bit\\\]*"
    }
  }
  return $patterns
}

# The placer would pull each hub against the pattern SRAMs, which leaves its second stage 500 um long.
# The configuration bus registers of a side share the hub's region for the same reason.
foreach side {w e} {
  ::plan::region hub_$side [::plan::hub_box $side] [list "u_bc_hub_$side.*" {*}[::plan::bus_side_patterns $side]]
}

# The stream stages take the controller's inputs with 330 ps of the cycle gone, so they sit right
# below the partition's north pins, above the SRAMs and the keep-out, and only their register-to-register
# paths run down to the partition.
foreach p $::plan::partitions {
  ::plan::region stage_$p [::plan::stage_box $p] [list "gen_stage\\\[$p\\\].*"]
}

# PHY PINS
# Each PHY port lies on the south edge right below its partition's pin, on the same layer and with the
# same shape, so that its buffer in the band and both wires are alike for every lane.
set band_top [expr {[::plan::get band] + 1.0}]
foreach p $::plan::partitions {
  set inst [::plan::find_inst u_part_$p]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[::plan::um [$box yMin]] > $band_top} {
      continue
    }
    foreach bterm [$net getBTerms] {
      # The TSV clock's net also reaches the launch clock pins, but its port goes under its own pin.
      if {[$bterm getName] ne [regsub {^phy_} [[$iterm getMTerm] getName] "phy${p}_"]} {
        continue
      }
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set x [expr {[::plan::um [expr {[$box xMin] + [$box xMax]}]] / 2}]
      place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] -location "$x 0" \
        -pin_size "[::plan::um [$box getDX]] [::plan::um [$box getDY]]" -force_to_die_boundary
    }
  }
}

# NORTH PINS
# Pins of one group are spread evenly across its window, in the order of the partition pins that they
# serve, on every other M5 track at least.
proc ::plan::spread_pins {names x1 x2} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x2 - $x1) / $count}]
  if {$step < 0.096} {
    utl::error FLW 904 "$count pins do not fit between $x1 and $x2 um"
  }
  set y [get die_h]
  set k 0
  foreach name $names {
    set x [expr {floor(($x1 + ($k + 0.5) * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location "$x $y" -force_to_die_boundary
    incr k
  }
}

proc ::plan::partition_pin_x {p port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_part_$p"} {
      return [um [[$iterm getBBox] xMin]]
    }
  }
  regsub "^ctl${p}_" $port ctl_ inner
  set iterm [[find_inst u_part_$p] findITerm $inner]
  if {$iterm ne "NULL"} {
    return [um [[$iterm getBBox] xMin]]
  }
  return [um [[find_inst u_part_$p] getBBox] xMin]
}

set middle [::plan::middle_window]
set placed {}
foreach p $::plan::partitions {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "ctl${p}_*" $name]} {
      lappend names [list [::plan::partition_pin_x $p $name] $name]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind bit] && $bit / 4 == $p} {
      lappend names [list [::plan::partition_pin_x $p $name] $name]
    }
  }
  ::plan::spread_pins [lmap item [lsort -real -index 0 $names] { lindex $item 1 }] {*}[::plan::pin_window $p]
}

set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend names $name
  }
}
set order {scan_in* pkt_in* clk_core rst_core_n scan_clk scan_en scan_mode pkt_out* scan_out*}
set sorted {}
foreach pattern $order {
  foreach name [lsort -dictionary $names] {
    if {[string match $pattern $name] && $name ni $sorted} {
      lappend sorted $name
    }
  }
}
foreach name $names {
  if {$name ni $sorted} {
    utl::error FLW 905 "port $name has no place on the north edge"
  }
}
::plan::spread_pins $sorted {*}$middle

