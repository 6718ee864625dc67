Partition through routing, group spines
=======================================

We took the partition from placement through its own clock tree, global and detailed
routing, fill, GDS and the views for the top. The stock tree of the last run left the write
groups 53 ps short at SS, because the forwarded clocks left from the root of the TSV tree
while their data left from its leaves. The synthesized netlist showed why. The forward
module was a plain assignment, so the root clock mux drove the ``phy_wclk0`` port net
directly and ``phy_wclk1`` through a BUFx2. The clock reached the port 180 ps ahead of the
data, which paid the tree, clock to output, an inverter and the port buffer::

    197.6  197.6   clock network delay (propagated)
     61.2  258.8 ^ u_launch0.phy_wdata[43]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      9.5  268.3 v _71063_/Y (INVx2_ASAP7_75t_SL)
     19.7  288.0 v output1042/Y (BUFx6f_ASAP7_75t_SL)
    ...
    184.1  184.1   clock network delay (propagated)
                             -53.2   slack (VIOLATED)

Forward cell and spines
-----------------------

The forward module now holds a kit buffer, so that a real cell stands on each forwarded
clock. The buffer removals at the floorplan and before global placement took it out on the
first try, so the floorplan marks it as fixed before either runs. Before the tree, a script
finds the cells from the ports and builds four spines:

* Each write group's 65 launch flops and its forwarded clock hang on one driver at the
  middle of the column, under which four segment drivers serve runs of about 17 pins.
* The forward cell takes the lanes' port buffer (BUFx4f), every lane inverter becomes an
  INVx2, and four BUFx2 ahead of the forward cell stand for clock to output and inverter.
  Clock and data therefore part only on the group's own spine.
* Each read group's 136 capture flops hang on a spine of the same shape.

A single driver for the whole column gave 61 ps of slew at the write flops and 100 ps at the
capture flops, since 37 um of M4 on each side is slow, and the sign-off limits clock pin
slew to 60 ps. The segments brought it to about 35 ps.

The tree is built on the four nets behind the root clock muxes, with a 40 ps skew bound and
SLVT buffers, and balances the spines as branches. The first tree put the strobe at the
capture flops 267 ps after its port, past the 220 ps that read hold allows, and 112 ps of
that was the strobe's root mux (OA222x2, RVT), which the placer had left among its sinks at
the end of an 18 fF wire. The script now moves each root mux next to its port in SLVT.

Port buffers
------------

A first sign-off of this layout failed its electrical check on five inputs with no buffer
before their logic: the four clock ports, which fed their root muxes directly, and
``ctl_wr_valid``, whose buffer placement repair had taken out. The script before the tree
now puts a buffer on every switching input that lacks one and keeps it there. It found ten,
the five above, ``scan_clk`` and the four ``scan_in`` ports.

Results
-------

Timing of the final layout from its extracted SPEF, with the derates and the uncertainty of
the SDC. Insertion is from the port to the register clock pins without derates. A write
lane's skew is 30 ps less its setup (late) or hold (early) slack. A read lane's offset is
its data delay from the pin to the capture flop less the strobe's insertion there.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - clk_core setup / hold slack
     - 16.8 / 34.8 ps
     - 114.5 / 9.6 ps
     - 0
   * - clk_core insertion, skew
     - 215.0, 8.8 ps
     - 142.8, 8.2 ps
     - 650 (250 planned), 120 ps
   * - clk_tsv insertion, skew
     - 176.9, 5.5 ps
     - 112.9, 4.6 ps
     - 380, 60 ps
   * - clk_rstb0 / clk_rstb1 insertion
     - 164.0 / 154.5 ps
     - 103.5 / 98.1 ps
     - 380 ps
   * - clk_rstb0 / clk_rstb1 skew
     - 6.7 / 4.1 ps
     - 6.1 / 5.0 ps
     - 60 ps
   * - strobe at the capture flops, late derate
     - 168.9 / 161.0 ps
     - 105.1 / 100.4 ps
     - about 220 ps at SS
   * - write group 0 late / early skew
     - 20.5 / 20.4 ps
     - 9.6 / 14.9 ps
     - 30 ps
   * - write group 1 late / early skew
     - 20.2 / 23.2 ps
     - 10.1 / 16.1 ps
     - 30 ps
   * - read group 0 offsets about the mean
     - -2.0 to +1.7 ps
     - -1.5 to +1.6 ps
     - 40 ps
   * - read group 1 offsets about the mean
     - -2.1 to +3.1 ps
     - -1.4 to +2.2 ps
     - 40 ps

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup SS
     - write groups setup SS
     - write groups setup FF
     - worst hold FF
   * - global route, stock tree (last run)
     - 11.5 ps
     - -53.2 ps
     - -18.8 ps
     - 9.4 ps
   * - clock tree
     - 1.1 ps
     - 9.4 ps
     - 20.2 ps
     - 10.1 ps
   * - global route
     - 9.0 ps
     - 7.3 ps
     - 18.5 ps
     - 11.7 ps
   * - final, extracted
     - 16.8 ps
     - 9.5 ps
     - 19.9 ps
     - 9.6 ps

Global routing ends with three gcell edges over their adjusted capacity, with tracks free,
and 35% of the M2 to M5 resources in use. The detailed router reached no violation in its
fifth pass, with 240 mm of wire and no antenna violation. The final layout holds about
47,800 cells besides fill, decaps and taps, 7,997 um2 of cell area at 73% utilization. The
repairs after the tree and after global routing inserted 1,108 and 518 hold buffers.

The Liberty views carry the arcs from ``phy_tsv_clk`` to ``phy_wclk<g>`` (combinational)
and to every ``phy_wdata<g>`` pin (rising edge).

Sign-off
--------

We ran the sign-off's placement, routing, electrical, clock, constraint and slack checks on
the final DEF. Everything passed but slack, which fails on hold::

    fail hold/func/FF: -0.014237 ns (at least 0), scan_in[0] to u_wr_stage.skid_data[68]$_DFFE_PP_/SI; 1 of 23250 endpoints miss
    fail hold/shift/SS: -0.061901 ns (at least 0), phy_rvalid0 to u_capture0.cap_valid$_DFF_P_/D; 147 of 23348 endpoints miss
    fail hold/shift/FF: -0.037245 ns (at least 0), phy_rvalid0 to u_capture0.cap_valid$_DFF_P_/D; 183 of 23348 endpoints miss

In shift mode the port delays were given against the scan clock at the port, so every
input reached its first flop before that flop's clock. They now count from the mean clock
arrival, as the sign-off's shift budgets do, which took the worst shift hold from -237 ps
to -62 ps and the failing ends from 1,055 to 147 at SS. What is left are inputs whose first
flop lies on a tree that the scan clock reaches later than the mean, above all the strobe
trees at the south edge, and the flow repairs hold in the functional mode alone. The one
functional miss is a scan input whose capture flop sits 37 ps after the reference register
that the sign-off picks, 7 to 14 ps beyond what the flow's own estimate repaired.

Not checked: the shift mode in the flow, which repairs and reports the functional mode
alone. The forward chain was chosen at SS, where the data sit within 1.5 ps of the middle
of the window. At FF they lead it by about 3 ps.
