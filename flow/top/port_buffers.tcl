source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set width [$master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ROWS
# PHY buffers take the band's rows of one orientation, so that every lane's buffer is drawn alike. Ports
# on the north edge take the rows just below it.
set band_top [expr {round([::plan::get band] * $dbu)}]
set die_top [[$block getDieArea] yMax]
set band_rows {}
set north_rows {}
set orient ""
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_top} {
    if {$orient eq ""} {
      set orient [$row getOrient]
    }
    if {[$row getOrient] eq $orient} {
      lappend band_rows $row
    }
  } elseif {[$box yMin] >= $die_top - 6 * [$box getDY]} {
    lappend north_rows $row
  }
}
if {[llength $band_rows] < 3} {
  utl::error FLW 960 "only [llength $band_rows] rows of one orientation in the port buffer band"
}

# Occupied stretches of each row: its taps and end caps, then each buffer as it is placed
proc ::row_key {row} {
  return [[$row getBBox] yMin]
}
array unset ::taken
foreach row [concat $band_rows $north_rows] {
  set ::taken([::row_key $row]) {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[info exists ::taken([$box yMin])] && ![[$inst getMaster] isBlock]} {
    lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# The first free site at or right of x in a row
proc ::free_x {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $::taken([::row_key $row]) {
      lassign $span x1 x2
      if {$x < $x2 && $x + $width > $x1} {
        set x [expr {[$box xMin] + (($x2 - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return ""
  }
  return $x
}

# Each buffer goes to the row that places it nearest its port.
proc ::place_buffer {inst rows centre} {
  set width [[$inst getMaster] getWidth]
  set wanted [expr {$centre - $width / 2}]
  set best ""
  foreach row $rows {
    set x [::free_x $row [expr {max([[$row getBBox] xMin], $wanted - 4 * $width)}] $width]
    if {$x eq ""} {
      continue
    }
    while {$x < $wanted - $width / 2} {
      set next [::free_x $row [expr {$x + [[$row getSite] getWidth]}] $width]
      if {$next eq "" || abs($next - $wanted) >= abs($x - $wanted)} {
        break
      }
      set x $next
    }
    if {$best eq "" || abs($x - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $row $x]
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no room for [$inst getName] near x = [expr {$centre / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
  }
  lassign $best row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend ::taken([::row_key $row]) [list $x [expr {$x + $width}]]
}

# PORTS THAT NEED A BUFFER
# Every port whose net reaches a partition pin, and the clock ports, whose nets reach the root clock mux.
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set reaches_block [expr {[$bterm getName] in {clk_core scan_clk}}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set reaches_block 1
    }
  }
  if {$reaches_block} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ports [list $x $y $bterm]
  }
}

# INSERTION
# The port keeps its net; the buffer drives, or is driven by, a new net to the partition pins and
# other cells. Buffers and nets of the PHY ports are kept from repair, which would pad single lanes.
set count 0
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry x y bterm
  set net [$bterm getNet]
  set base [regsub -all {\W} [$bterm getName] _]
  set inst [odb::dbInst_create $block $master ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_port_net]
  $inner setSigType [$net getSigType]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  if {[string match {clk_core} [$bterm getName]] || [string match {scan_clk} [$bterm getName]] ||
      [string match {phy*_tsv_clk} [$bterm getName]] || [string match {phy*_rstrobe*} [$bterm getName]] ||
      [string match {phy*_wclk*} [$bterm getName]]} {
    $inner setSigType CLOCK
  }
  if {$y < $band_top} {
    ::place_buffer $inst $band_rows $x
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
  } else {
    ::place_buffer $inst $north_rows $x
  }
  incr count
}

# LAUNCH CLOCK FEED
# Each partition's two launch clock pins hang on its TSV clock port buffer through a chain of their
# own, whose delay brings the launch flops in with the partition's other TSV registers. The chain lies
# on the path that lanes and forwarded clock share, so it costs the write window nothing. Its first
# cell stands beside the port buffer, the others under the launch pin.
set feeds 0
set kept {}
foreach bterm [$block getBTerms] {
  if {![regexp {^phy(\d+)_tsv_clk$} [$bterm getName] -> p]} {
    continue
  }
  set port_buffer [$block findInst phy${p}_tsv_clk_port_buffer]
  set inner [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getLocation] buffer_x
  $inner setDoNotTouch 0
  foreach g {0 1} {
    set pin [[$block findInst u_part_$p] findITerm phy_tsv_clk_w$g]
    if {[$pin getNet] ne $inner} {
      utl::error FLW 942 "u_part_$p/phy_tsv_clk_w$g is not on the net of phy${p}_tsv_clk's port buffer"
    }
    lassign [$pin getAvgXY] found pin_x
    $pin disconnect
    set source $inner
    set stage 0
    foreach cell_master $::env(LAUNCH_FEED_CELLS_$g) {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell_master] phy${p}_launch${g}_feed$stage]
      set net [odb::dbNet_create $block phy${p}_launch${g}_feed${stage}_y]
      $net setSigType CLOCK
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $net
      ::place_buffer $cell $band_rows [expr {$stage == 0 ? $buffer_x : $pin_x}]
      lappend kept $cell $net
      set source $net
      incr stage
    }
    $pin connect $source
    incr feeds
  }
  lappend kept $inner
}
foreach object $kept {
  $object setDoNotTouch 1
}
utl::info FLW 943 "$feeds launch clock pins fed through [llength $::env(LAUNCH_FEED_CELLS_0)] and [llength $::env(LAUNCH_FEED_CELLS_1)] cells."

global_connect
utl::info FLW 962 "$count port buffers of $::env(PORT_BUFFER), [llength $band_rows] band rows in $orient."
