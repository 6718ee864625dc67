read_db $::env(SPARE_SOURCE_DB)
set block [ord::get_db_block]
set out $::env(SPARE_TEST_DIR)

proc remove_spares {block} {
  set nets [lmap net [$block getNets] {expr {[string match spare_*_tie [$net getName]] ? $net : [continue]}}]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# GOOD
# A layout that holds spares already loses them, so that every run starts from the same groups.
remove_spares $block
source flow/common/spares.tcl
detailed_placement
write_db $out/good.odb

# BROKEN
# One input of a combinational spare comes off its tie, and a spare flop loses its place.
set nand [$block findInst spare_0_NAND2x1]
set pin [$nand findITerm A]
$nand setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
[$block findInst spare_1_SDFHx1] setPlacementStatus NONE
write_db $out/bad.odb

# NONE
remove_spares $block
write_db $out/none.odb
