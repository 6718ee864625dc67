namespace eval ::plan {
  variable partitions {0 1 2 3 4 5 6 7}
  variable channel 10.0         ;# at most 10 um between partitions
  variable band_rows 10         ;# port buffer rows between the south edge and the partitions
  variable row_height 0.27
  variable sram_gap_below 20.0  ;# from the partitions' north edge to the SRAM row
  variable north_band 26.0      ;# from the SRAM row to the north edge
  variable writer_gap 20.0      ;# between the two SRAMs of a pair
  variable keepout_size {240.0 40.0}
  variable keepout_lift 40.0    ;# from the partitions' north edge to the keep-out
  variable keepout_clearance 5.0
  variable pin_window 50.0      ;# packets, clocks and the top's chains, centred on the north edge
  variable hub_share 0.56       ;# of the way from the pattern SRAMs to the outer partition's centre

  # Partition origins snap to a grid common to the M3, M5 and M7 tracks, so that their pins sit on the top's tracks.
  variable track_grid 0.576
  # SRAMs snap to a grid common to the M4 tracks and the sites.
  variable sram_grid 0.432

  variable part_master tcal_part
  variable sram_master fakeram_256x128
  variable pattern_srams {u_pattern.u_pat_w.u_ram u_pattern.u_pat_e.u_ram}
  variable eye_sram_pattern {^u_eye_(\d+)\.u_sram_(\d+)\.u_ram$}
}

proc ::plan::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::plan::snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc ::plan::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 900 "no master $name has been read"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# GEOMETRY
# Everything below follows from the partition's and the SRAM's sizes as their LEFs give them.
proc ::plan::derive {} {
  variable channel
  variable track_grid
  variable sram_grid
  variable part_master
  variable sram_master
  variable sram_gap_below
  variable north_band
  variable writer_gap
  variable keepout_size
  variable keepout_lift
  variable keepout_clearance
  variable band_rows
  variable row_height
  variable geometry

  lassign [master_size $part_master] part_w part_h
  lassign [master_size $sram_master] sram_w sram_h
  set pitch [snap [expr {$part_w + $channel}] $track_grid]
  set gap [expr {$pitch - $part_w}]
  set die_w [expr {8 * $pitch}]
  set band [expr {$band_rows * $row_height}]
  set part_top [expr {$band + $part_h}]
  set die_h [snap [expr {$part_top + $sram_gap_below + $sram_h + $north_band}] $row_height]
  set x0 [snap [expr {$gap / 2}] $track_grid]

  set geometry [dict create part_w $part_w part_h $part_h sram_w $sram_w sram_h $sram_h pitch $pitch \
    channel $gap die_w $die_w die_h $die_h x0 $x0 band $band part_top $part_top]
  dict set geometry sram_y [snap [expr {$part_top + $sram_gap_below}] 0.048]

  # Power TSV field: centred on the channel between partitions 5 and 6
  lassign $keepout_size keep_w keep_h
  set centre [expr {$x0 + 5 * $pitch + $part_w + $gap / 2}]
  set keep_y [expr {$part_top + $keepout_lift}]
  dict set geometry keepout [list [expr {$centre - $keep_w / 2}] $keep_y [expr {$centre + $keep_w / 2}] \
    [expr {$keep_y + $keep_h}]]
  return $geometry
}

proc ::plan::get {key} {
  variable geometry
  if {![info exists geometry]} {
    derive
  }
  return [dict get $geometry $key]
}

proc ::plan::part_x {p} {
  return [expr {[get x0] + $p * [get pitch]}]
}

# SRAM PAIRS
# A pair stands on its centre line with the pin edges facing each other across the writer gap:
# the west SRAM mirrored about its vertical axis, the east one as drawn.
proc ::plan::pair_places {centre} {
  variable writer_gap
  variable sram_grid
  set sram_w [get sram_w]
  set west [snap [expr {$centre - $writer_gap / 2 - $sram_w}] $sram_grid]
  set east [expr {[snap [expr {$west + $sram_w + $writer_gap + $sram_grid - 1e-6}] $sram_grid]}]
  return [list [list $west MY] [list $east R0]]
}

# A partition's pair stands over the partition's centre, unless it would meet the keep-out; it then moves
# beside the keep-out, on the side of the partition's centre.
proc ::plan::eye_pair_centre {p} {
  variable writer_gap
  variable keepout_clearance
  set centre [expr {[part_x $p] + [get part_w] / 2}]
  set half [expr {[get sram_w] + $writer_gap / 2}]
  lassign [get keepout] kx1 ky1 kx2 ky2
  set y1 [get sram_y]
  set y2 [expr {$y1 + [get sram_h]}]
  set meets_x [expr {$centre + $half > $kx1 - $keepout_clearance && $centre - $half < $kx2 + $keepout_clearance}]
  set meets_y [expr {$y2 > $ky1 && $y1 < $ky2}]
  if {$meets_x && $meets_y} {
    if {$centre < ($kx1 + $kx2) / 2} {
      set centre [expr {$kx1 - $keepout_clearance - $half}]
    } else {
      set centre [expr {$kx2 + $keepout_clearance + $half}]
    }
  }
  return $centre
}

proc ::plan::pattern_pair_centre {} {
  return [expr {[get die_w] / 2}]
}

# HUBS
# Each hub sits between the pattern SRAMs and the farthest partition it feeds, so that neither of its two
# broadcast stages crosses more than about 350 um. It stands a little past the midpoint, because its second
# stage ends in a partition whose own clock insertion (about 200 ps in its view) comes off that stage.
proc ::plan::hub_box {side} {
  variable hub_share
  set part_top [get part_top]
  set centre [pattern_pair_centre]
  if {$side eq "w"} {
    set far [expr {[part_x 0] + [get part_w] / 2}]
  } else {
    set far [expr {[part_x 7] + [get part_w] / 2}]
  }
  set x [expr {$centre + $hub_share * ($far - $centre)}]
  set top [expr {min([lindex [get keepout] 1], [get sram_y]) - 2}]
  return [list [expr {$x - 30}] [expr {$part_top + 3}] [expr {$x + 30}] $top]
}

# NORTH PIN WINDOWS
proc ::plan::middle_window {} {
  variable pin_window
  set centre [expr {[get die_w] / 2}]
  return [list [expr {$centre - $pin_window / 2}] [expr {$centre + $pin_window / 2}]]
}

# A partition's controller pins stand over the partition, clear of the middle window.
proc ::plan::pin_window {p} {
  lassign [middle_window] middle_x1 middle_x2
  set x1 [part_x $p]
  set x2 [expr {$x1 + [get part_w]}]
  if {$x2 > $middle_x1 && $x1 < $middle_x1} {
    set x2 $middle_x1
  }
  if {$x1 < $middle_x2 && $x2 > $middle_x2} {
    set x1 $middle_x2
  }
  return [list $x1 $x2]
}

# STREAM STAGES
# Between the tops of the SRAMs and the north edge, under the partition's pin window
proc ::plan::stage_box {p} {
  lassign [pin_window $p] x1 x2
  set y1 [expr {[get sram_y] + [get sram_h] + 2}]
  return [list $x1 $y1 $x2 [expr {[get die_h] - 2}]]
}

proc ::plan::find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "no instance $name in the design"
  }
  return $inst
}
