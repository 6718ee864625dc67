Release run 10
==============

``make signoff`` ran in a clean clone of commit ``d4ec063`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_10``: both levels built
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder. It is not a release: the top's clocks check fails on port skew (below). The clone stood beside the lock folder, so the sign-off compared the lock
itself. The partition's layout was built by ``make part-abstract`` in the clone first, and the top's
by ``make top-final`` in the same clone beside the partition's sign-off; the run's layout steps found
both current by their content stamps. The partition's final DEF equals that of the ECO trial on run
``release_9``'s partition (``runs/write_cells_1.rst``, same checksum): layout B with its 14 delay
cells on PHY read inputs. CI ran beside it, in a clean clone of the same commit.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tcal_top (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The partition's slack items, worst of each kind (ns)::

    setup/func/SS         0.009039 rec_ready to u_records.cmd_lane[3]$_DFFE_PP_/D
    output_setup/func/SS  0.011595 u_launch0.phy_wdata[60]$_DFF_P_/QN to phy_wdata0[60]
    output_hold/func/SS   0.008548 u_launch1.phy_wdata[53]$_DFF_P_/QN to phy_wdata1[53]
    hold/func/FF          0.017482 ctl_wr_data[13] to u_wr_stage.skid_data[13]$_DFFE_PP_/D
    hold/shift/FF         0.002666 phy_rdata0[17] to u_capture0.cap_data[17]$_DFF_P_/D

The top's other items pass: the timing audit's four checks (clocks' other items, sdc, exceptions,
constrained) at 4,029 to 4,046 s with patience 6; mutants 28 of 30 and 18 of 20, survivors 0, 12, 95
and 105, all argued; coverage 98.5% and 96.8%; static drop 1.59% on VDD and 1.61% on VSS at
446.3 mW; setup +3.1 ps at SS (controller input), hold +3.7 ps at FF and +0.35 ps at FF in shift;
25,860 synthesized cells. The top's sign-off took 4,914 s and the partition's 3,381 s.

The partition's mutants: 28 of 30 and 18 of 20, survivors 5, 20, 90 and 101, the four argued in its
configuration; coverage 99.1% of lines and 97.4% of branches; static drop 0.34% on VDD and VSS at
32.9 mW; the bench's runs took 47 s in all.

The top's clocks check fails on port skew, the spread of the registers on port paths about their
mean arrival, judged against 5% of the period (33.3 ps)::

    fail port_skew/func/SS/clk_core: 0.034207 ns (at most 0.03333), gen_stage[4].u_rd_stage.full[1]$_DFF_P_/CLK at 0.5742, mean 0.54; 3 of 4285 port registers over
    fail port_skew/func/FF/clk_core: 0.034931 ns (at most 0.03333), u_decoder.pkt_out_data[18]$_DFFE_PP_/CLK at 0.3178, mean 0.3527; 11 of 4285 port registers over

Release 1.2 (``release_8``) met it with 11.6, 14.5 and 18.0 ps at SS, TT and FF. The top's layout is
not the one of ``release_9``: the partition's views changed with its ECO, and the top's synthesis
and layout, which read them, moved with them (different checksums); the ECO's tap delays then
differ (15 delay buffers behind the taps, 24 in ``release_9``), and the packet decoder's tap, which
already led the partitions' registers at FF, now leads them by 34.9 ps. The cause is not traced further.

The top's slack check is open under the write groups' rows alone, marked 'tool:'; the other 40
items pass, TT and FF included::

    output_setup/func/SS  -0.001614 ns, u_part_4/phy_wdata0[60] to phy4_wdata0[60]; 212 of 2342 endpoints
    output_hold/func/SS   -0.002296 ns, u_part_3/phy_wdata1[53] to phy3_wdata1[53]; 644 of 2306 endpoints

The worst slack of each group of the top's outputs (``make output-groups``), with the pending rows
at release 1.1's figures as committed at ``d4ec063``::

    group                  mode   corner  setup_ps   hold_ps
    controller             func   SS         +64.9    +130.7
    packet                 func   SS         +69.4    +157.9
    PHY commands           func   SS        +225.7    +270.1
    PHY write data         func   SS          -1.6      -2.3
    PHY write valid        func   SS          +0.3      -0.6
    PHY forwarded clocks   func   SS       untimed   untimed
    scan outputs           func   SS        +119.5   untimed
    OPEN PHY write data func SS setup -1.6 ps, listed -1.9 ps (pending: tcal_top:slack:output_setup/func/SS)
    OPEN PHY write data func SS hold -2.3 ps, listed -2.6 ps (pending: tcal_top:slack:output_hold/func/SS)
    OPEN PHY write valid func SS hold -0.6 ps, listed -0.6 ps (pending: tcal_top:slack:output_hold/func/SS)
    output groups: 0 failed

Every other group meets at every corner in both modes; the write groups pass at TT (+7.7 and
+6.0 ps on data) and FF (+12.2 and +10.5 ps). Write valid's worst hold is -0.61 ps (``phy3_wvalid1``), which the check reads as -0.6 ps to 0.1 ps,
equal to release 1.1's listed figure. With the rows at this run's figures (the landing commit), the
same tables pass with 0 failed, and release_8's tables fail::

    OPEN PHY write data func SS setup -1.4 ps, listed -1.6 ps (pending: tcal_top:slack:output_setup/func/SS)
    FAIL PHY write data func SS hold -5.1 ps, worse than the -2.3 ps that the pending row tcal_top:slack:output_hold/func/SS lists
    FAIL PHY write valid func SS hold -4.4 ps, worse than the -0.6 ps that the pending row tcal_top:slack:output_hold/func/SS lists
    output groups: 2 failed

Changes since release 1.2
-------------------------

* Partition write groups (``9e5fba1``): before the tree each forward cell stands fixed at its pin
  with its three pads beside it in chain order, and each lane's port buffer fixed under its launch
  flop in the lowest free row with its inverter beside it. Release 1.2's layout had left group 0's
  forward cell 4.4 um from its pin, which made its clock arc about 3 ps longer at SS than a compact
  chain (``runs/write_cells_1.rst``, with the eight trial layouts).
* Partition ECO stage (``d4ec063``): the first layout on those cells (run ``release_9``) missed the
  partition's shift hold at FF by 4.7 ps on eight PHY read inputs. Here the stage swapped 14 cells
  on 14 inputs for delay cells of the same footprint (hold at FF in shift then 6.5 to 14.7 ps,
  setup at SS 16.9 to 35.3 ps, in its own report) and routed their nets again with no violation;
  the sign-off reads +2.7 ps of shift hold at FF.
* Output groups (``d41ca13``): the write groups' pending rows list the figures they stand for, and
  the check fails on worse.

The top's flow, final report (ps)::

    clk_core setup at SS         +3.9     (release_8 +5.3)
    clk_core hold at FF          +3.6     (+4.3)
    shift hold at SS and FF      +15.8, +0.3 (FF +1.0)
    write groups at SS           -1.7 setup, -2.3 hold, TT and FF met

The ECO raised three scan-enable buffers (eight in ``release_8``) and put 15 delay buffers behind
the clock taps.

Own checks
----------

* flat timing: pass; clk_core setup +3.9 ps at SS, hold +3.6 ps at FF, shift hold +16.6 ps at SS
  and +0.3 ps at FF;
* clock trees: **fail** at SS, clk_core's timed pair 123.0 ps with derates against 120 ps (613.1 ps
  insertion, 58.0 ps late skew); at FF 407.3 ps, 69.0 ps and 110.6 ps; each TSV domain 190.1 ps
  insertion, 18.9 ps late skew, 46.0 ps on a timed pair at SS (44.2 ps at FF); strobe trees at most
  186.4 ps and 47.8 ps;
* lane skew (``runs/lane_skew_8.rst``): write lanes within 3.5 ps of their forwarded clock at SS and
  3.0 ps at FF (6.3 and 4.2 ps in ``release_8``), read lanes within 22.7 and 9.1 ps of their group's
  mean;
* write-window forecast: fails at SS as it foretells the 'tool:' rows (+2.6 ps setup, -1.1 ps hold;
  arcs of 156 to 171 ps), passes at FF (+13.2 and +10.6 ps);
* scan shift 4 of 4 and 36 of 36 chains, reset check at both levels, SLVT 3.6% of the whole design,
  partition utilization 67.7% at floorplan and 77.4% final, PHY ports, the output groups (above),
  hand-off (45 files, spare lists of 455 and 511 cells). The run ended with 16 steps passed and 3
  failed (the top's sign-off, the clock-tree check and the write-window forecast) in 8,825 s.

What was not run or stays open
------------------------------

* The top's clocks check (port skew at SS and FF) and our clock-tree check (a timed pair at SS)
  fail by 0.9 to 3 ps on this top layout; neither was mended, and no other top layout was tried.
* The write groups' items stay open under the 'tool:' rows, -1.6 ps setup and -2.3 ps hold at SS,
  with write valid at -0.61 ps of hold.
* CI at ``d4ec063`` passed (14 of 14 steps) in 67.8 minutes beside this run, over the 30-minute
  target.



