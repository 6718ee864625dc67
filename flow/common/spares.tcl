foreach name {SPARE_CELLS SPARE_TIE_CELL SPARE_PERCENT SPARE_EDGE_ROWS SPARE_CLOCK_PORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 990 "$name is not set: spare cells need it in the level's config.mk."
  }
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 991 "Spare master $name has not been read."
  }
  if {[$master isSequential] && "CLOCK" ni [lmap mterm [$master getMTerms] {$mterm getSigType}]} {
    utl::error FLW 991 "Spare flop $name has no clock pin."
  }
  lappend spare_masters $master
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL" || [$tie_master getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
  utl::error FLW 991 "$::env(SPARE_TIE_CELL) is not a tie cell that has been read."
}
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
  expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
}] 0]

# The tie cell stands in the middle of its group, so that its wires stay short.
set half [expr {[llength $spare_masters] / 2}]
set group_masters [concat [lrange $spare_masters 0 $half-1] [list $tie_master] [lrange $spare_masters $half end]]
set group_width 0
foreach master $group_masters {
  incr group_width [$master getWidth]
}

# CLOCK ROOT
# The spare flops join the core clock where its tree will start, on the net behind the root clock
# mux, so that the tree builder takes them as ordinary sinks. The walk from the port passes the
# port buffer, if there is one, and stops at the first cell with more than one input.
set clock_net [[$spare_block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
while {1} {
  set load_insts [lsort -unique [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]]
  if {[llength $load_insts] != 1} {
    utl::error FLW 992 "Net [$clock_net getName] from $::env(SPARE_CLOCK_PORT) has [llength $load_insts] loads, not one root clock mux."
  }
  set load [lindex $load_insts 0]
  set inputs [lmap iterm [$load getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set outputs [lmap iterm [$load getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    utl::error FLW 992 "[$load getName] on the way from $::env(SPARE_CLOCK_PORT) has no single driven output."
  }
  set clock_net [[lindex $outputs 0] getNet]
  if {[llength $inputs] > 1} {
    break
  }
}
set clock_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
    incr clock_sinks
  }
}
if {$clock_sinks == 0} {
  utl::error FLW 992 "Net [$clock_net getName] behind [$load getName] clocks no register."
}

# COUNT
set cell_count 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr cell_count
}
set target [expr {max(1, round($cell_count * $::env(SPARE_PERCENT) / 100.0 / [llength $group_masters]))}]

# FREE ROWS
# Rows at the core's south and north edges hold port buffers and port flops and stay clear.
set core [$spare_block getCoreArea]
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
lassign $::env(SPARE_EDGE_ROWS) south_rows north_rows
set low_y [expr {[$core yMin] + $south_rows * $row_height}]
set high_y [expr {[$core yMax] - $north_rows * $row_height}]
set row_spans [dict create]
set frame {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low_y || [$box yMax] > $high_y || [$box getDX] < $group_width} {
    continue
  }
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $row]
  if {$frame eq ""} {
    set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $frame x1 y1 x2 y2
    set frame [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$frame eq ""} {
  utl::error FLW 993 "No row is free for spare cells."
}
lassign $frame frame_x1 frame_y1 frame_x2 frame_y2

# BLOCKED AREAS
# Groups stay off macros and placement blockages. A group inside a fenced region joins the region's
# cells, because the legalizer moves other cells out: spares of no region left the top's stage
# regions by 2 to 3 um each.
set blocked {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fences {}
foreach region [$spare_block getRegions] {
  if {[$region getRegionType] ne "INCLUSIVE" || [llength [$region getGroups]] == 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

# Place of a group at a grid point: the row and x of its first cell and the fenced region's group
# that it joins, or nothing where it does not fit.
proc spare_slot {x y width height spans blocked fences site} {
  set row_y [expr {$y - ($y - [lindex [dict keys $spans] 0]) % $height}]
  if {![dict exists $spans $row_y]} {
    return {}
  }
  foreach span [dict get $spans $row_y] {
    lassign $span x1 x2 row
    if {$x < $x1 || $x >= $x2} {
      continue
    }
    set left [expr {$x1 + (($x - $width / 2 - $x1) / $site) * $site}]
    set left [expr {max($x1, min($left, $x1 + (($x2 - $width - $x1) / $site) * $site))}]
    set right [expr {$left + $width}]
    set top [expr {$row_y + $height}]
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$left < $bx2 && $right > $bx1 && $row_y < $by2 && $top > $by1} {
        return {}
      }
    }
    set group NULL
    foreach fence $fences {
      lassign $fence fx1 fy1 fx2 fy2 fence_group
      if {$left < $fx2 && $right > $fx1 && $row_y < $fy2 && $top > $fy1} {
        if {$left < $fx1 || $right > $fx2 || $row_y < $fy1 || $top > $fy2} {
          return {}
        }
        set group $fence_group
      }
    }
    return [list $row $left $group]
  }
  return {}
}

# GRID
# Of the grids whose pitch is close to square over the free rows, the one with the number of free
# points nearest the target wins, and among equals the most nearly square.
set width [expr {$frame_x2 - $frame_x1}]
set height [expr {$frame_y2 - $frame_y1}]
set best {}
for {set columns 1} {$columns <= 4 * $target} {incr columns} {
  set middle [expr {max(1, round($columns * double($height) / $width))}]
  if {$columns * $middle > 8 * $target} {
    break
  }
  foreach lines [list [expr {$middle - 1}] $middle [expr {$middle + 1}]] {
    if {$lines < 1} {
      continue
    }
    set slots {}
    for {set line 0} {$line < $lines} {incr line} {
      set y [expr {$frame_y1 + round(($line + 0.5) * $height / $lines)}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$frame_x1 + round(($column + 0.5) * $width / $columns)}]
        set slot [spare_slot $x $y $group_width $row_height $row_spans $blocked $fences $site_width]
        if {$slot ne ""} {
          lappend slots $slot
        }
      }
    }
    set miss [expr {abs([llength $slots] - $target)}]
    set aspect [expr {abs(log(($width / double($columns)) / ($height / double($lines))))}]
    if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $aspect < [lindex $best 1])} {
      set best [list $miss $aspect $columns $lines $slots]
    }
  }
}
lassign [lrange $best 2 end] columns lines slots
if {![llength $slots]} {
  utl::error FLW 993 "No grid point has room for a group of spare cells."
}

# GROUPS
# The combinational spares are kept from repair, and so are their tie cell and tie net. The flops
# stay free, or the tree builder would stop at them.
set placed {}
set index 0
foreach slot $slots {
  lassign $slot row x region_group
  set tie_net [odb::dbNet_create $spare_block spare_${index}_tie]
  foreach master $group_masters {
    set base spare_${index}_[regsub {_ASAP7.*$} [$master getName] {}]
    set name $base
    set copy 1
    while {[$spare_block findInst $name] ne "NULL"} {
      set name ${base}_[incr copy]
    }
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    if {$region_group ne "NULL"} {
      $region_group addInst $inst
    }
    if {$master eq $tie_master} {
      [$inst findITerm $tie_pin] connect $tie_net
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    dict incr placed [$master getName]
    incr x [$master getWidth]
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

set area 0.0
dict for {name count} $placed {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
utl::info FLW 994 [format "Spare cells: %d groups for %d cells (target %d), grid %d x %d, %.1f um2, flops on %s: %s" \
  [llength $slots] $cell_count $target $columns $lines $area [$clock_net getName] \
  [join [lmap {name count} $placed {format "%s %d" $name $count}] ", "]]
