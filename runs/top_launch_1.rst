The top on the launch clock pins
================================

Each layout below was built with ``make top-final`` (8 threads, about 11 minutes) on the
partition of the run named beside it in ``runs/part_launch_1.rst``, and judged by the flow's own
final report, the sign-off's slack check alone and the flat checks (``make flat-timing
clock-tree-report``).

Layouts
-------

1. Three ``BUFx4f`` from each TSV clock port buffer to each launch pin, on partition run 5. The
   write groups missed by 1.6 to 2.0 ps of setup and 2.4 to 3.8 ps of hold at SS in the flow's
   report, against 5.3 and 11.3 ps at the sign-off in ``release_5``. The feed took 77.5 ps to
   group 0's pin and 55.7 ps to group 1's at SS: the floorplan had put ``phy<p>_tsv_clk`` under
   the group 1 launch pin, since it placed each PHY port under every partition pin of its net, and
   group 0's feed ran 78 um of wire.
2. One cell to group 0 and two to group 1, on the same partition: -2.9/-5.0 and -2.0/-2.4 ps.
3. Each PHY port under the partition pin of its own name (``make top-phy-ports`` now checks it),
   two cells a pin, on partition run 9, where the latch that leaves a launch segment hangs on a
   segment. The sign-off's slack check left only the write groups open at SS: output_setup
   -1.9 ps on 206 lanes and output_hold -2.7 ps on 625 lanes; TT and FF passed, and every other
   item of both modes met. Flat, two checks failed. The launch flops came 8 ps ahead of the other
   TSV registers at SS and 15 ps at FF, and a timed pair into a launch flop was 62.7 ps apart at
   SS, derates and uncertainty included, against 60 ps. The controller input ``ctl1_wr_data[5]``
   missed shift hold at FF by 3.0 ps: the ECO held its pad back, since its setup at SS was
   16.8 ps, under the 20 ps guard.
4. Three cells a pin, the partition's feed stated as 59, 44 and 33 ps (partition run 10), and the
   ECO's guard at 14 ps. Core setup met at SS (+1.5 ps), but the PHY read inputs of partitions 2
   and 3 missed shift hold at FF by up to 21.2 ps in the flow's report: that partition layout
   padded them less (run 10).
5. Partition run 11: core setup -7.8 ps at SS through partition 7's ports, shift hold -7.0 ps at
   FF on read inputs, write groups -0.4/-2.8 and -2.2/-1.8 ps.
6. Partition run 12 (the inputs of run 9), three cells a pin, the ECO's guard at 14 ps. The
   third cell in the floorplan moved the global placement of the core logic, and core setup
   missed by 9.2 ps at SS in the flow's report.
7. Partition run 12, two cells a pin in the floorplan as in layout 3, and a third added beside
   each pin by the ECO (``TOP_ECO_LAUNCH_FEED_ADD``), so that placement is that of layout 3; the
   ECO's guard at 14 ps. The flow's report met core setup at SS (+3.4 ps), hold at FF (+3.6 ps)
   and shift hold at FF (+0.3 ps). The sign-off's slack check left only the write groups open at
   SS: output_setup -1.9 ps on 206 lanes and output_hold -2.6 ps on 620 lanes, TT and FF passed.
   Flat timing and the clock-tree report passed: the launch flops came 9.7 ps late at SS and
   5.6 ps early at FF against the other TSV registers, with timed-pair skew of 47.4 ps at SS and
   51.6 ps at FF in the TSV domain. This is the release layout.

.. list-table:: Write groups at SS, worst of the eight partitions (ps)
   :header-rows: 1

   * - layout
     - group 0 setup / hold
     - group 1 setup / hold
     - judged by
   * - ``release_5``
     - -5.3 / -11.3 (both groups)
     -
     - sign-off
   * - 1
     - -1.6 / -3.8
     - -2.0 / -2.4
     - flow's report
   * - 2
     - -2.9 / -5.1
     - -2.0 / -2.4
     - flow's report
   * - 3
     - -1.9 / -0.9
     - -1.1 / -2.6
     - flow's report
   * - 3
     - -1.9 / -2.7 (both groups)
     -
     - sign-off, slack
   * - 7
     - -1.9 / -2.6 (worst of both groups)
     -
     - sign-off, slack; the same in ``release_7``
