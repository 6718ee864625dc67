One core tree at the top, and global route without crosstalk buffering
=====================================================================

In run ``top_cts_1`` the partitions' ``clk_core`` pins hung on the port's tree and the top's registers
behind the root clock mux, and the two shared only two levels. We now feed each partition's ``clk_core``
from the root mux output, so one tree carries the top's registers and the partitions' pins. The builder
takes each pin as a sink with the insertion of its view (about 212 ps at SS), so the partition's own
registers come out level with the top's. The SRAMs' clock pins still leave the net before the tree and
join the nearest register leaf after it. Runs are at SS and FF one corner at a time, with 5% derates,
propagated clocks and placement or global-route parasitics.

RTL change
----------

The eight ``tcal_part`` instances in the top now take ``.clk_core (clk)``, the output of ``u_clk_mux``,
in place of the port. The reason is the path of ``top_cts_1``::

    405.8  u_part_6/clk_core (tcal_part)           port tree, 2 levels shared
   1175.7  capture clock, 12 levels behind the root mux
     11.3  clock reconvergence pessimism
    -66.0  slack

In the functional mode the mux passes ``clk_core``, so nothing changes there. In shift mode each
partition clocks its flops from its own ``scan_clk`` pin through its own mux, so the scan clock on its
``clk_core`` pin is not used.

Flow changes
------------

* The top's tree is bounded at 60 ps of skew (``-max_skew``), half the core clock's limit.
* A hook before global route turns the router's crosstalk buffering off. The repair after global route
  then buffered 2 nets for slew, against 28,799 nets (21,443 of them for crosstalk) in ``top_grt_1``.
* The write lanes and forwarded clocks (``phy*_wdata*``, ``phy*_wvalid*``, ``phy*_wclk*``) are marked
  don't-touch from the floorplan on. They run straight from the partitions' south pins to their ports.
* The report of each stage now runs at SS and FF, gives the write groups' slack, and the insertion and
  skew of ``clk_core`` through the views' own insertion, with and without derates.

Results
-------

.. list-table:: ``clk_core``, worst slack (ps)
   :header-rows: 1

   * - stage
     - SS setup
     - SS TNS
     - SS failing
     - SS hold
     - FF setup
     - FF hold
   * - placed (ideal clocks)
     - -17.2
     - -1,222
     - 128
     - +34.0
     -
     -
   * - tree
     - -125.7
     - -212,091
     - 3,023
     - +8.8
     - +72.5
     - -9.6
   * - global route
     - -90.1
     - -152,175
     - 3,784
     - -3.1
     - +68.2
     - -34.9

.. list-table:: Tree of ``clk_core`` as built, without derates (ps)
   :header-rows: 1

   * - stage
     - corner
     - earliest
     - latest
     - skew
   * - tree
     - SS
     - 564 (``u_part_0`` registers)
     - 690 (eye SRAM clock pin)
     - 125
   * - tree
     - FF
     - 354
     - 457
     - 103
   * - global route
     - SS
     - 551
     - 747 (east hub register)
     - 196
   * - global route
     - FF
     - 348
     - 495
     - 147

The builder reports 29.3 ps of skew in its own tree, 15 levels and 17,815 um of wire. With the
partitions on it the tree's depth is set by the far ends of the die: registers 560 um from the root mux
come at about 600 ps at SS. Wider clock layers (M6 and M7), larger buffers, a non-default rule on every
level and a longer buffer distance each moved the latest sink by about 60 ps at most, so the insertion stays
near 600 to 700 ps at SS, over the limit of 650 ps, and the skew over 120 ps once global routes are
estimated.

Hold repair inserted 13,455 buffers after the tree and 10,541 more after global route.

Why the controller and packet inputs fail
-----------------------------------------

About 3,200 ends start at a ``ctl*`` or ``pkt*`` input. Their budgets (330 ps in, 0 ps minimum) count
from a register near the mean arrival, and a port path gets no reconvergence credit against it. The
reference and the capture clock each take their 5% over the whole tree, which is 60 ps at SS and 40 ps
at FF for a tree of 600 and 400 ps, on top of the real skew between the two registers. The tree before
repair, at SS::

    setup, ctl6_wr_data[127]                  hold, pkt_in_data[55]
    683.6  reference clock, late              569.6  reference clock, early
    330.0  input delay                          0.0  input delay
    245.4  port to out_data[127]/D (two HB1)   55.0  port to packet[55]/D
    561.7  capture clock, early               685.3  capture clock, late
    -74.5  slack                              -77.6  slack

