TSV tree 2: scan wire taken off the launch flops
================================================

After the root mux (part_tsv_tree_1) the views still spread the lanes of a group over
7.3 ps at SS (D_late from 217.7 to 225.0 ps), and at the top that spread counts in full,
since the worst setup lane and the worst hold lane differ. The slowest lanes were those whose
launch flop drives a long scan wire::

    launch flop                  QN wire   clock to QN (SS, late)
    u_launch1.phy_wdata[22]      4.6 um    about 57 ps
    u_launch1.phy_wdata[13]      4.8 um    57.1 ps
    u_launch1.phy_wdata[63]      0.5 um    53.1 ps

Each flop's QN feeds the lane's inverter and the SI pin of the next flop in its chain, and
the SDFHx1 output moves about 1 ps for each micron of wire.

Fix
---

``clock_spines.tcl`` puts a buffer (``SCAN_ISOLATION_BUFFER``, BUFx2 in RVT) beside each
launch flop and moves that flop's other loads onto it, so that QN sees only the inverter and
one input. The scan path gains one buffer a lane, which only adds to hold in shift mode.

Results
-------

Judged at global route on views from 5_1_grt: -8.8 ps of setup and -13.3 ps of hold at SS,
+9.0 and +1.3 ps at FF, against -10.0 and -12.5 ps at the clock tree of run 1, which is not
the same stage. We routed it to compare the final views.

.. list-table:: Foretold top slack, worst lane (ps)
   :header-rows: 1

   * - corner
     - run 1 setup
     - run 1 hold
     - run 2 setup
     - run 2 hold
   * - SS
     - -8.2
     - -11.4
     - -10.2
     - -10.1
   * - FF
     - +9.4
     - +2.7
     - +8.3
     - +3.5

Worst lanes at SS (ps)::

    lane              D_late  D_early  C_early  C_late   setup    hold
    phy_wdata1[60]     228.0    215.3    211.9   222.4   -10.2    -0.9
    phy_wdata1[63]     218.7    205.6    211.9   222.4    -0.4   -10.1

The middle of the spread narrowed (10th to 90th percentile of D_late from 3.4 to 2.8 ps), but
one lane took its place: ``phy_wdata1[60]`` ends 4 ps behind the rest because the placer put
its port buffer 5 um from its flop and inverter::

    output1122  BUFx4f  at x 144.3 um
    _41051_     INVx2   at x 149.1 um   (13.5 ps, against 10.6 on the lane beside it)
    flop        SDFHx1  at x 147.2 um   (57.6 ps, against 55.1)

The partition's own figures (flow reports, sign-off run so_a2):

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - write lanes setup / hold at SS, sign-off (ps)
     - 10.5 / 7.4
     - 9.7 / 7.7
   * - write lanes setup / hold at FF, sign-off (ps)
     - 20.6 / 14.4
     - 20.2 / 14.7
   * - func setup / hold at FF, sign-off (ps)
     - 20.6 / 7.2
     - 20.2 / 7.9
   * - clk_core insertion at SS, flow (ps)
     - 172.3 to 178.8
     - 173.1 to 178.7
   * - clk_tsv insertion and skew at SS, flow (ps)
     - 134.7 to 143.1, 8.4
     - 136.0 to 143.0, 7.0
   * - clk_tsv port registers from the mean, SS (ps)
     - 4.1
     - 3.1

Sign-off's clocks check passes. Its electrical check found 7 repair buffers in the core logic
(``rebuffer1353`` and its neighbours) over the slew limit by up to 57 ps, a draw of timing
repair that run 1 did not have and the run before both had in a milder form. Hold in shift
mode at FF misses by 12.7 ps on the read lanes, as before.

We kept the buffers: they take the scan wire's load off every lane, and the outlier is a
matter of placement, which run 3 addresses.
