set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_shape {block name} {
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc move_pin {block name shape} {
    lassign $shape old layer xMin yMin xMax yMax
    set bterm [$block findBTerm $name]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $xMin $yMin $xMax $yMax
    $bpin setPlacementStatus PLACED
}
# LANE 5 OF GROUP 0 WITH WRITE AND READ PINS SWAPPED
set write [pin_shape $block {phy_wdata0[5]}]
set read [pin_shape $block {phy_rdata0[5]}]
move_pin $block {phy_wdata0[5]} $read
move_pin $block {phy_rdata0[5]} $write

# LAUNCH FLOP OF LANE 0 OF GROUP 1 MOVED 20 UM NORTH
set net [[$block findBTerm {phy_wdata1[0]}] getNet]
while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {[[$driver getMaster] isSequential]} break
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
}
lassign [$driver getLocation] x y
$driver setPlacementStatus PLACED
$driver setLocation $x [expr {$y + 20 * $dbu}]

# CORE CLOCK PIN SWAPPED WITH THE LAST SCAN OUTPUT, OFF THE NORTH EDGE'S MIDDLE
set clock [pin_shape $block clk_core]
set scan [pin_shape $block {scan_out[3]}]
move_pin $block clk_core $scan
move_pin $block {scan_out[3]} $clock
