Release run 7
=============

``make signoff`` ran once in a clean clone of commit ``753079e`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_7``: both levels rebuilt
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder, in 212 minutes (12,724 s) on this machine. It ended with 16 steps passed
and 3 failed: the top's sign-off, the write-window forecast, which foretells the write groups'
'tool:' rows, and the hand-off, whose manifest refused a file that it did not list. The partition's
final DEF equals partition run 12 of ``runs/part_launch_1.rst`` and the top's equals layout 7 of
``runs/top_launch_1.rst`` (same checksums), the release 1.1 layouts.

Two follow-ups ran on the same build, in a second clone at ``f16eec3``, which differs from
``753079e`` only in the top's sign-off configuration (patience and two mutant arguments), the
hand-off's file list and the integration notes: ``make handoff``, and the top's four checks that had
ended in a time-out (``signoff run -j 4 --only clocks,sdc,exceptions,constrained`` with its own
``--out``).

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tcal_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's four failed checks did not judge the design: each ended in ERROR, since the timing audit
of the func mode at SS that they share had not finished after 60 minutes (patience 3, with none set).
Beside the other checks on 14 jobs it had reached about half of its second pass over the 5,588
ports. The follow-up run with patience 6 gave::

    PASS  exceptions   3 of 3 items passed, 4904 s
    PASS  clocks       10 of 10 items passed, 4905 s
    PASS  sdc          22 of 22 items passed, 4936 s
    PASS  constrained  19 of 19 items passed, 4941 s
    SIGNOFF PARTIAL tcal_top (not signed off): 4 passed; not run: (the other 30 checks)

The audit took 82 minutes there, with four jobs beside CI. With those four checks, every check of the
top passes but slack, which is open only under the write groups' 'tool:' rows: the top stands
where ``release_5`` left it, open on those rows alone, but from two runs and not one. The port
registers of clk_core lie within 18.6, 19.6 and 28.0 ps of their mean at SS, TT and FF (13.1, 19.9
and 28.4 ps in ``release_5``) against 33.3 ps::

    port_skew/func/SS/clk_core  0.01858 ns (at most 0.03333), gen_stage[0].u_wr_stage.skid_data[97]/CLK at 0.5562, mean 0.5376
    port_skew/func/TT/clk_core  0.019578 ns (at most 0.03333), u_decoder.pkt_out_data[31]/CLK at 0.4, mean 0.4195
    port_skew/func/FF/clk_core  0.027971 ns (at most 0.03333), u_decoder.pkt_out_data[31]/CLK at 0.3229, mean 0.3508

Every failing item of the slack check is under a pending row marked 'tool:', tried again here on
sign-off 1.6d::

    output_setup/func/SS  fail -0.001936 ns, u_part_4/phy_wdata0[43] to phy4_wdata0[43]; 206 of 2342 endpoints
    output_hold/func/SS   fail -0.002603 ns, u_part_3/phy_wdata1[13] to phy3_wdata1[13]; 620 of 2306 endpoints

In ``release_5`` the same items missed by 5.3 ps of setup and 11.3 ps of hold at SS and by 1.4 ps
of hold at TT; TT and FF now pass. The other 40 items of the slack check pass. The worst slack of
each group of outputs, from the sign-off's own per-endpoint slack tables (``make output-groups``).
Every group but the write groups' data and valid meets at every corner in both modes; the forwarded
clocks are clocks in ``func`` and timed only in shift::

    group                  mode   corner  setup_ps   hold_ps
    controller             func   SS         +70.8    +129.8
    packet                 func   SS         +71.8    +132.9
    PHY commands           func   SS        +160.8    +302.8
    PHY write data         func   SS          -1.9      -2.6
    PHY write valid        func   SS          +0.6      -0.6
    PHY forwarded clocks   func   SS       untimed   untimed
    scan outputs           func   SS        +172.3   untimed
    controller             func   TT        +152.6     +88.7
    packet                 func   TT        +177.1     +92.4
    PHY commands           func   TT        +297.8    +215.8
    PHY write data         func   TT          +7.3      +5.6
    PHY write valid        func   TT          +9.5      +7.3
    PHY forwarded clocks   func   TT       untimed   untimed
    scan outputs           func   TT        +403.6   untimed
    controller             func   FF        +197.4     +62.0
    packet                 func   FF        +234.2     +67.4
    PHY commands           func   FF        +372.0    +166.3
    PHY write data         func   FF         +11.7     +10.2
    PHY write valid        func   FF         +13.7     +11.7
    PHY forwarded clocks   func   FF       untimed   untimed
    scan outputs           func   FF        +525.3   untimed
    controller             shift  SS       +7704.2    +129.8
    packet                 shift  SS       +7705.2    +132.9
    PHY commands           shift  SS       +7705.7    +145.0
    PHY write data         shift  SS       +7941.8      +7.9
    PHY write valid        shift  SS       +7943.4      +8.5
    PHY forwarded clocks   shift  SS       +2891.4     +10.2
    scan outputs           shift  SS       +7150.2    +216.9
    controller             shift  TT       +7786.0     +88.7
    packet                 shift  TT       +7810.5     +92.4
    PHY commands           shift  TT       +7777.6    +113.9
    PHY write data         shift  TT       +7932.5     +17.9
    PHY write valid        shift  TT       +7933.9     +18.4
    PHY forwarded clocks   shift  TT       +2890.9     +20.5
    scan outputs           shift  TT       +7414.4    +158.5
    controller             shift  FF       +7830.8     +62.0
    packet                 shift  FF       +7867.6     +67.4
    PHY commands           shift  FF       +7814.0     +95.7
    PHY write data         shift  FF       +7926.0     +23.6
    PHY write valid        shift  FF       +7927.2     +24.1
    PHY forwarded clocks   shift  FF       +2891.4     +25.8
    scan outputs           shift  FF       +7546.9    +123.8

The PHY command group keeps its reference on each partition's ``phy_tsv_clk`` pin and meets at
every corner (+160.8 ps of setup at SS and +166.3 ps of hold at FF).

.. list-table:: Both levels
   :header-rows: 1

   * - figure
     - ``tcal_part``
     - ``tcal_top``
   * - setup at SS
     - +16.0 ps clk_core, +11.0 ps on the write groups
     - +3.4 ps clk_core; write groups -1.9 ps ('tool:' row)
   * - worst hold
     - +8.6 ps (write groups at SS); +15.6 ps clk_core at FF, +18.5 ps in shift at FF
     - +6.5 ps clk_core at FF, +3.3 ps in shift at FF; write groups -2.6 ps at SS ('tool:'
       row)
   * - router violations / DRC / LVS
     - 0 / pass / pass
     - 0 / pass / pass
   * - die area
     - 11,430.7 um2 (151.2 x 75.6 um)
     - 267,630 um2 (1285.6 x 208.2 um)
   * - synthesized cells
     - 40,975 (41,052 in ``release_5``)
     - 25,850 (25,849)
   * - cell area (standard cells)
     - 8,363.6 um2 (8,261.7 um2)
     - 7,988.4 um2 (8,136.7 um2)
   * - power on the workload, TT
     - 33.2 mW
     - 447.4 mW in all
   * - static IR drop, worst rail
     - 0.40%
     - 1.62%
   * - lines / branches covered
     - 99.0% / 97.1%
     - 98.5% / 96.6%
   * - mutants all / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - spare cells
     - 455 (65 groups of 7)
     - 511 (73 groups of 7)

Mutant survivors. At the partition, 4 and 20 (all) and 90, 99 and 108 (control), each argued in the
Mutants comments of the partition's sign-off configuration. At the top, 0 and 12 (all) and 95 and
104 (control), argued in the top's, and two that the run ``func_top_8`` on the same RTL did not list:
26 (all), partition 3's read join holding ``out_valid`` at 1, and 91 (control), bit 3 of partition
1's sweep state in the DRAIN_READ branch. Each passed all ten bench runs when run again alone with
the mutant on. Read in the mutated netlist, each forces a value only where the design already has
it (the output register's hold arm, taken only with ``out_valid`` at 1; a branch whose two values
both have bit 3 at 0), so no test can catch them; the arguments stand in the top's configuration
from ``2cdc4a5`` on. The sign-off's own equivalence proof left both as survivors here. Mutants 17
and 103, survivors in ``release_5``, are caught (by the drift and frame_drop runs).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift-part``, ``scan-shift-top``)
     - pass: 4 of 4 partition chains (2,917 to 2,918 flops, 3 lockup latches each), 36 of 36 top
       chains; 11,669 partition and 7,632 top scan flops all on a chain
   * - reset check (``make xcheck-part``, ``xcheck-top``)
     - pass, every release order
   * - SLVT share (``make vt-share``)
     - pass: 3.0% partition, 0.0% top, 2.6% whole design
   * - partition utilization (``make core-util``)
     - pass: 67.4% at floorplan, 76.4% final
   * - flat timing (``make flat-timing``)
     - pass: clk_core setup +3.4 ps at SS, hold +3.6 ps at FF; shift hold +8.7 ps at SS and
       +0.3 ps at FF; TSV, strobe and recovery paths met
   * - clock-tree report (``make clock-tree-report``)
     - pass: clk_core at SS insertion 597.6 ps, timed pair 109.9 ps; at FF 410.5 ps and
       111.7 ps; each partition's TSV domain, launch flops included, 194.2 ps insertion, 41.4 ps
       global skew and 47.5 ps on a timed pair at SS; launch flops at 183.5 to 194.2 ps against
       the other TSV registers' mean of 179.2 ps at SS, and 103.9 to 110.9 ps against 113.2 ps
       at FF
   * - lane skew (``make lane-skew-part``, ``lane-skew``)
     - pass: 3,216 lanes of 32 groups at SS and FF; write lanes within 3.6 ps of their forwarded
       clock at SS and 3.2 ps at FF (6.4 and 5.2 ps in ``release_5``), read lanes within 17.4 and
       7.2 ps of their group's mean (``runs/lane_skew_6.rst``)
   * - write-window forecast (``make write-window``)
     - fail at SS as foretold (setup +1.3 ps, hold -1.2 ps over 130 lanes), pass at FF (+12.1
       and +10.5 ps)
   * - PHY ports (``make top-phy-ports``)
     - pass: all 3,424 below their partition pin
   * - hand-off (``make handoff``)
     - fail in the run: ``logs/lane_skew/lane_skew_top.sdc``, which the lane skew run writes since
       ``d5cca66``, was in the folder but not in the list. Listed in ``f16eec3``; ``make handoff``
       there on the same build passed: 45 files, 1.55 GB, manifest written, spare lists of 455
       and 511 cells

The lane skew summary names the commit ``753079e+dirty``, since the sign-off's ``--record`` had
written ``runs/signoff.csv`` in the clone by then.

After the run, ``make checks-test`` at ``f16eec3`` on the same build saw every own check, the
hand-off manifest, the PHY pin-timing table, the output-group table, the spare lists and the PHY
port check fail on their bad inputs, and ended with status 0 (236 s, beside CI).

CI, in a clean clone of ``f16eec3`` (``.ci/run``, empty ``HOME``, four cores a step), beside the
top's audit run above: 12 passed, 0 failed, 61.3 minutes (3,680 s), over the 30-minute target.
The top's layout took 1,694 s and its early sign-off 1,044 s, in series after the partition's
flow, early checks and views (about 15 minutes); the partition's bench, coverage and mutant
checks took 2,799 s beside them. Run again alone in a clean clone of ``4f787b5`` (records only
since ``f16eec3``): 12 passed, 0 failed, 57.3 minutes (3,436 s), the top's layout 1,594 s and its
early sign-off 872 s, so the machine and not the load sets the time.

Not run in this run: the sign-off's ``--release`` bars, which cannot pass while items are open; the
top's whole sign-off with patience 6 (only its four timed-out checks ran again).
