Second whole sign-off of the top: SIGNOFF OPEN
==============================================

The sign-off command ran whole on the top's layout of commit ``2abe8c6`` (RTL of ``ff2a99b``), with
the partition's sign-off ``signoff_part_7`` as its macro's, without ``--record``. It took 52
minutes on 14 cores. Every item that fails is covered by a row of ``signoff/pending``, and no row
covers nothing.

Report lines::

    OPEN  slack        34 of 42 items passed
    OPEN  clocks       8 of 10 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN tcal_top (not signed off): 27 passed; open: slack, clocks, record

.. list-table:: Against the first run (``signoff_top_1``)
   :header-rows: 1

   * - item
     - ``signoff_top_1``
     - ``signoff_top_2``
   * - setup, func, SS
     - -30.7 ps, 645 endpoints
     - -26.7 ps, 404 endpoints (``u_part_6/ctl_wr_ready`` into write stage 6)
   * - hold, func, FF
     - -21.8 ps
     - -15.7 ps, 8 endpoints (``ctl2_wr_data`` into write stage 2)
   * - write groups through the views, SS
     - -28.5 ps setup, -27.0 ps hold
     - -4.8 ps setup, -11.8 ps hold; FF met
   * - hold, shift
     - -465.6 ps at SS
     - SS met; -25.2 ps at FF on the PHY read inputs, -6.8 ps at TT
   * - port registers from the mean
     - 73.4 ps at SS
     - 58.4 ps at SS (packet decoder), 40.6 ps at TT, FF met
   * - port buffers, parasitics
     - 3,403 and 3,424 ports failing
     - pass
   * - static drop VDD / VSS
     - 3.50% / not computed
     - 1.55% / 1.57%
   * - mutants
     - 22 of 30, 8 of 20
     - 27 of 30, 17 of 20
   * - die
     - 264,190 um2
     - 267,630 um2 (goal 268,000)

Figures: 441.98 mW on the workload, 25,832 synthesized cells, lines 98.3% and branches 96.4%
covered. Causes and the fixes tried are in ``runs/top_closure_1.rst``.
