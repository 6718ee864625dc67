Top closure on the sign-off's wires
===================================

Release run ``release_1`` (commit ``f72fe44``) left the top short of setup at SS by 9.6 ps and of
hold at FF by 6.8 ps on the controller and packet ports, and of shift hold at FF by 27.0 ps on the
PHY read inputs. This pass changed the top's ECO stage, its final reports and one clock tap. The
RTL, the partition, the constraints and the floorplan are as they were. Each layout below started
from the release layout's placement and was judged by the sign-off command's ``slack`` check alone
(``signoff run --only slack``); the other checks were not run on them.

Extraction
----------

Cause. The flow extracted its routed top in the router, and the sign-off extracts in the open
timer. Both read the kit's rule file and agree on each net's total resistance and capacitance, but
not on its RC network. On the long, resistive clock trunk nets (about 2.4 kOhm on a column net)
that moved arrivals a lot. Timing the same routed top with each SPEF in one session gave::

    u_part_5/scan_clk at FF, late     router's SPEF 238.2 ps    sign-off's SPEF 275.2 ps
    phy5_rdata1[56] shift hold at FF  router's SPEF  +3.9 ps    sign-off's SPEF -26.4 ps

The flow's taps, hold repair and final figures therefore rested on clock arrivals that the
sign-off does not see. Measured on the sign-off's wires, the partitions' registers came at 557.6 ps
at SS, where the ECO had aimed the taps at 527.7 ps, and the top's registers averaged 540.5 ps.

Fix. ``flow/common/extract.tcl`` extracts a DEF of the database in the open timer, with the cut
resistances that the sign-off sets. On the release layout its SPEF equals the sign-off's. The ECO
extracts so before its edits, after the tap sizes and at its end, and the top's final reports do
the same, so flat timing, lane skew and the hand-off take those files too.

ECO stage
---------

The ECO now:

* resizes the last delay buffer of each tap more than 5 ps off target, routes and extracts the
  change, and measures the taps again before any repair;
* times shift mode at SS and FF beside the functional scenes;
* swaps RVT cells on data paths within 20 ps of missing setup at SS to their LVT twins, where the
  end keeps at least 10 ps of hold at FF. The twins share the footprint, so no wire changes. Setup
  repair on the routed database had been taken back whole on every layout ("timed in full, it ended
  worse than it began");
* bars the don't-use cells. Its hold repair had padded the packet inputs with ``HB4xp67`` and
  ``HB1xp67``, which are about 2.2 times as slow at SS as at FF, and the padding then took setup at SS.

Two tries were dropped. Delay buffers added to early taps (instead of resizing) could not be timed
until routed; the taps ended between 34 ps early and 26 ps late (layout 5), and measured again and
resized after routing they still left the decoder 35 ps late at FF (layouts 6 and 7). Swapping
without the hold guard broke hold at FF on the packet decoder (layout 2), and a guard first
measured at SS by mistake did the same in part (layout 3).

Packet decoder tap
------------------

Cause. With the taps on time at SS, the packet decoder's port registers still came 35 ps after the
reference register at FF::

    u_eye_0.held[3]/CLK (reference, early)        326.6 ps at FF
    u_decoder.packet[55]/CLK (late)               398.0 ps
    pkt_in_valid to u_decoder.packet[55], hold    -24.0 ps at FF (layout 7)

The decoder's tap buffer stood at its registers' middle and took its clock from the nearest north
column node, 160 um away. That wire's delay hardly falls at FF (``clk_packet_buffer`` 95 ps at SS,
77 ps at FF), while the cells of the other taps speed up. Padding the input enough for hold at FF
broke setup at SS on the same registers (-14.0 ps on 132 endpoints, layout 8).

Fix. The decoder's tap is fed from the north trunk's middle node, right above it, and the tree stage
lengthens it with delay buffers as before, so most of its delay is in cells. The top was rebuilt
from placement (layout 9 and later).

Results
-------

