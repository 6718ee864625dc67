# SRAMS ON THE REGISTER TREE
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}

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
  set net [[$nearest findITerm Y] getNet]
  $pin connect $net
  utl::info FLW 951 [format "%s clock from %s, %.1f um away" $name [$net getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

source $::env(TOP_ROOT)/flow/common/post_cts.tcl