Before any repair the worst port path missed setup by 74.5 ps at SS and hold by 77.6 ps at SS and
43.9 ps at FF. Hold repair at two corners takes the setup slack of these ends. The worst ends after
global route are the broadcast into ``u_part_7`` (-90.1 ps) and the stage 6 write data (-84 ps), and
2,947 port ends were under the 10 ps hold margin before repair.

The inputs can only meet both checks where the registers on port paths stand within about 30 ps of the
mean arrival and the tree is much shallower. Sign-off's clock check asks for that spread anyway (5% or
30 ps on ASAP7). We see two ways there:

* A trunk of our own from the root mux to a tap above each partition, with the stage registers, the
  decoder and the hubs on short leaves of it, as for the partition's spines.
* Registers at the ports that take their clock from a short branch of their own, counted as an offset
  (``[[timing.offset]]``), with the budgets still against the mean.

Global route
------------

With the crosstalk buffering off, global route ends with 13 gcell edges over the adjusted capacity, all
with free tracks, against 1,277 after the repair in ``top_grt_1``. The tightest spot is no longer the
keep-out's west edge but (928.0, 76.4), just above the north edge of partition 5, at 106% of what the
detailed router can fill. We added no channel or blockage, because the overflow is one track on
each edge and no edge is short of tracks.

Write windows on the routed views
---------------------------------

The lanes run straight from the partition pins to the ports, so these figures are the views' alone.

.. list-table:: Worst write-group slack at the top (ps)
   :header-rows: 1

   * - corner
     - setup
     - lane
     - hold
     - lane
   * - SS
     - -26.7
     - ``phy*_wdata0[4]``
     - -31.8
     - ``phy*_wdata1[63]``
   * - FF
     - -2.2
     - ``phy*_wdata0[4]``
     - -10.0
     - ``phy*_wdata1[63]``

::

    SS setup, phy0_wdata0[4]                  SS hold, phy0_wdata1[63]
    277.5  phy_tsv_clk -> phy_wdata0[4], late  213.8  phy_tsv_clk -> phy_wdata1[63], early
    223.9  clock network delay, early          276.2  clock network delay, late
    -26.7  slack                               -31.8  slack

    FF setup, phy0_wdata0[4]                  FF hold, phy0_wdata1[63]
    171.4  late                                133.3  early
    141.3  early                               173.2  late
     -2.2  slack                               -10.0  slack

Every partition gives the same figures. Without derates the two SS lanes lie +28.6 ps and -38.1 ps from
their forwarded clock, wider than the -23.6 to +18.7 ps of the earlier record on the same views, where
port buffers stood between the partition pins and the 3 fF port loads. Either way the 5% over each
whole arc (about 25 ps at SS) takes most of the 30 ps window. We left the constraints as they are.

Shift mode
----------

After global route ``clk_scan`` meets setup (+2,102 ps) but misses hold by 629.7 ps on the read inputs
of the partitions::

    585.0  reference clock (top registers, through the root mux and the tree)
    586.1  phy7_redge1[19] at u_part_7/phy_redge1[19]
   1115.6  u_part_7/scan_clk, with the view's insertion
     92.2  library hold time
   -629.7  slack

The partitions' ``scan_clk`` pins still hang on the port net. That net has no tree in either mode,
because ``clk_core`` alone is built and ``scan_clk`` is held at 0 in the functional mode, so the repairs
buffered it as a long data wire. This is not from the change above. Feeding the partitions'
``scan_clk`` from the root mux output as well would put them on the same tree in shift mode, and the
views' ``scan_clk`` checks would then need case analysis on those pins in the functional mode. The
``scan_en`` tree has 792 cells, at most 26 in series, and a slew of 131 ps at worst.

Not done
--------

* Timing is not met, so we did not route in detail, and there is no final DEF or GDS.
* The typical corner and extracted parasitics were not run.
