# The TSV clock's port of partition 0 under the launch pin of group 1, where a floorplan that places
# a port under every partition pin of its net leaves it.
set block [ord::get_db_block]
set pin [[$block findInst u_part_0] findITerm phy_tsv_clk_w1]
lassign [$pin getAvgXY] found x
place_pin -pin_name phy0_tsv_clk -layer M3 -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] 0] -force_to_die_boundary
