Release run 3
=============

``make signoff`` ran once in a clean clone of commit ``fb06cb2`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_3``: both levels rebuilt
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder, in 105.3 minutes. It ended with 15 steps passed and 2 failed: the
clock-tree report and the write-window forecast. The top's layout equals trial layout 23 of
``runs/top_closure_4.rst`` (the ECO's log and the slack check read the same to 0.01 ps), and the
partition's equals ``release_2``'s.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcal_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

No item of the top fails outside a pending row. The clocks check passes whole, port skew at FF
included (29.6 ps against 33.3 ps; 44.2 ps in ``release_2``)::

    port_skew/func/SS/clk_core pass 0.028915 ns (at most 0.03333)
    port_skew/func/TT/clk_core pass 0.022976 ns (at most 0.03333)
    port_skew/func/FF/clk_core pass 0.029622 ns (at most 0.03333), u_decoder.pkt_out_data[9]/CLK at 0.3082, mean 0.3378

The top's open items, all under pending rows::

    output_setup/func/SS  fail -0.004776 ns, u_part_4/phy_wdata0[3] to phy4_wdata0[3]; 1009 of 2342 endpoints
    output_hold/func/SS   fail -0.0118 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 1040 of 2306 endpoints
    output_hold/func/TT   fail -0.001707 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 267 of 2306 endpoints
    hold/shift/FF         fail -8.9e-05 ns, ctl3_wr_data[91] to gen_stage[3].u_wr_stage.out_data[91]; 2 of 23552 endpoints

Core setup at SS and functional hold meet at every corner. Shift hold on the PHY read inputs, which
missed by 24.5 ps at FF on 2,166 endpoints in ``release_2``, meets at every corner.

.. list-table:: Both levels
   :header-rows: 1

   * - figure
     - ``tcal_part``
     - ``tcal_top``
   * - setup WNS at SS, clk_core
     - +15.2 ps
     - met (-0.3 ps in ``release_2``)
   * - worst hold
     - +7.5 ps
     - functional met; -0.09 ps at FF in shift on 2 endpoints (-24.5 ps on 2,166)
   * - router violations / DRC / LVS
     - 0 / pass / pass
     - 0 / pass / pass
   * - die area
     - 11,430.7 um2 (151.2 x 75.6 um)
     - 267,630 um2 (1285.6 x 208.2 um)
   * - synthesized / placed cells
     - 41,052 / 50,895
     - 25,832 / 63,756 (62,340 in ``release_2`` by the same count)
   * - cell area (standard cells)
     - 8,261.7 um2
     - 7,946.6 um2 (7,808.0 um2)
   * - power on the workload, TT
     - 32.2 mW
     - 442.4 mW in all
   * - static IR drop, worst rail
     - 0.29%
     - 1.57%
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
     - pass
   * - flat timing (``make flat-timing``)
     - pass: clk_core setup +5.9 ps at SS, hold +5.0 ps at FF; shift hold +19.7 ps at SS and
       +0.5 ps at FF; recovery, TSV, strobe and forwarded clocks met
   * - clock-tree report (``make clock-tree-report``)
     - fail: insertion 603.4 ps and global skew 68.8 ps at SS meet 650 and 120 ps; a timed pair
       reaches 179.8 ps at SS and 137.3 ps at FF against 120 ps
   * - lane skew (``make lane-skew-part``, ``lane-skew``)
     - pass: 3,216 lanes of 32 groups at SS and FF, every write lane within 6.8 ps of its forwarded
       clock; ``runs/lane_skew_4.rst``
   * - write-window forecast (``make write-window``)
     - fail at SS as foretold (setup -1.5 ps, hold -10.3 ps), pass at FF
   * - hand-off (``make handoff``)
     - pass: 42 files, 1.5 GB, manifest written

Flat timing passes for the first time. It now writes each budget on a reference pin as the
sign-off's timer counts it (``flow/common/reference_budgets.tcl``), and reads +5.9 ps of core setup
at SS where it read -13.6 ps in ``release_2`` on a layout whose ports the sign-off found met. It
reads the two shift hold ends into write stage 3 at +0.5 ps where the sign-off reads -0.09 ps. The
timed-pair skew moved from 177.5 to 179.8 ps at SS and from 144.5 to 137.3 ps at FF.

The top carries more hold padding than in ``release_2`` (63,756 placed cells against 62,340, cell
area +1.8%), most of it from the shift clock's three buffers, which move the paths out of the
partitions closer to hold at SS, and from the ECO's larger hold margin (8 ps against 5).

The hand-off manifest and the lane skew summary name the commit ``fb06cb2+dirty``, since
``--record`` had written ``runs/signoff.csv`` in the clone by then.

After the run, ``make checks-test`` on the same build saw every own check, the hand-off manifest and
the PHY pin-timing table fail on its bad input, and ended with status 0 (99 s). Not run in this run:
CI (run separately, see the README) and the sign-off's ``--release`` bars, which cannot pass while
items are open.
