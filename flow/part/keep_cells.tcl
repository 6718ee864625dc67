source $::env(PART_FLOW)/lanes.tcl

# FORWARD CELLS
# The RTL puts a kit buffer on each forwarded clock. Both buffer removals of the flow, at the
# floorplan and before global placement, would take it out, so it is kept from the start.
set block [ord::get_db_block]
foreach group {0 1} {
    set forward [[driver_of [[$block findBTerm phy_wclk$group] getNet]] getInst]
    $forward setDoNotTouch 1
    utl::info FLW 930 "Kept [$forward getName] on phy_wclk$group."
}
