TSV tree 3: a stronger launch stage
===================================

Run 2 left the lanes of a group spread over 9.3 ps at SS, and the worst lane was a placement
accident. Both come from the same place: the SDFHx1 launch flop moves about 1 ps for each
micron of wire on QN, and its inverter and port buffer sit where the placer put them. The
derates and the views' own spread between late and early arcs also grow with the length of
the two arcs, about 220 ps at SS, so anything that shortens both helps on both sides.

A first try moved each lane's port buffer to its pin and the inverter half way to the flop.
At global route it was no better (-11.9 ps of setup and -12.5 ps of hold at SS, D_late over
232.9 to 241.6 ps), because the legalizer then moved the crowded lane cells about and the
segment wires grew. It was dropped before detailed routing.

Fix
---

The launch flops take SDFHx4 (``WRITE_LAUNCH_FLOP``). At the 2.6 fF of a lane its clock to
QN is about 45 ps at SS against 57 ps, and it moves 1.6 ps per fF against 6.2. The flop is
wider than its place in the strip, so ``clock_spines.tcl`` hands it back to the legalizer,
and keeps it from repair: in the first run of this change, the repair at global route sized
some launch flops back down to SDFHx1 (``phy_wdata1[31]`` had 58.4 ps of clock to QN), and the
slowest fifth of the lanes ended about 12 ps late. The
forwarded clock's chain drops from four BUFx2 to three, the last in LVT, which puts it
within 2 ps of the middle of the lanes at SS (``WRITE_CLOCK_CELLS``).

Judged at global route on views from 5_1_grt: -7.6 ps of setup and -10.1 ps of hold at SS,
against -8.8 and -13.3 ps in run 2 at the same stage, and +6.4 and +4.5 ps at FF. D_late
spread over 6.5 ps at SS, against 8.4 ps.

Results
-------

.. list-table:: Foretold top slack, worst lane (ps)
   :header-rows: 1

   * - corner
     - before the runs
     - run 1
     - run 2
     - run 3
   * - SS setup
     - -27.0
     - -8.2
     - -10.2
     - -5.6
   * - SS hold
     - -27.8
     - -11.4
     - -10.1
     - -7.2
   * - FF setup
     - -2.3
     - +9.4
     - +8.3
     - +7.8
   * - FF hold
     - -7.6
     - +2.7
     - +3.5
     - +6.1

Worst lanes at SS (ps)::

    lane              D_late  D_early  C_early  C_late   setup    hold
    phy_wdata1[16]     216.1    205.2    203.5    214.6    -5.6    -2.4
    phy_wdata1[62]     211.1    200.1    203.5    214.6    -0.3    -7.2

The partition's own figures (flow reports, sign-off run so_a3):

.. list-table::
   :header-rows: 1

   * - figure
     - before the runs
     - run 3
   * - write lanes setup / hold at SS, sign-off (ps)
     - 10.0 / 8.0
     - 12.0 / 11.0
   * - write lanes setup / hold at TT, sign-off (ps)
     - 16.4 / 12.3
     - 16.3 / 14.7
   * - write lanes setup / hold at FF, sign-off (ps)
     - 20.2 / 15.0
     - 18.7 / 17.3
   * - func setup / hold at SS, sign-off (ps)
     - 10.0 / 8.0
     - 12.0 / 11.0
   * - func setup / hold at FF, sign-off (ps)
     - 20.2 / 9.2
     - 18.7 / 7.6
   * - clk_core insertion at SS, flow (ps)
     - 188.0 to 195.6
     - 172.6 to 179.5
   * - clk_tsv insertion and skew at SS, flow (ps)
     - 154.4 to 160.8, 6.4
     - 138.6 to 142.6, 4.0
   * - clk_tsv insertion and skew at FF, flow (ps)
     - 96.8 to 102.2, 5.4
     - 85.2 to 91.5, 6.3
   * - read strobe skew at SS, flow (ps)
     - 5.1 and 6.7
     - 3.8 and 7.1
   * - clk_tsv / clk_core port registers from the mean at SS, sign-off (ps)
     - 2.9 / 3.6
     - 1.4 / 2.9
   * - mean clk_core / clk_tsv arrival at SS, sign-off (ps)
     - 181.5 / 149.9
     - 170.3 / 136.9

Sign-off's clocks check passes. Every TSV register still hangs below the mux, the root and two
levels (516 below a BUFx12f spine or branch and 26 below a BUFx4 branch, each then on a BUFx8
leaf).

Why the window cannot be held at SS
-----------------------------------

Inside the partition the lane and its clock share the port buffer, the mux, the root and
the spine, and sign-off credits 15.6 ps of reconvergence pessimism on these paths at SS and
9.3 ps at FF (the flow's timer, which writes the views, 14.6 to 19.5 and 8.8 to 11.6 ps). The
top's check differs from the partition's by that credit and the 1 ps of its port buffers. The
window that it leaves inside the partition follows from the partition's slack in the 30 ps
window less the foretold top slack, on the worst lanes of each side:

.. list-table::
   :header-rows: 1

   * - corner
     - partition setup / hold (ps)
     - top setup / hold (ps)
     - window left (ps)
   * - SS
     - 12.0 / 11.0
     - -5.6 / -7.2
     - 11.8
   * - FF
     - 18.7 / 17.3
     - +7.8 / +6.1
     - 18.8

The SS window would fail the partition by the same 7 ps as the top, and the FF window would
fail its hold at SS by 0.2 ps, so neither went into the constraints. At FF the top's own check
passes on the views.

The fixed cells of the two arcs (port buffer, mux, launch flop, inverter, port buffer and
forwarded-clock chain) make up about 130 ps at SS, and every picosecond of arc costs about
0.15 ps of window on each side between the derates and the views' late and early spread.
Closing the last 7 ps at SS would take arcs about 50 ps shorter than the tree leaves them.

Not clean: sign-off's electrical check finds 7 repair buffers in the core logic over the
slew limit by up to 56 ps (``rebuffer1353``, as in run 2), and hold in shift mode at FF misses
by 5.7 ps on ``phy_rseq1[2]``, as in every run before. The typical view and the top itself
were not run.
