source $::env(TOP_ROOT)/flow/common/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/scan_enable.tcl

# The stitch and the scan_en tree add cells after the grid connected the supplies.
global_connect

# TOP CHAIN INPUTS
# The top's own chains start on flops whose shift clock comes late against the mean arrival that the scan
# inputs count from (88 ps of hold short at SS, 63 at FF), so each input passes three delay cells before
# its first flop. Shift setup has the whole scan period.
source $::env(TOP_FLOW_DIR)/cells.tcl
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach bit {32 33 34 35} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  for {set stage 0} {$stage < 3} {incr stage} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set cell [::drive_loads $delay_master scan_in_${bit}_delay_$stage scan_in_${bit}_delay_net_$stage $net $loads $x $y]
    $cell setDoNotTouch 1
    set net [[$cell findITerm Y] getNet]
  }
}
global_connect

# SPARE CELLS
source $::env(TOP_ROOT)/flow/common/spares.tcl
