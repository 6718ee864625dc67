Partition launch trees
======================

Release 1.0 timed each write lane at the top through arcs of about 211 ps at SS from
``phy_tsv_clk``, of which about 135 ps was path that lane and forwarded clock share inside the
partition. The top's 5% derates and the view's own late and early spread count that path twice,
and the top missed by 5.3 ps of setup and 11.3 ps of hold at SS (``release_5``). Each write group
now has a launch clock pin of its own, ``phy_tsv_clk_w<g>``, which clocks only the group's 64 data
flops, its valid flop and its forwarded clock. The runs below built the partition from synthesis
to the routed views with ``make part-abstract`` (8 threads, about 4 minutes each) and judged each
tree with ``make write-window`` on the slow and fast views.

Runs
----

1. The old group spine under the new mux: ``BUFx4`` pin buffer, ``AO22x2`` mux, a ``BUFx12f``
   spine and four ``BUFx8`` segments. The forecast gave -4.6 ps of setup and -3.7 ps of hold at
   SS. The lanes spread over 24 ps between their earliest and latest arcs.
2. One ``BUFx16f`` over all 66 sinks, spare cells added. The arcs were 15 ps shorter, but the
   far lanes came 8 ps after the near ones on the 70 um spine: -4.2 and -3.1 ps.
3. The mux drives the four segments itself, and the pin buffer is a ``BUFx3``, 7 ps faster than
   a ``BUFx4`` with the mux as its only load. The arcs are longer (163 to 176 ps), since the mux
   drives 12 fF with a slew of 68 ps, but the lanes lie within 13 ps of each other: -0.4 and
   -0.5 ps.
4. The launch clocks' source latency set to the measured feed, and each launch tree made one
   scan segment, second in its chain. Setup of ``clk_tsv_w0`` failed by 155.9 ps at SS: the scan
   wire from a lockup latch on ``clk_core`` into the first launch flop was timed as a
   synchronous path in functional mode.
5. The crossing bounds take in the launch clocks. Every clock meets at both corners.
6. A buffer on each select pin of every root mux, beside the mux. The select wires reached the
   muxes with 110 to 156 ps of slew at SS, and that was thought to part the views' late and
   early arcs. They stayed 9 ps apart: +1.0/-0.6 and +4.4/-4.1 ps, no better in sum.
7. A ``BUFx12f`` spine between the mux and the segments again. Both arcs grew by about 5 ps,
   and the forecast was +1.1/-0.4 and +0.8/-2.4 ps.
8. Run 5 again (same flow inputs but a comment): the same figures, so the layout repeats.
9. The lockup latch that leaves each launch segment moves from the mux to its nearest segment
   (on the mux it came 42 ps ahead of the flops). The mux drives less, the launch trees are
   93 to 99 ps long, and the forecast is +1.3/+0.2 and +2.2/-1.2 ps.
10. The launch clocks' source latency at 59, 44 and 33 ps, for a three-cell feed at the top. The
    placer, driven by the new figures, laid the partition out afresh: the TSV registers now came
    at 151 to 158 ps at SS, and the mean scan clock arrival, from which the partition's own shift
    budgets count, 23 ps later than in ``release_5``. The flow then padded each PHY read input
    with three hold buffers where ``release_5`` had six, and the top (layout 4 of
    ``runs/top_launch_1.rst``) missed shift hold at FF on those inputs by 21 ps.
11. Each chain ends in the core tree, so that no flop of another domain drives a scan output,
    and the PHY read inputs keep 40 ps more hold in shift. The partition's core setup fell to
    +2.4 ps at SS, and the top (layout 5) missed core setup by 7.8 ps on paths through
    partition 7's configuration and broadcast ports and shift hold at FF by 7.0 ps.
12. The inputs of run 9 again, for the release. Runs 10 and 11 show how far a small change in
    the constraints moves this partition's layout, and neither change went in. The chains still
    end on TSV-domain flops, which the sign-off's crossings entry names one by one.

.. list-table:: Forecast of the top's write items and the launch trees (ps, SS unless marked)
   :header-rows: 1

   * - run
     - setup
     - hold
     - FF setup / hold
     - data arcs
     - clock arc early / late
     - launch tree
     - TSV registers
   * - ``release_5``
     - -1.9
     - -9.9
     - +9.9 / +6.5
     - 188.5 to 207.3
     - 192.9 / 204.2
     - (TSV tree)
     - 
   * - 1
     - -4.6
     - -3.7
     - +4.9 / +8.1
     - 142.4 to 166.2
     - 148.2 / 159.0
     - 95.5 to 98.2
     - 156.2 to 160.7
   * - 2
     - -4.2
     - -3.1
     - +5.1 / +9.0
     - 143.4 to 166.0
     - 147.7 / 158.4
     - 78.6 to 86.5
     - 151.6 to 158.0
   * - 3
     - -0.4
     - -0.5
     - +11.2 / +11.4
     - 161.4 to 175.3
     - 163.8 / 173.0
     - 99.2 to 101.9
     - 140.9 to 145.2
   * - 5
     - +0.9
     - -2.4
     - +11.1 / +10.1
     - 162.6 to 175.9
     - 165.9 / 176.1
     - 99.9 to 103.2
     - 143.3 to 146.6

The forecast counts 5% on each whole arc and 1 ps for the top's port buffers. Launch tree and
TSV registers are the flow's report without derates, the launch tree from its pin (run 5 states
it with the 42 ps source latency subtracted). The ``release_5`` row is that release's own forecast.

The feed that the top must add is the TSV insertion less the launch tree's: 42 ps at SS and
32 ps at FF in run 3, which the constraints take as the launch clocks' source latency (37 ps at
TT, between the two). In run 5 the launch flops arrive at 141.9 to 145.2 ps at SS and the TSV
registers at 143.3 to 146.6 ps.

What limits the window
----------------------

The arcs are longer than the specification's 160 ps at which both sides would keep about 4 ps
for lane mismatch: the pin buffer (16 ps), the mux (40 to 45 ps into 12 fF), a segment (37 to
43 ps) and the lane's flop, inverter and port buffer (76 ps). A faster edge out of the mux, from
a spine buffer, brought the lanes apart again in runs 1 and 2. The view's late and early arcs of
one edge still part by about 9 ps at SS on each arc, about 5.5%. That spread is the kit's own:
its Liberty gives each input pin a capacitance range (0.657 to 0.850 fF on a ``BUFx8`` at SS),
the timer takes the low end for early arcs and the high end for late ones, and the mux and the
segments each drive a dozen or more pins. Written with the derates at 1.0, the slow view's arcs
of ``phy_wclk0`` came out the same, and holding ``scan_mode`` at 0 changed them by 0.1 ps.

Not checked here: the partition's sign-off (run after the top's first layout) and the top's own
write items, which the first top layout on these views gives.
