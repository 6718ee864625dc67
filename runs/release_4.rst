Release run 4
=============

``make signoff`` ran once in a clean clone of commit ``1f56c5a`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_4``: both levels rebuilt
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder, in 86.7 minutes. It ended with 15 steps passed and 2 failed: the top's
sign-off and the write-window forecast. The top's layout equals trial layout 29 of
``runs/top_closure_5.rst`` (the ECO's log reads the same to 0.1 ps), and the partition's equals
``release_3``'s.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tcal_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top failed for one reason: the row of ``signoff/pending`` for shift hold at FF, which
``release_3`` had needed, covered nothing any more::

    fail pending/hold/shift/FF: nothing fails under the pending row tcal_top:slack:hold/shift/FF: remove the row

Commit ``ff19438`` removed that row (and our own clock-tree row, whose check now passes). The top's
sign-off was then run again, whole and with ``--record``, on the same build in the same clone, which
then stood at commit ``c496dd9`` (documents and the list of open items only), in 45.7 minutes::

    SIGNOFF OPEN tcal_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item is under a pending row marked 'tool:', tried again here on sign-off 1.6d with the
same figures as before::

    output_setup/func/SS  fail -0.004776 ns, u_part_4/phy_wdata0[3] to phy4_wdata0[3]; 1009 of 2342 endpoints
    output_hold/func/SS   fail -0.0118 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 1040 of 2306 endpoints
    output_hold/func/TT   fail -0.001707 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 267 of 2306 endpoints

The pending rows name the output items, which cover every output of the top, so the worst slack of
each group of outputs follows, read from the sign-off's own per-endpoint slack tables of the rerun
by ``make output-groups`` (``scripts/output_groups.py``). Every group but the write groups' data and
valid, which the rows are about, meets at every corner in both modes; the forwarded clocks are
clocks in ``func`` and timed only in shift::

    group                  mode   corner  setup_ps   hold_ps
    controller             func   SS         +68.4    +129.9
    packet                 func   SS         +70.1    +172.2
    PHY commands           func   SS        +214.5    +267.4
    PHY write data         func   SS          -4.8     -11.8
    PHY write valid        func   SS          -3.9      -9.4
    PHY forwarded clocks   func   SS       untimed   untimed
    scan outputs           func   SS        +190.1   untimed
    controller             func   TT        +149.8     +87.6
    packet                 func   TT        +173.9    +117.9
    PHY commands           func   TT        +333.9    +191.0
    PHY write data         func   TT          +4.9      -1.7
    PHY write valid        func   TT          +6.0      +0.4
    PHY forwarded clocks   func   TT       untimed   untimed
    scan outputs           func   TT        +409.8   untimed
    controller             func   FF        +192.1     +60.6
    packet                 func   FF        +232.3     +73.9
    PHY commands           func   FF        +399.6    +147.8
    PHY write data         func   FF          +9.7      +4.2
    PHY write valid        func   FF         +10.9      +6.4
    PHY forwarded clocks   func   FF       untimed   untimed
    scan outputs           func   FF        +534.9   untimed
    controller             shift  SS       +7701.8    +129.9
    packet                 shift  SS       +7703.5    +172.2
    PHY commands           shift  SS       +7782.3     +86.8
    PHY write data         shift  SS       +7919.6     +24.0
    PHY write valid        shift  SS       +7921.5     +26.0
    PHY forwarded clocks   shift  SS       +2863.3     +28.3
    scan outputs           shift  SS       +7284.0    +218.4
    controller             shift  TT       +7783.2     +87.6
    packet                 shift  TT       +7807.3    +117.9
    PHY commands           shift  TT       +7831.2     +72.2
    PHY write data         shift  TT       +7914.2     +31.4
    PHY write valid        shift  TT       +7915.8     +33.2
    PHY forwarded clocks   shift  TT       +2870.3     +35.8
    scan outputs           shift  TT       +7462.0    +155.8
    controller             shift  FF       +7825.5     +60.6
    packet                 shift  FF       +7865.7     +73.9
    PHY commands           shift  FF       +7856.2     +63.3
    PHY write data         shift  FF       +7909.1     +36.0
    PHY write valid        shift  FF       +7910.5     +37.8
    PHY forwarded clocks   shift  FF       +2873.1     +39.9
    scan outputs           shift  FF       +7565.7    +118.8

Core setup and hold meet at every corner in both modes; shift hold at FF, -0.09 ps in ``release_3``,
is met (+2.3 ps). The clocks check passes whole::

    port_skew/func/SS/clk_core pass 0.020002 ns (at most 0.03333)
    port_skew/func/TT/clk_core pass 0.021129 ns (at most 0.03333)
    port_skew/func/FF/clk_core pass 0.029933 ns (at most 0.03333), u_decoder.pkt_out_data[0]/CLK at 0.3198, mean 0.3497

.. list-table:: Both levels
   :header-rows: 1

   * - figure
     - ``tcal_part``
     - ``tcal_top``
   * - setup WNS at SS, clk_core
     - +15.2 ps
     - met
   * - worst hold
     - +7.5 ps
     - met in both modes (shift at FF +2.3 ps; -0.09 ps in ``release_3``)
   * - router violations / DRC / LVS
     - 0 / pass / pass
     - 0 / pass / pass
   * - die area
     - 11,430.7 um2 (151.2 x 75.6 um)
     - 267,630 um2 (1285.6 x 208.2 um)
   * - synthesized / placed cells
     - 41,052 / 50,895
     - 25,832 / 65,989 (63,756 in ``release_3``)
   * - cell area (standard cells)
     - 8,261.7 um2
     - 8,044.1 um2 (7,946.6 um2)
   * - power on the workload, TT
     - 32.2 mW
     - 438.8 mW in all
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
     - pass: 67.5% at floorplan, 75.5% final
   * - flat timing (``make flat-timing``)
     - pass: clk_core setup +2.2 ps at SS, hold +4.2 ps at FF; shift hold +25.3 ps at SS and
       +1.0 ps at FF; recovery, TSV, strobe and forwarded clocks met
   * - clock-tree report (``make clock-tree-report``)
     - pass: at SS insertion 595.7 ps, global skew 40.7 ps, timed pair 118.3 ps; at FF insertion
       408.0 ps, timed pair 105.2 ps (179.8 and 137.3 ps in ``release_3``)
   * - lane skew (``make lane-skew-part``, ``lane-skew``)
     - pass: 3,216 lanes of 32 groups at SS and FF; the summary's figures equal
       ``runs/lane_skew_4.rst`` lane for lane
   * - write-window forecast (``make write-window``)
     - fail at SS as foretold (setup -1.5 ps, hold -10.3 ps), pass at FF
   * - hand-off (``make handoff``)
     - pass: 42 files, 1.5 GB, manifest written

The clock-tree report passes for the first time. The top carries more cells than in ``release_3``
(65,989 placed against 63,756, cell area +1.2%): the taps' extra delay buffers, and the ECO's hold
pads, which now go where 20 ps of setup stay.

The hand-off manifest and the lane skew summary name the commit ``1f56c5a+dirty``, since the layout
pictures had been written into ``runs/`` in the clone by then.

After the runs, ``make checks-test`` of commit ``4e49513`` on the same build saw every own check, the
hand-off manifest, the PHY pin-timing table and the new output-group table fail on its bad input,
and ended with status 0 (78 s).

Commit ``5bccff7`` later rewrote the ECO script's swap procedures without a change of function: run
from the same routed database at the same thread count, the ECO and final stages wrote a final DEF
identical to this run's.

Not run in this run: CI (run separately, see the README) and the sign-off's ``--release`` bars,
which cannot pass while items are open.
