Release run 8
=============

``make signoff`` ran in a clean clone of commit ``0856956`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_8``: both levels built from
the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks and
the hand-off folder. The clone was first made at ``a62dec5``, where the partition's crossings check
failed on the chain-end entry (below); that run was stopped, the clone moved to ``0856956``, which
changes only that entry, and ``make signoff`` started again. Its layout steps found both levels'
stages current by their content stamps, and the top's layout was built by ``make top-final`` in the
same clone beside the partition's sign-off. The partition's final DEF and the top's equal those of
the trial layouts below in the main build (same checksums), so the layouts rebuild exactly.

The clone lies where no lock folder stands beside it, so the sign-off reported its lock check as not
applicable. ``signoff run --only lock`` at ``0856956`` in the project's own checkout passed at both
levels (2 of 2 items each).

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tcal_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's slack items, worst of each kind (ns)::

    setup/func/SS         0.00973  phy_rdata1[20] to u_capture1.cap_data[20]$_DFF_P_/D
    output_setup/func/SS  0.011611 u_launch1.phy_wdata[51]$_DFF_P_/QN to phy_wdata1[51]
    output_hold/func/SS   0.006999 u_launch0.phy_wdata[4]$_DFF_P_/QN to phy_wdata0[4]
    hold/func/FF          0.010343 bc_w_data[31] to u_bc_input.w_data[31]$_DFF_P_/D
    hold/shift/FF         0.005494 phy_redge0[63] to u_capture0.cap_edge[63]$_DFF_P_/D

The top's slack check is open under the write groups' rows alone, marked 'tool:'; the other 40
items pass, TT and FF included::

    output_setup/func/SS  -0.001444 ns, u_part_1/phy_wdata1[51] to phy1_wdata1[51]; 39 of 2342 endpoints
    output_hold/func/SS   -0.005149 ns, u_part_5/phy_wdata0[30] to phy5_wdata0[30]; 976 of 2306 endpoints

The four checks that share the top's timing audit (clocks, sdc, exceptions, constrained) passed at
4,011 to 4,041 s with patience 6, so this is the first whole top sign-off in one run since the
audit began to time out. The port registers of clk_core lie within 11.6, 14.5 and 18.0 ps of their
mean at SS, TT and FF against 33.3 ps. The top's sign-off took 5,609 s and the partition's 3,624 s;
the whole run 9,796 s after the restart, 18 steps passed and 1 failed (the write-window forecast,
which foretells the 'tool:' rows). The worst slack of each group of the top's outputs
(``make output-groups``)::

    group                  mode   corner  setup_ps   hold_ps
    controller             func   SS         +69.1    +120.0
    packet                 func   SS         +70.4    +133.6
    PHY commands           func   SS        +224.5    +262.7
    PHY write data         func   SS          -1.4      -5.1
    PHY write valid        func   SS          +2.0      -4.4
    PHY write data         func   TT          +7.5      +4.0
    PHY write data         func   FF         +11.8      +9.4
    PHY commands           func   FF        +410.3    +141.7

Every other group meets at every corner in both modes. The write-window forecast on the slow view
gives arcs of 156 to 171 ps and foretells +1.9 ps of setup and -3.5 ps of hold; the sign-off reads
-1.4 and -5.1 ps. Hold at SS is worse than in ``release_7`` (-2.6 ps), on the group 0 lanes,
whose data arcs in the new view start at 156.3 ps against a late clock arc of 171.4 ps; we did not
trace why the new layout moved them.

Changes since release 1.1
-------------------------

* RTL (``cf2b06a``): in the drain's last state the read join discards a head whose partner FIFO
  has stayed empty for three core cycles, and counts a join loss, so a read half left without its
  partner after a drop or a reset no longer holds the drain for good. At ``ERR_LIMIT`` 255 a lane no
  longer fails on its budget. The testbench runs ``drain`` and ``reset_traffic`` failed before it.
* Partition shift constraints (``ba92981``). The first layout on the new RTL padded each PHY read
  input with three hold buffers, and the top's final report missed shift hold at FF by 35.6 ps on
  partitions 4 and 5: the top times these inputs from its own registers' mean arrival, up to 57 ps
  ahead of a middle partition's registers at FF. The inputs now hold against data 50 ps ahead of
  the partition's mean arrival. At 75 ps the partition missed read setup by 13.5 ps at SS, since a
  hold buffer is 2.5 times slower there.
* Top ECO (``a62dec5``). On the layout with the new partition, hold pads on write stage 6's
  controller inputs took 20 to 25 ps from ends with 14 to 19 ps of setup, on paths of low-threshold
  cells that the last swaps could not speed up, and clk_core ended 6.1 ps short of setup at SS. A pad
  on an input that already met hold is now taken out again where it leaves setup at SS under the last
  swaps' margin (4 ps): 196 of 457 pads after the repair and 164 of 225 on the routed ECO.
* Partition sign-off configuration (``0856956``): the new layout's chains end on
  ``u_select.sel_data`` and ``u_arbiter.phy_cmd_code`` flops, which the chain-end crossing entry
  now names.

Trial layouts in the main build, flow's own final reports (ps):

==========================================  =========  =========  =========  =========
layout                                      core SS    core FF    shift FF   write SS
                                            setup      hold       hold       setup/hold
==========================================  =========  =========  =========  =========
new RTL, constraints of release 1.1         +4.4       +6.2       -35.6      -2.3/-5.6
read inputs at 75 ps (partition -13.5)      not run
read inputs at 50 ps                        -6.1       +6.8       +3.5       -1.5/-5.2
and the ECO's pad check (the release)       +5.3       +4.3       +1.0       -1.5/-5.2
==========================================  =========  =========  =========  =========

Own checks
----------

All pass but the write-window forecast:

* flat timing: clk_core setup +5.3 ps at SS, hold +4.3 ps at FF, shift hold +15.4 ps at SS and
  +1.0 ps at FF;
* clock trees: core 588.9 ps insertion, 30.9 ps late skew, 104.6 ps on a timed pair at SS
  (102.1 ps at FF); each TSV domain 191.6 ps, 22.7 ps, 49.7 ps at SS (42.8 ps at FF);
* lane skew (``runs/lane_skew_7.rst``): write lanes within 6.3 ps of their forwarded clock at SS and
  4.2 ps at FF, read lanes within 19.3 and 8.3 ps of their group's mean;
* scan shift 4 of 4 and 36 of 36 chains, reset check at both levels, SLVT 3.5% of the whole design,
  partition utilization 67.7% at floorplan and 77.5% final, PHY pin timing, hand-off (45 files,
  spare lists of 455 and 511 cells).

What was not run or stays open
------------------------------

* The write groups' items stay open under the 'tool:' rows, -1.4 ps setup and -5.1 ps hold at SS.
* The partition's bench and mutants ran with the testbench of ``0856956``. The drain check added in
  ``d0cf886`` after this run catches partition mutant 4 (the join's wait for a lone head cut from
  three cycles to two), which survived here: ``signoff run -j 3 --only bench,mutants`` at
  ``d0cf886`` passed both (28 of 30 and 18 of 20, survivors 5, 20, 90 and 101, all argued).
  At the top, ``signoff run -j 4 --only mutants`` at ``d0cf886`` passed in 2,219 s with 28 of 30
  and 18 of 20, survivors 0, 12, 95 and 105, all argued; top mutant 99 is caught there.
* Top mutant 99 (control), the join's wait count never cleared, survived this run and is caught
  by the same drain check at ``d0cf886`` (above).
* CI at ``0856956`` passed (14 of 14 steps) in 76.8 minutes beside this run, over the 30-minute
  target; the serial chain took 43 minutes and the top's mutants most of the background step.
* The shift hold margins are thin: the top's controller inputs keep 1.0 ps at FF in shift, and the
  partition's PHY read inputs 5.5 ps against their new budget; the partition's read setup keeps
  9.7 ps at SS.
