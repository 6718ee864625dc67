Top: first routed layouts, three RTL fixes and the ECO stage
=============================================================

The top was taken from global route through detailed routing and GDS for the first time. Each
row below is a whole rebuild (synthesis to GDS of the top, about 5 to 8 minutes on 6 to 8
cores), with the partition's routed views.

Causes and fixes
----------------

* After global route, repair stopped on a recovery path of the regional reset stages
  (``gen_part_rst[0].u_rst_part.stage[1]``, -90.9 ps): the release of the central reset
  synchronizer crossed the whole strip in one cycle. The regional stages now clear on the port
  reset and shift the release in as data (RTL commit ``99a9c39``).
* ``ctl<p>_rd_ready`` drove the 128 enables of the read skid buffer (-31.9 to -33.6 ps). The read
  stage became two entries with a muxed output; an independent review then showed that its ready
  still passed the next-state decode (-56.1 ps at ``gen_stage[5].u_rd_stage.empty``), and that the
  PHY reset cleared it against the interface specification. Both were fixed in ``ff2a99b``.
* The router left 24 shorts (8 each on M3, M4, M5), where each ``phy<p>_rst_n`` left its
  partition's south pin to reach the top's own synchronizer through the partition's obstruction.
  The partition now exports its synchronizer output, ``core_phy_rst_n``.
* Repair after placement, the tree and global route chased the write lanes, which the partition's
  views can never close (below), and added some 10,000 hold cells to them. The flow's copy of the
  constraints now false-paths those ports for repair alone.
* Hold after routing missed at FF (-30.5 ps). A scripted ECO stage on the routed database repairs
  hold at both corners on extracted wires and routes the touched nets again in 30 seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - clk_core setup, SS
     - hold, SS / FF
     - router violations
   * - top_route_1
     - ``99a9c39`` without the PHY-reset port
     - -54.1 ps
     - +11.3 / -1.8 ps
     - 24 shorts
   * - top_route_2
     - ``ff2a99b``
     - -16.1 ps (95 endpoints)
     - -17.9 / -28.8 ps
     - 0
   * - top_eco_1
     - ``ff2a99b``, ECO stage
     - -23.6 ps (251 endpoints)
     - +11.7 / -14.3 ps
     - 0

The ECO traded 7.5 ps of setup for 14.5 ps of hold at FF. What is left at SS is the read data of
partitions 4 to 7 (``ctl<p>_rd_data``, a mux from the read stage's entries to the north pins,
around the keep-out for 5 and 6) and the write stage of partition 6; at FF, the controller's write
data into write stage 6 (``ctl6_wr_data`` to ``skid_data``).

Not closed
----------

* Through the partition's Liberty views every write group misses by -26.7 to -29.0 ps (setup) and
  -26.8 to -27.4 ps (hold). A view cannot credit the clock path that a lane and its forwarded clock
  share inside the partition, so 5% derates on both whole arcs count against the 30 ps window.
  Flat, on both levels' extracted wires, every lane is within 7.1 ps of its forwarded clock at SS
  (``make lane-skew``).
* In shift mode the partitions' scan clock pins hang on the scan clock port's own net, about
  1,080 ps late against the top's registers, whose mean arrival the scan inputs count from; hold
  is 610.5 ps short at SS and 291.5 ps at FF. The scan clock to the partitions needs a tree of its
  own, matched to the core clock's trunk.
* The top's die is 1285.6 x 205.5 um; the final layout has 535,494 components with fill, and the
  stock report counts 125,186 um2 of cells (47% of the core, the partitions included).
