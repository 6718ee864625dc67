Partition hold in both modes
============================

The routed partition of the last run failed sign-off on hold alone. In shift mode 147 ends
missed at SS, worst -61.9 ps, nearly all of them read lanes into capture flops. In
functional mode one scan input missed by 7 to 14 ps. The flow repaired hold in the
functional mode only, and the shift report showed why the strobe trees were late::

     53.8   79.7 ^ load_slew7791/Y (BUFx3_ASAP7_75t_R)
     82.6  162.3 ^ _41931_/Y (OA222x2_ASAP7_75t_SL)
    ...
    -61.9  slack (VIOLATED)   phy_rvalid0 to u_capture0.cap_valid D, shift, SS

The scan clock enters on the north edge, and three of its root muxes stand on the south
edge next to their own ports. Repair had put a BUFx3 on that wire, which left 105 ps of slew
at the strobe muxes and put the strobe trees about 70 ps behind the mean arrival in shift.

Changes
-------

* The scan clock port buffer is a BUFx12f, and each root mux has its own BUFx8 beside it.
  These nets are kept from repair, which sees no clock on them in functional mode.
* From the clock tree on, the flow loads the shift constraints as a second mode with a
  slow and a fast scene, so that both repairs (after the tree and after global routing)
  see shift hold as well.
* Each scan input passes an HB3xp67 behind its port buffer. Sign-off times the first flop
  of a chain against a reference register that it picks at each corner, and the flow
  cannot see that choice.
* The scan stitch runs ``global_connect`` after it adds latches and port buffers. The
  last layout had 28 supply pins open at placement.
* The record writer selects its slice by a loop over the slices that exist. With one
  slice the index register still has a bit, and the old array read could leave its
  range, which the equivalence reference wrote as an x.
* The timing views are written with ``scan_mode``, ``scan_en`` and the clocks free, and
  with the scan clock beside the functional clocks in a physically exclusive group. Each
  view now has 2,182 arcs related to ``scan_clk``, among them ``scan_clk`` to
  ``phy_wclk0`` and ``phy_wclk1``. The file names are unchanged.

Results
-------

Worst slack from the restricted sign-off run (placement, routing, electrical, clocks,
constraints and slack) on the final layout. A shift hold miss counts the failing ends.

.. list-table::
   :header-rows: 1

   * - item
     - last run
     - this run
   * - setup func SS / TT / FF
     - 19.5 / 85.9 / 117.8 ps
     - 23.5 / 86.7 / 119.9 ps
   * - hold func SS / TT / FF
     - -7.4 / -11.6 / -14.2 ps
     - 18.5 / 11.5 / 1.3 ps
   * - write port setup SS / TT / FF
     - 10.8 / 17.4 / 21.2 ps
     - 8.7 / 16.0 / 20.1 ps
   * - write port hold SS / TT / FF
     - 10.0 / 13.7 / 15.8 ps
     - 10.4 / 14.1 / 16.1 ps
   * - hold shift SS
     - -61.9 ps, 147 ends
     - -24.2 ps, 2 ends
   * - hold shift TT
     - -44.5 ps, 162 ends
     - -27.6 ps, 22 ends
   * - hold shift FF
     - -37.2 ps, 183 ends
     - -33.2 ps, 74 ends

The flow's own figures of the final layout, from the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - last run
     - this run
     - limit
   * - write group 0 late / early skew, SS
     - 20.5 / 20.4 ps
     - 19.5 / 22.4 ps
     - 30 ps
   * - write group 1 late / early skew, SS
     - 20.2 / 23.2 ps
     - 20.3 / 24.8 ps
     - 30 ps
   * - read group 0 offsets about the mean, SS
     - -2.0 to +1.7 ps
     - -12.0 to +27.8 ps
     - 40 ps
   * - read group 1 offsets about the mean, SS
     - -2.1 to +3.1 ps
     - -8.1 to +22.1 ps
     - 40 ps
   * - read group 0 / 1 offsets about the mean, FF
     - -1.5 to +1.6 / -1.4 to +2.2 ps
     - -5.1 to +11.3 / -3.4 to +6.7 ps
     - 40 ps
   * - hold buffers after the tree / after global routing
     - 1,108 / 518
     - 3,551 / 561
     -
   * - cell area
     - 7,997 um2
     - 8,167 um2
     -

The detailed router ended with no violation, and the CI flow check passes at the final
stage. The equivalence job proves the routed netlist against the new RTL. Its reference
no longer has the record writer's x reads, but an x remains in the defaults of other
modules' multiplexers (``u_sweep``, ``u_stream_fifo``), so the job still runs with
``golden_x: dont_care``.

Open
----

Shift hold still fails on 74 ends at FF. All are synchronizer first stages whose data come
from another tree, such as ``u_read_fifo0.u_fifo.wr_gray[0]`` into
``u_wr_gray_sync.meta[0]``. With their own drivers the strobe and TSV trees now reach
their flops ahead of the core tree in shift (93 against 154 ps at FF), and the flow's
shift repair, on estimated wires, left these ends with less than sign-off finds. Delaying
the scan clock into the strobe and TSV muxes by the difference in tree insertion should
cure them, and would also take back most of the padding on the read lanes, which now
spreads their offsets over 40 ps.

The shift hold repair padded the read lanes unequally. Their offsets stay within 40 ps of
the group mean, but read group 0 uses 28 ps of it at SS.

Everything else in the restricted run passed: placement, routing, electrical, clocks,
constrained, exceptions and sdc. Not checked here: the top with the new views.
