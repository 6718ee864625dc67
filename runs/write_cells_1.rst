Write cells in place (run release_9, stopped)
=============================================

``make signoff`` ran in a clean clone of commit ``9e5fba1`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_9``. The clone stood beside
the lock folder, so the sign-off compared the lock itself. The partition's layout was built by
``make part-abstract`` in the clone first, and the top's by ``make top-final`` in the same clone
beside the partition's sign-off; the run's layout steps found both current by their content stamps.
The partition's final DEF equals trial layout B below (same checksum).

The partition's sign-off failed on one item, and the run was stopped two minutes into the top's
sign-off, so this is not a release::

    SIGNOFF FAIL tcal_part (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    fail hold/shift/FF: -0.00466 ns (at least 0), phy_rdata0[23] to u_capture0.cap_data[23]$_DFF_P_/D; 8 of 23362 endpoints miss, by 0.02994 ns in all

The figures that ``--record`` wrote in the clone are not carried into ``runs/signoff.csv``, which
keeps those of release 1.2. The partition's other slack items pass: setup +9.0 ps at SS (9.7 ps in
``release_8``), and every other hold item.

The top's slack check then ran alone on the top's layout (``signoff run -j 8 --only slack``): 40 of
42 items passed, and slack is open only under the write groups' rows::

    fail output_setup/func/SS: -0.001604 ns (at least 0), u_part_4/phy_wdata0[60] to phy4_wdata0[60]; 203 of 2342 endpoints miss
    fail output_hold/func/SS: -0.002296 ns (at least 0), u_part_3/phy_wdata1[53] to phy3_wdata1[53]; 642 of 2306 endpoints miss

The top's flow, final report (ps; the write groups through the partition's views as the sign-off
counts them)::

    clk_core setup at SS         +2.4     (release_8 +5.3)
    clk_core hold at FF          +4.7     (+4.3)
    shift hold at SS and FF      +4.0, +1.4 (FF +1.0)
    write groups at SS, group 0  -1.6 setup, -1.6 hold
    write groups at SS, group 1  -1.1 setup, -2.2 hold (-2.3 on partition 3)
    write groups at FF           +12.2 setup, +10.5 hold at worst
    write valid hold at SS       -0.2 (group 0), -0.6 (group 1; -0.62 on partition 3)

The ECO raised six scan-enable buffers (eight in ``release_8``). The write-window forecast on the
partition's slow view gives +2.6 ps of setup and -1.1 ps of hold at SS (release_8: +1.9 and
-3.5 ps) and passes at FF (+13.2 and +10.6 ps).

Cause and mend
--------------

Release 1.2 (``release_8``) missed hold through the partition's views by 5.1 ps at SS, against
2.6 ps in release 1.1 (``release_7``). Its partition's layout, rebuilt for the read join mend, had
left group 0's forward cell 4.4 um from its pin and its three pads apart, in a strip crowded by the
read inputs' hold buffers: 0.7 fF of wire behind the forward cell (0.2 fF in release 1.1) and
1.3 fF behind the last pad (0.8 fF). Group 0's clock arc, from the launch pin to ``phy_wclk0``
without input slew, grew from 150.7 to 154.6 ps at SS, early edge, while its data arcs moved by
under 1 ps; group 1's stayed at 153.8 ps. Lanes whose inverter stood 3 um from its port buffer were
up to 1.5 ps slower than the rest. These figures were read with the router's timer on the
partition's final layouts and their extracted wires at SS, by probes kept outside the repository.

The mend (``9e5fba1``): before the tree each forward cell stands fixed at its pin with its pads
beside it in chain order, and each lane's port buffer fixed under its launch flop in the lowest free
row with its inverter beside it. The output-groups check (``d41ca13``) now holds the write groups
to the figures that their pending rows list. On release_8's own sign-off tables, with the rows at
release 1.1's figures, it fails::

    OPEN PHY write data func SS setup -1.4 ps, listed -1.9 ps (pending: tcal_top:slack:output_setup/func/SS)
    FAIL PHY write data func SS hold -5.1 ps, worse than the -2.6 ps that the pending row tcal_top:slack:output_hold/func/SS lists
    FAIL PHY write valid func SS hold -4.4 ps, worse than the -0.6 ps that the pending row tcal_top:slack:output_hold/func/SS lists
    output groups: 2 failed

It has not run on a new top sign-off's tables, since none was completed.

Trial layouts
-------------

Each trial is the partition's flow from the RTL; its views were read by the top's final report on
release_8's routed top (the top's extracted wires kept), which gives the write groups' worst slack
at SS through the views as the sign-off counts them (ps; write data setup/hold, group 0 then
group 1, and write valid hold of each group, on partition 0)::

    layout                                                     group 0       group 1      valid hold
    A  chain and lanes' port buffers and inverters at the pins  -2.5 / -0.2   -1.5 / -1.3   -0.2 / +0.6
    B  port buffers under the flops in the lowest rows          -1.6 / -1.6   -1.1 / -2.2   -0.2 / -0.6
    C  port buffers beside the flops in any row                 -0.8 / -0.8   -2.5 / -1.3   +0.1 / +0.1
    D  C with the segment runs even (16, 17, 17, 16)            -0.2 / -3.2   -1.0 / -1.1   -0.1 / +0.8
    E  D with flops moved between segments by placement        -3.0 / -1.5   -1.1 / -2.1   +0.8 / +0.7
       estimates
    F  flops placed again, inverter and buffer beside them      -3.0 / -0.4   -6.4 / -0.1   +0.2 / +1.7
    G  A with six segments a group                              -4.0 / -1.0   -5.2 / -0.8   -0.5 / +2.1
    H  B with the PHY read inputs' shift budget at 56 ps        -4.0 / -0.3   -3.8 / -0.4   -0.2 / +0.1

B gave the same figures on release_9's own top layout, in the top's final report. In C to E the
lanes' own cells and wires vary little (clock to output within 0.7 ps of each other in C, the
inverter within 0.3 ps); what is left is the four launch segments' arrivals at their flops, which
lay up to 1.4 ps apart and in a different order in each layout, and move their lanes against the
forwarded clock that rides on one of them. Placement estimates did not foretell that order (E).
Of these eight layouts only B meets release 1.1's figures on both groups, and its valid hold on
group 1 meets them only to 0.1 ps. The write groups' figures therefore still change with any
change in the partition's strip, by a few ps.

The partition's shift hold
--------------------------

The eight misses are PHY read inputs of group 0 (``phy_rdata0`` and ``phy_redge0``, lanes 23 to
37). In release_8 each passed seven hold buffers and kept +5.5 ps at FF; in B each passes six, and
the capture flops' clock in shift comes 1.7 ps later. The flow repairs shift hold at the tree and at
global route with a 22 ps margin, so its timer read at least 22 ps where the sign-off reads
-4.7 ps. A budget of 56 ps in place of 50 (layout H) gave those inputs their seventh buffer, but the
flow's final report missed read setup at SS by 3.5 ps (``clk_rstb1``) and the write groups moved
by 2.5 ps; it was not taken. The top's final report meets shift hold at FF through the views
(+1.4 ps), since the views carry the partition's real hold requirement and the top's own budget;
the partition's 50 ps is its stand-in for the top's earliest arrival.

The mend is an ECO stage on the routed partition (``d4ec063``, ``make part-eco``), which swaps
buffers on those inputs for delay cells of the same footprint and routes only their nets again.
On a copy of this run's partition it swapped 14 cells on 14 inputs (hold at FF in shift then 6.5
to 14.7 ps, setup at SS 16.9 to 35.3 ps, in the stage's report) with no routing violation. The
partition's slack check alone then passed, 36 of 36 items (setup +9.0 ps, hold +2.7 ps), and the
top's final report with that partition's views on this run's routed top gave the write groups
within 0.03 ps of B's figures. Run ``release_10`` followed on that commit.
