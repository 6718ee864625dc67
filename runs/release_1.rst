Release run 1
=============

``make signoff`` ran once in a clean clone of commit ``f72fe44`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_1``: both levels rebuilt
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder, in 95.5 minutes. It ended with 14 steps passed and 3 failed (flat timing, the
clock-tree report and the write-window forecast), as foretold by the pending rows. The top's layout
equals the one judged in run ``slack_mux_6`` (``runs/top_closure_2.rst``), and the partition's equals
``signoff_part_7``'s.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcal_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The top's open items, each under a row of ``signoff/pending``::

    setup/func/SS  fail -0.009649 ns, ctl6_wr_data[111] to gen_stage[6].u_wr_stage.out_data[111]; 27 of 23568 endpoints
    output_setup/func/SS  fail -0.004776 ns, u_part_4/phy_wdata0[3] to phy4_wdata0[3]; 1009 of 2342 endpoints
    output_hold/func/SS   fail -0.0118 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 1040 of 2306 endpoints
    output_hold/func/TT   fail -0.001707 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 267 of 2306 endpoints
    hold/func/FF   fail -0.006806 ns, ctl3_rd_ready to gen_stage[3].u_rd_stage.read_ptr; 21 of 23516 endpoints
    hold/shift/FF  fail -0.026951 ns, phy5_rdata1[56] to u_part_5/phy_rdata1[56]; 2223 of 23552 endpoints

The top's clocks check now passes: port registers within 29.1, 22.4 and 24.2 ps of their mean at SS,
TT and FF (58.4, 40.6 and 32.0 ps in ``signoff_top_2``).

.. list-table:: Both levels
   :header-rows: 1

   * - figure
     - ``tcal_part``
     - ``tcal_top``
   * - stage
     - 6_final
     - 6_final
   * - setup WNS / TNS at SS, clk_core
     - +15.2 ps / 0
     - -9.6 ps / -63.8 ps (27 endpoints)
   * - worst hold
     - +7.5 ps
     - -6.8 ps at FF (func), -27.0 ps at FF (shift)
   * - global-route overflow (final report) / router violations
     - 24 / 0
     - 19 / 0
   * - DRC / LVS
     - pass / pass
     - pass / pass
   * - die area
     - 11,430.7 um2 (151.2 x 75.6 um)
     - 267,630 um2 (1285.6 x 208.2 um)
   * - synthesized / placed cells
     - 41,052 / 50,895
     - 25,832 / 61,822
   * - cell area (standard cells)
     - 8,261.7 um2
     - 7,878.0 um2
   * - power on the workload, TT
     - 32.2 mW
     - 443.1 mW in all
   * - static IR drop VDD / VSS
     - 0.29% / 0.28%
     - 1.55% / 1.57%
   * - lines / branches covered
     - 99.0% / 97.1%
     - 98.3% / 96.4%
   * - mutants all / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift-part``, ``scan-shift-top``)
     - pass: 4 of 4 partition chains (2,917 to 2,918 flops), 36 of 36 top chains
   * - reset check (``make xcheck-part``, ``xcheck-top``)
     - pass, every release order
   * - SLVT share (``make vt-share``)
     - pass: 3.0% partition, 0.0% top, 2.6% whole design
   * - partition utilization (``make core-util``)
     - pass: 67.5% at floorplan, 75.5% final
   * - flat timing (``make flat-timing``)
     - fail: clk_core setup -12.7 ps at SS (38 endpoints), hold -4.3 ps at FF (2); shift hold
       -20.6 ps at SS (1,056) and -5.1 ps at FF (3)
   * - clock-tree report (``make clock-tree-report``)
     - fail at SS: insertion 589.5 ps and global skew 59.8 ps meet 650 and 120 ps, a timed pair
       reaches 160.6 ps against 120 ps; FF passes (391.9, 59.2, 119.7 ps)
   * - lane skew (``make lane-skew-part``, ``lane-skew``)
     - pass: 3,216 lanes of 32 groups at SS and FF; ``runs/lane_skew_2.rst``
   * - write-window forecast (``make write-window``)
     - fail at SS as foretold (setup -1.5 ps, hold -10.3 ps), pass at FF
   * - hand-off (``make handoff``)
     - pass: 43 files, 1.6 GB, manifest written

After the run, ``make checks-test`` on the same build saw every own check, the hand-off manifest and
the PHY pin-timing table fail on its bad input, and ended with status 0.

The lane skew summary in ``runs/lane_skew_2.rst`` was written again from this run's tables after the
run, by the next commit's generator, which only adds the line saying that it is generated; hence the
``+dirty`` beside the commit in its header.

Not run in this run: CI (run separately on the later commit named in the README) and the sign-off's
``--release`` bars, which cannot pass while items are open.
