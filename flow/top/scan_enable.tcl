set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set leaf_fanout 32
set branch_fanout 8

# Timing-driven placement buffers scan_en by fanout alone, into a chain of up to two dozen levels. That
# tree is taken down here and rebuilt by location: leaf buffers over small areas of scan flops, and
# branches over the leaves, up to a few loads on the port's input buffer.
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Groups of at most size loads: columns by x, then runs by y within each column
proc group_loads {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set columns [expr {int(ceil(sqrt(double($count) / $size)))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set by_x [lsort -integer -index 1 $loads]
  set groups {}
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    set length [llength $column]
    set runs [expr {int(ceil(double($length) / $size))}]
    for {set run 0} {$run < $runs} {incr run} {
      lappend groups [lrange $column [expr {$run * $length / $runs}] [expr {($run + 1) * $length / $runs - 1}]]
    }
  }
  return $groups
}

# One buffer for each group, at the middle of its loads
proc drive_groups {groups level master} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach group $groups {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# ROOT
# The port's input buffer stays, and the tree hangs on its output.
set root [[$block findBTerm scan_en] getNet]
set first [driven_loads $root]
if {[llength $first] == 1 && [is_buffer [[lindex $first 0] getInst]]} {
  set root [[[[lindex $first 0] getInst] findITerm Y] getNet]
}

# OLD TREE
set scan_loads {}
set other_loads {}
set old_buffers {}
set nets [list $root]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [driven_loads $net] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
        set box [$inst getBBox]
        lappend scan_loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[is_buffer $inst]} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend other_loads $iterm
      }
    }
  }
  set nets $next
}

foreach load $scan_loads {
  [lindex $load 0] disconnect
}
foreach iterm $other_loads {
  $iterm disconnect
  $iterm connect $root
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# LEAVES AND BRANCHES
set level 0
set loads [drive_groups [group_loads $scan_loads $leaf_fanout] $level $buffer_master]
set buffers [llength $loads]
while {[llength $loads] > $branch_fanout} {
  incr level
  set loads [drive_groups [group_loads $loads $branch_fanout] $level $buffer_master]
  incr buffers [llength $loads]
}
foreach load $loads {
  [lindex $load 0] connect $root
}
utl::info FLW 940 "scan_en: [llength $old_buffers] buffers of the placer's tree removed, [llength $scan_loads] scan flops\
  now under $buffers buffers in [expr {$level + 1}] levels, [llength $other_loads] other loads on the root."

# SIZING
# Both modes hold scan_en constant, so the flow's repair would size this tree by fanout and wire
# alone and take buffers down unseen. Each buffer is sized here with the case analysis lifted, by the
# slew at its loads at the slow corner on placement wires, and then kept from repair.
set sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tree [lmap inst [$block getInsts] {expr {[string match scan_enable_* [$inst getName]] ? $inst : [continue]}}]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst $tree {
    set slew 0.0
    foreach iterm [driven_loads [[$inst findITerm Y] getNet]] {
      set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$slew > $::env(SCAN_ENABLE_SLEW) && $size >= 0 && $size < [llength $sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
      incr changed
    }
  }
  incr upsized $changed
  if {!$changed} {
    break
  }
}
set_case_analysis 0 [get_ports scan_en]
foreach inst $tree {
  $inst setDoNotTouch 1
}
utl::info FLW 941 "scan_en: $upsized buffer sizes raised for loads over $::env(SCAN_ENABLE_SLEW) ps of slew at SS; [llength $tree] buffers kept from repair."
