Partition placement, one checker slice
======================================

The RTL moved to one checker slice. Our synthesis, which keeps every register of the RTL,
gives 41,572 cells, 11,682 of them flops, and 6,536.1 um2 of cell area. SLVT cells are 1.6%
of the total (LVT 2.1%, RVT 96.3%). The floorplan check first failed on the old core at 42%
utilization, so the core was sized again.

Core size
---------

The scan swap adds 0.0729 um2 to each of 11,666 flops (the 16 reset synchronizer flops have
no scan twin), and taps and ties bring the cell area at the floorplan to 7,466 um2. At 68%
that asks for 10,979 um2 of core. The outline must be 2:1 with a margin of 1.08 um, so the
core is 2h + 2.16 um wide for a height h:

* h (2h + 2.16) = 10,979 gives h = 73.55 um, rounded to 272 rows of 0.27 um (73.44 um).
* The width is then 149.04 um, exactly 2,760 sites.
* The die is 151.20 x 75.60 um and the core 10,945.5 um2, so utilization is 68.0% at the
  floorplan and 70.7% after placement repair.

Results
-------

Timing at SS, with derates, uncertainty, scan flops and stitched chains, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing ends
   * - clk_core
     - 47.1
     - 0
     - 0
   * - clk_tsv
     - 152.8
     - 0
     - 0
   * - clk_rstb0
     - 148.7
     - 0
     - 0
   * - clk_rstb1
     - 103.2
     - 0
     - 0
   * - clk_wfwd0
     - -58.2
     - -3,445.6
     - 65
   * - clk_wfwd1
     - -57.8
     - -3,445.8
     - 65

The worst core path starts at an input port and is not registered at once::

    rec_ready (in) -> input827 -> NOR2x2 -> OR4x1 -> OR2x6 (fanout 15) -> INVx3
      -> rebuffer4779 (fanout 22) -> AO32x1 -> u_records.cmd_code[6]/D     slack 46.1 ps

It spends 161 ps inside the partition after the 400 ps given to the top. The worst path
between registers (u_pattern_fifo.mem to u_select.sel_data) has 147 ps to spare.

The floorplan check passes: utilization 68.0%, outline 2.000, all PHY pins south in lane
order, all core pins north in their groups, every launch and capture flop within 4.4 um of
its pin, and four chains of 2,916 or 2,917 flops with 10 lockup latches. The case in
tests/cases fails it, as it must, on a swapped lane and on a flop moved 20 um.

From the RTL to the placed report the run took 39 s on 4 threads, of which the flow
logged 11 s for the floorplan and 17 s for placement.

Not done: hold and the fast corner (no tree yet), global routing and its congestion, and
the write-group window, which waits for the dedicated tree leaf of each group.

After the constraints on the root clock muxes changed (see the record of the clock tree
run), synthesis gave 41,504 cells (LVT 3.6%, RVT 94.0%, SLVT 2.4%) and the partition
placed with 44.7 ps on clk_core at 68% utilization, and the TSV and strobe clocks kept over
100 ps of slack.
