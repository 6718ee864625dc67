Partition placement, first full-size netlist
============================================

The first run placed the partition as the RTL then stood, with four checker slices. The
netlist had 72,386 cells, 18,651 of them flops, and 10,711 um2 of cell area (SLVT 2.2% of
cells). The core was sized for 68% after the scan swap at 189.54 x 93.69 um. Timing is read
at SS with the 5% derates and the uncertainty of the SDC, with every flop already swapped
for its scan twin and the chains stitched.

Strip flops under the M3 straps
-------------------------------

Detailed placement stopped on its own check::

    [WARNING DPL-0010] Blocked layers check failed (72).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

All 72 cells were launch or capture flops of the south strip, which the floorplan script
places and fixes before global placement, and each sat across an M3 strap. The script now
counts the M3 straps as taken in every strip row. A first version also counted the short
M3 pieces of the stacked M2-M5 vias. Those leave no gap wide enough for a flop, so the last
lanes of group 1 piled up and lane 63 ended 30 um west of its pin. Only shapes of type
STRIPE are counted now.

One write lane slower than the rest
-----------------------------------

With the strip legal, lane 63 of group 1 reached its pin 40 ps after the other lanes::

    2    9.7  111.4   88.0   88.0 ^ u_launch1.phy_wdata[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)

Its QN also drove the scan input of lane 30, 47 um away. The chains run in bands of eight
rows counted from y = 0, and the strip, which starts 1.08 um up, fell into two bands. Bands
now count from the core's south edge, so the whole strip is one band and each flop's scan
hop goes to its neighbour.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS
     - clk_wfwd0 WNS
     - clk_wfwd1 WNS
     - worst flop to pin
   * - strap pieces counted
     - 19.6 ps
     - -75.1 ps
     - -95.7 ps
     - 30 um
   * - straps only
     - 25.8 ps
     - -55.5 ps
     - -96.3 ps
     - under 5 um
   * - bands from the core edge
     - 26.0 ps
     - -55.5 ps
     - -56.5 ps
     - under 5 um

The write groups miss their window because the forwarded clock is still ideal at its port
while the data pays clock-to-output, an inverter and the port buffer (about 85 ps). That is
for the clock tree to settle, not placement. Hold was not read, since no tree was built.
