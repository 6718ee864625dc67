Release run 11
==============

``make signoff`` ran in a clean clone of commit ``953d377`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_11``: both levels built
from the RTL to GDS, the sign-off command (version 1.6d) whole at the partition and then at the top,
our own checks and the hand-off folder. The clone stood beside the lock folder, so the sign-off
compared the lock itself. The partition's layout was built by ``make part-abstract`` in the clone
first, and the top's by ``make top-final`` in the same clone beside the partition's sign-off; the
run's layout steps found both current by their content stamps. The partition's final DEF equals
``release_10``'s, and the top's routed database before its ECO equals ``release_10``'s; the top's
final DEF equals trial ``port_trial_3`` (``runs/port_skew_1.rst``), all by checksum. CI ran beside
it, in a clean clone of the same commit.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcal_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The partition's results are those of ``release_10``: setup +9.0 ps at SS (``rec_ready``), output
hold +8.5 ps at SS, hold +17.5 ps at FF, shift hold +2.7 ps at FF (``phy_rdata0[17]``); mutants
28 of 30 and 18 of 20, survivors 5, 20, 90 and 101, argued in its configuration; coverage 99.1%
of lines and 97.4% of branches; static drop 0.34% on VDD and VSS at 32.9 mW; the bench's runs took
38 s. Its sign-off took 2,153 s.

The top's clocks check passes, port skew included (registers on port paths about their mean,
against 33.3 ps)::

    pass port_skew/func/SS/clk_core: 0.019814 ns (at most 0.03333), gen_stage[4].u_rd_stage.full[1]$_DFF_P_/CLK at 0.5597, mean 0.5399; 0 of 4285 port registers over
    pass port_skew/func/TT/clk_core: 0.018672 ns (at most 0.03333), gen_stage[0].u_wr_stage.out_data[33]$_DFFE_PP_/CLK at 0.4028, mean 0.4215; 0 of 4285 port registers over
    pass port_skew/func/FF/clk_core: 0.022405 ns (at most 0.03333), u_decoder.pkt_out_data[27]$_DFFE_PP_/CLK at 0.3301, mean 0.3525; 0 of 4285 port registers over

(``release_10``: 34.2, 29.1 and 34.9 ps; ``release_8``: 11.6, 14.5 and 18.0 ps.) The top's slack
check is open under the write groups' rows alone, marked 'tool:'; the other 40 items pass, TT and
FF included::

    output_setup/func/SS  -0.001614 ns, u_part_4/phy_wdata0[60] to phy4_wdata0[60]; 212 of 2342 endpoints
    output_hold/func/SS   -0.002296 ns, u_part_3/phy_wdata1[53] to phy3_wdata1[53]; 644 of 2306 endpoints

The top's other slack items, worst of each kind (ns)::

    setup/func/SS    0.003233 ctl1_wr_data[40] to gen_stage[1].u_wr_stage.skid_data[40]$_DFFE_PP_/D
    hold/func/FF     0.005466 ctl1_wr_data[63] to gen_stage[1].u_wr_stage.out_data[63]$_DFFE_PP_/D
    hold/shift/FF    0.002117 ctl1_wr_data[63] to gen_stage[1].u_wr_stage.out_data[63]$_DFFE_PP_/D
    hold/shift/SS    0.030379 u_bc_hub_w.e_data[114]$_DFF_P_/QN to u_bc_hub_w.e_valid[3]$_DFF_P_/SI

(``release_10``: setup +3.1 ps, hold +3.7 ps, shift hold +0.35 ps at FF.) The top's other checks
pass: the timing audit's four checks (clocks, sdc, exceptions, constrained) at 3,390 to 3,399 s with
patience 6; mutants 28 of 30 and 18 of 20, survivors 0, 12, 95 and 105, all argued; coverage 98.5%
and 96.8%; static drop 1.59% on VDD and 1.61% on VSS at 446.3 mW; 25,860 synthesized cells; the
bench's runs took 41 s, which the command notes as over its 40 s guide. The top's sign-off took
3,759 s.

The worst slack of each group of the top's outputs (``make output-groups``) at func SS, with the
pending rows as committed at ``953d377``::

    group                  mode   corner  setup_ps   hold_ps
    controller             func   SS         +58.1    +132.1
    packet                 func   SS         +69.2    +159.4
    PHY commands           func   SS        +225.7    +270.1
    PHY write data         func   SS          -1.6      -2.3
    PHY write valid        func   SS          +0.3      -0.6
    PHY forwarded clocks   func   SS       untimed   untimed
    scan outputs           func   SS        +119.4   untimed
    OPEN PHY write data func SS setup -1.6 ps, listed -1.6 ps (pending: tcal_top:slack:output_setup/func/SS)
    OPEN PHY write data func SS hold -2.3 ps, listed -2.3 ps (pending: tcal_top:slack:output_hold/func/SS)
    OPEN PHY write valid func SS hold -0.6 ps, listed -0.6 ps (pending: tcal_top:slack:output_hold/func/SS)
    output groups: 0 failed

Every other group meets at every corner in both modes; the write groups pass at TT (+7.7 and
+6.0 ps on data) and FF (+12.2 and +10.5 ps). These are the figures of ``release_10``, whose
partition is the same layout; the write groups' items at SS are no worse than release 1.1's listed
figures (-1.9 and -2.6 ps on data, -0.6 ps on write valid).

Changes since release_10
------------------------

* Top ECO (``953d377``): after the taps' sizes, each leaf of the taps' trees is measured at SS and
  FF against the mean of all the taps' registers; the packet decoder's three leaves beside its tap
  took one delay buffer each and the nearest a second, and the branch of ``clk_north_4`` that fed
  four leaves 90 um east took a BUFx12f for its BUFx8. The ECO then read the registers within
  -16.5 and +20.2 ps of the mean at SS and -23.5 and +18.2 ps at FF (its own timer, no derates). At
  its end, five register inputs still short of its 2 ps hold margin took the drive strength of
  their scan register with the most hold (SDFHx4), under its setup guards.
* The partition, its views and the top's layout up to the ECO are unchanged.

The top's flow, final report (ps)::

    clk_core setup at SS         +4.5     (release_10 +3.9)
    clk_core hold at FF          +5.5     (+3.6)
    shift hold at SS and FF      +16.2, +2.2 (+15.8, +0.3)
    write groups at SS           -1.7 setup, -2.3 hold, TT and FF met

The ECO raised three scan-enable buffers and put 15 delay buffers behind the clock taps, as in
``release_10``.

Own checks
----------

* flat timing: pass; clk_core setup +4.5 ps at SS, hold +5.5 ps at FF, shift hold +17.1 ps at SS
  and +2.2 ps at FF;
* clock trees: pass; clk_core 598.4 ps insertion, 37.2 ps late skew and 108.3 ps on a timed pair at
  SS against 120 ps (``release_10``: 613.1, 58.0 and 123.0 ps), 407.3 ps, 56.0 ps and 98.7 ps at FF;
  each TSV domain 190.1 ps insertion, 18.9 ps late skew, 46.0 ps on a timed pair at SS (44.2 ps at
  FF); strobe trees at most 186.4 ps and 47.8 ps;
* lane skew (``runs/lane_skew_9.rst``): as in ``release_10``, write lanes within 3.5 ps of their
  forwarded clock at SS and 3.0 ps at FF, read lanes within 22.7 and 9.1 ps of their group's mean;
* write-window forecast: fails at SS as it foretells the 'tool:' rows (+2.6 ps setup, -1.1 ps hold;
  arcs of 156 to 171 ps), passes at FF (+13.2 and +10.6 ps);
* scan shift 4 of 4 and 36 of 36 chains, reset check at both levels, SLVT 3.6% of the whole design,
  partition utilization 67.7% at floorplan and 77.4% final, PHY ports, the output groups (above),
  hand-off (45 files, spare lists of 455 and 511 cells). The run ended with 18 steps passed and 1
  failed (the write-window forecast) in 6,272 s.

What was not run or stays open
------------------------------

* The write groups' items stay open under the 'tool:' rows, -1.6 ps setup and -2.3 ps hold at SS,
  with write valid at -0.61 ps of hold. The rows were tried again with this version of the sign-off
  command, on ``release_10``'s top and in this run, and gave the same figures.
* CI at ``953d377`` passed (14 of 14 steps) in 58.8 minutes beside this run, over the 30-minute
  target.
