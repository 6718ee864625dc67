First clock tree and global route of the top
============================================

The placed top of run ``top_place_8`` (routed partition views, +16.2 ps at placement) went through the
stock tree builder and global route. The SRAMs' clock pins are taken off the net before the tree and
hung on the nearest leaf of the register tree after it (3.7 to 25.3 um away), so no SRAM sits on a
macro tree. Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um. The
partitions' clock pins are sinks with the insertion of their views (186 to 212 ps). Timing is at SS
with propagated clocks, after the flow's repairs.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS (ps)
     - TNS (ps)
     - failing ends
     - hold (ps)
     - note
   * - placed
     - +16.2
     - 0
     - 0
     - +36.0 (ideal)
     -
   * - tree
     - -66.0
     - -96,240
     - 2,664
     - -6.1
     - 9,098 hold buffers
   * - global route
     - -357.9
     - -311,162
     - 4,226
     - +4.3
     - 31,551 repair buffers, 7,520 hold buffers

Tree
----

The builder made two trees. One hangs on the ``clk_core`` port net and feeds the eight partitions'
clock pins and the root clock mux. The other hangs on the mux output and feeds every top register
and, after the hook, the SRAMs. The partitions' pins arrive at 369 to 411 ps, so their own registers
sit at about 580 to 620 ps, and the top's registers at 604 to 642 ps. The views' insertion was
allowed for, but the two trees share only the port buffer and one more level, so a path between a
partition and the top earns 11 ps of reconvergence credit against about 50 ps of derate on the
unshared branches::

    405.8  u_part_6/clk_core (tcal_part)
    836.6  u_part_6/ctl_wr_ready                 430.8 ps arc
   1209.7  gen_stage[6].u_wr_stage.out_data[120]/D
   1175.7  capture clock, 12 levels behind the root mux
     11.3  clock reconvergence pessimism
    -66.0  slack

Hold repair then met 5,464 failing ends, the worst on controller inputs into the stream stages.
Their minimum delay of 0 counts from the mean arrival at the registers, so every register later
than the mean needs padding.

Global route
------------

Global route closes with 20 gcell edges over capacity, the tightest at the keep-out's west edge
(843.6, 144.8). The repair that follows buffered 28,799 nets, 21,443 of them for crosstalk over the
partitions, which no limit asks for, and timing fell to -357.9 ps on the broadcast and configuration
paths into the partitions. We did not route in detail.

Next steps
----------

* Take the crosstalk buffering out of the repair after global route.
* Feed the partitions' ``clk_core`` from the root clock mux, as the top's registers are, and hang each
  partition's pin on a branch of the register tree whose arrival is the registers' less the view's
  insertion. In shift mode a partition takes its scan clock from its own ``scan_clk`` pin, so its
  ``clk_core`` pin may carry the muxed clock. This is an RTL change in the top's partition instances.
* Give the controller and packet inputs a hold budget that the tree can meet without 9,000 buffers.

Not checked: the fast corner, detailed routing, and the partitions' own clock trees against the
top's.
