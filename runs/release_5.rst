Release run 5
=============

``make signoff`` ran once in a clean clone of commit ``d991eb8`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_5``: both levels rebuilt
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder, in 83.5 minutes. It ended with 17 steps passed and 1 failed, the
write-window forecast, which foretells the write groups' 'tool:' rows. The top's final DEF equals
trial layout 37 of ``runs/top_closure_6.rst`` (same checksum), and the partition's layout equals
``release_4``'s; its views, final reports, flat timing and lane skew now read the partition extracted
as the sign-off extracts it.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcal_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item of the top is under a pending row marked 'tool:', tried again here on sign-off
1.6d::

    output_setup/func/SS  fail -0.005325 ns, u_part_4/phy_wdata0[3] to phy4_wdata0[3]; 1027 of 2342 endpoints
    output_hold/func/SS   fail -0.011261 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 1040 of 2306 endpoints
    output_hold/func/TT   fail -0.001359 ns, u_part_3/phy_wdata1[43] to phy3_wdata1[43]; 228 of 2306 endpoints

Before, ``release_4`` had -4.8, -11.8 and -1.7 ps on the same items through views written from the
router's extraction. The pending rows name the output items, which cover every output of the top,
so the worst slack of each group of outputs follows, read from the sign-off's own per-endpoint slack
tables by ``make output-groups``. Every group but the write groups' data and valid meets at every
corner in both modes; the forwarded clocks are clocks in ``func`` and timed only in shift::

    group                  mode   corner  setup_ps   hold_ps
    controller             func   SS         +65.0    +121.1
    packet                 func   SS         +70.5    +168.0
    PHY commands           func   SS        +218.7    +266.1
    PHY write data         func   SS          -5.3     -11.3
    PHY write valid        func   SS          -4.0      -8.9
    PHY forwarded clocks   func   SS       untimed   untimed
    scan outputs           func   SS        +137.6   untimed
    controller             func   TT        +147.0     +80.1
    packet                 func   TT        +178.3    +113.3
    PHY commands           func   TT        +336.6    +190.2
    PHY write data         func   TT          +4.5      -1.4
    PHY write valid        func   TT          +5.9      +0.8
    PHY forwarded clocks   func   TT       untimed   untimed
    scan outputs           func   TT        +376.8   untimed
    controller             func   FF        +189.2     +55.7
    packet                 func   FF        +233.8     +70.1
    PHY commands           func   FF        +401.3    +147.2
    PHY write data         func   FF          +9.4      +4.3
    PHY write valid        func   FF         +10.9      +6.6
    PHY forwarded clocks   func   FF       untimed   untimed
    scan outputs           func   FF        +508.9   untimed
    controller             shift  SS       +7698.4    +121.1
    packet                 shift  SS       +7703.9    +168.0
    PHY commands           shift  SS       +7784.3     +81.8
    PHY write data         shift  SS       +7918.4     +19.2
    PHY write valid        shift  SS       +7920.3     +20.9
    PHY forwarded clocks   shift  SS       +2861.1     +23.1
    scan outputs           shift  SS       +7201.0    +150.4
    controller             shift  TT       +7780.4     +80.1
    packet                 shift  TT       +7811.7    +113.3
    PHY commands           shift  TT       +7830.9     +68.1
    PHY write data         shift  TT       +7911.7     +27.4
    PHY write valid        shift  TT       +7913.4     +29.1
    PHY forwarded clocks   shift  TT       +2866.2     +31.6
    scan outputs           shift  TT       +7442.6    +111.4
    controller             shift  FF       +7822.6     +55.7
    packet                 shift  FF       +7867.2     +70.1
    PHY commands           shift  FF       +7854.8     +60.2
    PHY write data         shift  FF       +7906.4     +33.1
    PHY write valid        shift  FF       +7907.8     +34.8
    PHY forwarded clocks   shift  FF       +2868.7     +36.8
    scan outputs           shift  FF       +7566.7     +88.2

Core setup and hold meet at every corner in both modes. The clocks check passes whole::

    port_skew/func/SS/clk_core  0.013137 ns (at most 0.03333), gen_stage[2].u_rd_stage.full[0]/CLK at 0.5339, mean 0.547
    port_skew/func/TT/clk_core  0.019933 ns (at most 0.03333), u_decoder.packet[37]/CLK at 0.407, mean 0.427
    port_skew/func/FF/clk_core  0.028402 ns (at most 0.03333), u_decoder.pkt_out_data[6]/CLK at 0.3286, mean 0.357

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
     - met in both modes
   * - router violations / DRC / LVS
     - 0 / pass / pass
     - 0 / pass / pass
   * - die area
     - 11,430.7 um2 (151.2 x 75.6 um)
     - 267,630 um2 (1285.6 x 208.2 um)
   * - synthesized cells
     - 41,052
     - 25,849 (25,832 in ``release_4``)
   * - cell area (standard cells)
     - 8,261.7 um2
     - 8,136.7 um2 (8,044.1 um2)
   * - power on the workload, TT
     - 32.2 mW
     - 439.3 mW in all
   * - static IR drop, worst rail
     - 0.29%
     - 1.57%
   * - lines / branches covered
     - 99.0% / 97.1%
     - 98.3% / 96.4%
   * - mutants all / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The mutants' survivors are those of ``release_4`` at both levels.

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
     - pass: 75.5% final
   * - flat timing (``make flat-timing``)
     - pass: clk_core setup +2.4 ps at SS, hold +4.5 ps at FF; shift hold +18.5 ps at SS and
       +1.3 ps at FF; recovery, TSV, strobe and forwarded clocks met
   * - clock-tree report (``make clock-tree-report``)
     - pass: at SS insertion 601.1 ps, global skew 32.2 ps, timed pair 105.4 ps; at FF insertion
       416.2 ps, global skew 66.3 ps, timed pair 105.5 ps (118.3 and 105.2 ps in ``release_4``)
   * - lane skew (``make lane-skew-part``, ``lane-skew``)
     - pass: 3,216 lanes of 32 groups at SS and FF; write lanes within 6.4 ps of their forwarded
       clock at SS and 5.2 ps at FF, read lanes within 12.4 and 5.9 ps of their group's mean
       (``runs/lane_skew_5.rst``)
   * - write-window forecast (``make write-window``)
     - fail at SS as foretold (setup -1.9 ps, hold -9.9 ps over 130 lanes), pass at FF (+9.9 and
       +4.7 ps)
   * - hand-off (``make handoff``)
     - pass: 42 files, 1.6 GB, manifest written

The hand-off manifest and the lane skew summary name the commit ``d991eb8+dirty``, since the sign-off's
``--record`` had written ``runs/signoff.csv`` in the clone by then.

After the run, ``make checks-test`` of the same commit on the same build saw every own check, the
hand-off manifest, the PHY pin-timing table and the output-group table fail on its bad input, and
ended with status 0 (73 s).

CI, run beside the layout in a second clean clone of ``d991eb8`` (``.ci/run``, empty ``HOME``, four
cores a step): 12 passed, 0 failed, 26.5 minutes.

Not run in this run: the sign-off's ``--release`` bars, which cannot pass while items are open.
