# A new cell of master, at x y, that drives the loads of net from a net of its own
proc ::drive_loads {master name net_name net loads x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}
