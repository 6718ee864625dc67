Release run 2
=============

``make signoff`` ran once in a clean clone of commit ``e0a8516`` with ``NUM_CORES=8``,
``SIGNOFF_JOBS=14``, ``SIGNOFF_ARGS=--record`` and ``SIGNOFF_RUN=release_2``: both levels rebuilt
from the RTL to GDS, the sign-off command whole at the partition and then at the top, our own checks
and the hand-off folder, in 100.4 minutes. It ended with 13 steps passed and 4 failed: the top's
sign-off, flat timing, the clock-tree report and the write-window forecast. The top's layout equals
layout 13 of ``runs/top_closure_3.rst``, and the partition's equals ``release_1``'s.

Sign-off
--------

::

    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tcal_top (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The top failed one item that no pending row covered::

    fail port_skew/func/FF/clk_core: 0.044233 ns (at most 0.03333), u_decoder.pkt_out_data[11]/CLK at 0.2937, mean 0.338; 32 of 4285 port registers over

It is the packet decoder's tap, which this commit feeds from the north trunk's middle node
(``runs/top_closure_3.rst``): at SS and TT the port registers lie within 27.7 and 29.0 ps of their
mean, at FF the decoder's output registers lead by 44.2 ps. The trials judged that change by the
slack check alone, so this was first seen here. The item is now a pending row with its cause. The
top's open items under pending rows::

    setup/func/SS         fail -0.000325 ns, u_decoder.packet[40] to u_regs.rdata[13]; 2 of 23568 endpoints
    output_setup/func/SS  fail -0.004776 ns, u_part_4/phy_wdata0[3] to phy4_wdata0[3]; 1009 of 2342 endpoints
    output_hold/func/SS   fail -0.0118 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 1040 of 2306 endpoints
    output_hold/func/TT   fail -0.001707 ns, u_part_3/phy_wdata1[56] to phy3_wdata1[56]; 267 of 2306 endpoints
    hold/shift/FF         fail -0.024491 ns, phy3_rdata1[56] to u_part_3/phy_rdata1[56]; 2166 of 23552 endpoints

Functional hold at the top meets at every corner (it missed by 6.8 ps at FF in ``release_1``).

.. list-table:: Both levels
   :header-rows: 1

   * - figure
     - ``tcal_part``
     - ``tcal_top``
   * - setup WNS at SS, clk_core
     - +15.2 ps
     - -0.3 ps (2 endpoints; -9.6 ps on 27 in ``release_1``)
   * - worst hold
     - +7.5 ps
     - functional met; -24.5 ps at FF in shift (-27.0 ps)
   * - router violations / DRC / LVS
     - 0 / pass / pass
     - 0 / pass / pass
   * - die area
     - 11,430.7 um2 (151.2 x 75.6 um)
     - 267,630 um2 (1285.6 x 208.2 um)
   * - synthesized / placed cells
     - 41,052 / 50,895
     - 25,832 / 62,314
   * - cell area (standard cells)
     - 8,261.7 um2
     - 7,808.0 um2
   * - power on the workload, TT
     - 32.2 mW
     - 442.3 mW in all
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
     - pass: 3.0% partition, 0.0% top
   * - partition utilization (``make core-util``)
     - pass
   * - flat timing (``make flat-timing``)
     - fail: clk_core setup -13.6 ps at SS (109 endpoints, the controller and packet outputs), hold
       met at FF; shift hold -4.9 ps at SS (395) and -24.6 ps at FF (2,168)
   * - clock-tree report (``make clock-tree-report``)
     - fail: insertion 602.4 ps and global skew 66.0 ps at SS meet 650 and 120 ps; a timed pair
       reaches 177.5 ps at SS and 144.5 ps at FF against 120 ps
   * - lane skew (``make lane-skew-part``, ``lane-skew``)
     - pass: 3,216 lanes of 32 groups at SS and FF, every write lane within 6.8 ps of its forwarded
       clock; ``runs/lane_skew_3.rst``
   * - write-window forecast (``make write-window``)
     - fail at SS as foretold (setup -1.5 ps, hold -10.3 ps), pass at FF
   * - hand-off (``make handoff``)
     - pass: 42 files, 1.4 GB, manifest written

Flat timing and the top's final report now read the same extraction as the sign-off, and agree with
each other (-13.6 ps), but not with the sign-off on the controller and packet outputs, which it finds
met. The timed-pair skew grew from 160.6 to 177.5 ps at SS and from 119.7 to 144.5 ps at FF with the
decoder's tap.

The hand-off manifest and the lane skew summary name the commit ``e0a8516+dirty``, since
``--record`` had written ``runs/signoff.csv`` in the clone by then.

After the run, ``make checks-test`` on the same build saw every own check, the hand-off manifest and
the PHY pin-timing table fail on its bad input, and ended with status 0 (74 s). Not run in this run:
CI (run separately on commit ``8e6195f``, see the README) and the sign-off's ``--release`` bars,
which cannot pass while items are open.
