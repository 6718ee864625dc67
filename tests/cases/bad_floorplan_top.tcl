# Edits of the top's placed database for the top's floorplan check (scripts/check_floorplan.tcl,
# CHECK_LEVEL=top), each of which must fail a check of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_inst {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# PARTITIONS 0 AND 1 SWAPPED, OUT OF PHY LANE ORDER
set part0 [$block findInst u_part_0]
set part1 [$block findInst u_part_1]
lassign [$part0 getLocation] x0 y0
lassign [$part1 getLocation] x1 y1
move_inst $part0 $x1 $y1
move_inst $part1 $x0 $y0

# PARTITION 3 MOVED 6 UM EAST, A CHANNEL OF 15.5 UM
set part3 [$block findInst u_part_3]
lassign [$part3 getLocation] x y
move_inst $part3 [expr {$x + 6 * $dbu}] $y

# THE WEST EYE SRAM OF PARTITION 2 AS DRAWN, NOT MIRRORED
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_eye_2.u_sram_0.u_ram"} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus $status
    }
}

# A CELL OF THE TOP MOVED INTO THE KEEP-OUT
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match u_cfg_bus* [$inst getName]]} {
        move_inst $inst [expr {round(900 * $dbu)}] [expr {round(130 * $dbu)}]
        break
    }
}

# AN M5 SUPPLY STRAP ACROSS THE KEEP-OUT
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set m5 [[[ord::get_db] getTech] findLayer M5]
odb::dbSBox_create $swire $m5 [expr {round(960 * $dbu)}] [expr {round(110 * $dbu)}] [expr {round(960.12 * $dbu)}] [expr {round(165 * $dbu)}] STRIPE

# THE CORE CLOCK'S PORT MOVED TO THE SOUTH EDGE
set bterm [$block findBTerm clk_core]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {round(640 * $dbu)}] 0 [expr {round(640 * $dbu) + $width}] $height
$bpin setPlacementStatus PLACED
