# SPARE CELLS
# About 1% of a level's cells, in groups on a grid over the free rows after global placement, out of
# the scan chains. The kit has no 2:1 mux cell, so an AO22 stands in. Each level sets the rows that
# stay free at its south and north edges (SPARE_EDGE_ROWS).
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PERCENT = 1
export SPARE_CLOCK_PORT = clk_core
