TSV tree 1: root muxes with one clock pin
=========================================

The top times each write lane against its forwarded clock through the partition's Liberty
view, with 5% on each whole arc. We foretold that check from the views with
``make write-window`` (scripts/write_window.py), with the top's own slew at ``phy_tsv_clk``
(14 ps at SS, 7 ps at FF, run signoff_top_1) and 4 fF on each pin. On the partition as it
stood after the pin move it gives -27.0 ps of setup and -27.8 ps of hold at SS, close to the
-28.5 and -27.0 ps that the top measured.

The TSV tree already had the depth that the lanes need: every one of the 542 TSV registers
hangs below the root mux, one root buffer and two levels (the group's spine and a segment
for the launch flops). The miss came from the view's late and early arcs, which part by about
28 ps on a single lane at SS::

    lane              D_late  D_early  C_early  C_late
    phy_wdata0[32]     243.1    214.0    210.8    238.0

Cause
-----

Synthesis maps ``tcal_clk_mux`` to an OA222 with the consensus term, so ``phy_tsv_clk``
drives pins B2 and C2. Each pin has nine arcs, one for every state of the other inputs.
The views are written with ``scan_mode`` free, so the late arc takes the slowest of them
and the early arc the fastest::

    _41174_/C2 -> Y  (late)    45.0 ps   slew 40.5 ps
    _41174_/B2 -> Y  (early)   23.6 ps   slew 24.7 ps

Inside the partition that part of the path is common to lane and forwarded clock, and the
reconvergence credit (33.6 ps at SS) takes it back. At the top the two arcs are separate,
and the mux costs about 18 ps of window on each side.

Fix
---

``flow/part/clock_spines.tcl`` rebuilds every root mux as an AO22 before the tree
(``ROOT_MUX_CELL``): scan_mode and scan_clk on A1 and A2, its inverse and the functional
clock on B1 and B2. The function is the RTL's. Only the consensus term, a hazard cover for a
change of ``scan_mode`` while both clocks are high, is gone, and ``scan_mode`` is static in
both modes. The B2 arcs of the AO22 lie within 1.1 ps of each other at SS.

Results
-------

Foretold top slack from the routed views, worst lane of either group (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - before setup
     - before hold
     - after setup
     - after hold
   * - SS
     - -27.0
     - -27.8
     - -8.2
     - -11.4
   * - FF
     - -2.3
     - -7.6
     - +9.4
     - +2.7

Worst lanes at SS after the change (D and C raw, in ps)::

    lane              D_late  D_early  C_early  C_late   setup    hold
    phy_wdata1[63]     217.7    204.4    211.7   222.4    +0.6   -11.4
    phy_wdata0[13]     223.6    211.0    209.0   219.6    -8.2    -2.1

The partition's own figures, from the flow's final reports and from sign-off
(``--only timing,clocks``, runs so_base and so_a1):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk_core insertion at SS, flow (ps)
     - 188.0 to 195.6
     - 172.3 to 178.8
   * - clk_tsv insertion at SS, flow (ps)
     - 154.4 to 160.8
     - 134.7 to 143.1
   * - clk_tsv skew at SS / FF, flow (ps)
     - 6.4 / 5.4
     - 8.4 / 5.6
   * - write lanes setup / hold at SS, sign-off (ps)
     - 10.0 / 8.0
     - 10.5 / 7.4
   * - write lanes setup / hold at FF, sign-off (ps)
     - 20.2 / 15.0
     - 20.6 / 14.4
   * - func setup / hold at SS, sign-off (ps)
     - 10.0 / 8.0
     - 10.5 / 7.4
   * - func setup / hold at FF, sign-off (ps)
     - 20.2 / 9.2
     - 20.6 / 7.2
   * - clk_tsv port registers from the mean, SS (ps)
     - 2.9
     - 4.1
   * - mean clk_core arrival at SS, sign-off (ps)
     - 181.5
     - 169.9

The partition's own write windows hardly move, since its reconvergence credit had already
taken the mux back. Sign-off's clocks check passes in both runs.

Before routing in detail we judged the change at the clock tree, with views written from
4_cts (-11.0 and -12.5 ps at SS, +7.5 and +1.8 ps at FF), and at global route by the flow's
own timing (clk_core from 184.2 to 193.5 ps at SS, against 201.2 to 209.4 ps before).

Not clean, and not from this change: sign-off's hold in shift mode at FF misses by 11.8 ps
(11.2 ps before) on the read lanes (``phy_rdata1[52]``), and the run before the change also
had 9 repair buffers over the slew limit by up to 1.4 ps.
