Write windows at the top
========================

The top's constraints time each ``phy<p>_wdata<g>`` pin against ``clk_wfwd<p>_<g>`` on the same TSV
edge, within 30 ps, through the partition's Liberty arcs. Every group fails at the top, in every
partition alike, although the partition meets its own windows. We took the worst lanes apart at SS,
first on the abstract of the partition's stock tree and then on its routed views.

Stock-tree abstract
-------------------

Setup of ``phy0_wdata0[5]`` at the top and inside the partition (its ``4_cts`` database, placement
parasitics, the views' constraints)::

    top                                          partition
     24.2  phy0_tsv_clk (in)                      142.2  clkbuf_2_0__f_net999/Y (last shared buffer)
    261.7  phy_tsv_clk -> phy_wdata0[5]           175.7  u_launch0.phy_wdata[5]$_DFF_P_/CLK
    286.2  data arrival                           258.2  phy_wdata0[5] (out)
    189.5  clock network delay                    166.8  clock network delay
      0.0  clock reconvergence pessimism           25.0  clock reconvergence pessimism
    -66.8  slack                                  -37.4  slack

Two things made the miss. The stock tree put the data about 70 ps behind its forwarded clock before any
derate (249 ps against 177 ps), which only the partition's designed tree could mend. And the abstract
loses the shared clock path. Both arcs run from ``phy_tsv_clk`` through the root inverter, the clock mux
and the spine's first two levels, about 135 ps, before they part. Inside the partition that part earns
25 ps of reconvergence credit. At the top the two arcs are separate cells, so each takes its 5% over its
whole length and the credit is gone.

Routed views
------------

With the partition's designed tree the arcs match (about 240 ps each), and the partition meets its
windows with 22.8 ps of write skew at SS. At the top every group still fails, now by the derate alone::

    setup, phy0_wdata0[13]                       hold, phy0_wdata1[63]
    272.3  phy_tsv_clk -> phy_wdata0[13], late   222.5  phy_tsv_clk -> phy_wdata1[63], early
    230.2  clock network delay, early            270.7  clock network delay, late
    -14.9  slack (+30 window, -1 uncertainty)    -17.8  slack (-30 window, +1 uncertainty)

.. list-table:: Worst slack of a write group at SS (ps)
   :header-rows: 1

   * - views
     - setup
     - hold
   * - stock-tree abstract
     - -74.2
     - +39.2
   * - routed
     - -14.9
     - -17.8

Can the window hold on the views with 5% on the macro's arcs? With data arc D and clock arc C, setup
needs 1.05 D - 0.95 C <= 29 ps and hold needs 0.95 D - 1.05 C >= -29 ps, so D - C must lie within
±(29 - 0.05 (D + C)). With both arcs near 240 ps that is ±5 ps, on every lane and both edges. Before
derate the routed lanes lie between -23.6 ps (``phy0_wdata1[63]``) and +18.7 ps (``phy0_wdata0[13]``)
of their clock, which the partition's own timing passes because only the unshared part of the two
paths is derated there. So the window cannot hold at the top on the views unless the partition holds
its skew to a sixth of its budget, which no tree of 64 lanes does at both corners.

We did not weaken the constraints. The case for the sign-off configuration is
``[timing] depth_derates`` with this reason:

    The partition's Liberty arcs from phy_tsv_clk to phy_wdata<g> and to phy_wclk<g> both contain about
    135 ps of the partition's own TSV clock tree (root inverter, clock mux and the first spine levels),
    which a Liberty view cannot show as shared. A 5% derate over each whole arc counts that path twice,
    about 25 ps at SS, which is most of the 30 ps window. The partitions therefore carry instance
    derates of 2.5% at the top, which equals 5% over the unshared part of the write arcs, and each window
    is signed off with full derates and reconvergence credit inside the partition.

Such a derate applies to every arc of the partition instance, the core-domain arcs too, where it would
credit about 10 ps that the top's own tree does not share. It should only be used with that stated, or
the top's write-group check should rest on the partition's own sign-off.

On the stock-tree abstract the read strobes of group 0 also missed hold at the top, by 4.6 ps. That
view's hold constraint at ``phy_rdata0`` was 225.7 ps behind ``phy_rstrobe0``, over the 220 ps that the
strobe insertion may reach. On the routed views the read groups hold with +89 ps.

Not checked: the fast corner at the top, and the typical view.