.. list-table:: Sign-off slack check, core clock and shift mode (ps)
   :header-rows: 1

   * - layout
     - change
     - setup SS
     - hold FF
     - shift hold FF
   * - release_1
     - before this pass
     - -9.6
     - -6.8
     - -27.0
   * - 1
     - sign-off's extraction and both modes in the ECO
     - -8.8
     - -5.6
     - -25.1
   * - 2
     - threshold swaps, no hold guard
     - (not read)
     - -22.3
     - -25.2
   * - 4
     - swaps guarded by 15 ps of hold at FF
     - -3.6
     - -5.1
     - -25.1
   * - 5
     - delay buffers added to early taps
     - -26.5
     - -16.6
     - -18.2
   * - 7
     - taps routed and measured again, delay cells barred
     - -5.4
     - -24.0
     - -24.9
   * - 8
     - taps resized only, routed and measured again
     - -14.0
     - +4.2
     - -22.7
   * - 9
     - decoder tap from the north trunk's middle, whole top from placement
     - -2.0
     - +0.9
     - -25.1
   * - 11
     - swaps within 20 ps of setup
     - -0.3
     - +1.7
     - -24.6
   * - 13
     - committed flow (commit ``aafbb32``), guard 10 ps, whole top from placement
     - -0.3
     - +1.6
     - -24.5

Setup and hold here are the core clock's own items, without the write groups' output items,
which stay at -4.8 ps of setup and -11.8 ps of hold at SS through the partition's views in every
layout (the 'tool:' rows). Hold at TT met from layout 8 on, apart from those output items. Layouts 3,
6, 10 and 12 were intermediate and are left out. Layout 2's core setup was not read apart from the
write groups. The worst core paths of layout 13 at SS are two register paths out of the decoder::

    setup/func/SS: -0.000325 ns, u_decoder.packet[40]/QN to u_regs.rdata[13]/D; 2 of 23568 endpoints miss

Port skew at FF
---------------

The whole run ``release_2`` on layout 13's flow then failed the clocks check, which the trials had
not run: the decoder's output registers came 44.2 ps before the port registers' mean at FF, against
33.3 ps (29.0 ps at TT, met at SS). Fed by a long chain of delay cells, the tap now leads at FF as it
lagged behind its long wire before.

A trial fed the decoder's tap from the nearer of the north trunk's first-level nodes
(``clk_trunk_north_1_0_1`` or ``clk_trunk_north_1_4_1``, 161 um from the decoder), between the two
sources tried, and was judged by the slack and clocks checks alone (layout 14, not committed)::

    port_skew/func/SS/clk_core 0.03015 ns (at most 0.03333)
    port_skew/func/TT/clk_core 0.023555 ns (at most 0.03333)
    port_skew/func/FF/clk_core 0.030355 ns (at most 0.03333), u_decoder.pkt_out_data[11] at 0.3057, mean 0.336
    setup/func/SS: -0.001309 ns, pkt_in_valid to u_decoder.packet[36]; 7 of 23568 endpoints miss
    hold/func/FF: -0.000275 ns, ctl2_wr_data[105] to gen_stage[2].u_wr_stage.skid_data[105]; 1 of 23516 endpoints miss
    hold/shift/FF: -0.020615 ns, phy5_rdata1[56] to u_part_5/phy_rdata1[56]; 2112 of 23552 endpoints miss

Port skew passes at every corner there, with 2.9 ps in hand at FF, for 1 ps of setup and 0.3 ps of
hold. It is the next whole run's candidate; the release flow keeps layout 13's tap.

Open
----

* Core setup at SS misses by 0.3 ps on those two paths, and port skew at FF by 10.9 ps
  (``release_2``); layout 14 trades them for the misses listed above.
* Shift hold at FF misses by 24.5 ps on the PHY read inputs (2,166 endpoints). The scan trunk is
  balanced at SS, and the partitions' registers come 25 to 38 ps after the top's at FF. The ECO's
  hold repair now times shift mode but leaves these inputs, whose only cell is the held port buffer.
  A trunk whose delay is mostly in cells, as the decoder's tap now is, is the next step.
* The flow's own final report, now on the sign-off's wires, still reads the controller and packet
  outputs up to 13.6 ps short at SS where the sign-off finds 44.6 ps in hand on the worst of them
  (``pkt_out_data[22]``). The cause was not found in this pass.
* The partition's SPEF for flat timing and lane skew is still the router's extraction, since the
  partition's views and the top's tap target come from it.
