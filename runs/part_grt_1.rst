Partition through clock tree and global routing, stock tree
===========================================================

We took the placed partition of one slice through the stock clock tree, our repair after
the tree, and global routing, to see what placement leaves for later. The tree has no
settings of ours yet: no skew bound and no dedicated leaf for the forwarded clocks.

Clock gating check at the root muxes
------------------------------------

The first tree run inserted 1,243 hold buffers and still missed hold::

    [INFO RSZ-0046] Found 738 endpoints with hold violations.
        final |      57 |    1243 |   0 |    +1.4% | -178.441 | -178.441 | _41908_/C1
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The pin is the scan_clk input of the OA222 that synthesis made of the TSV clock mux. To pass
the sign-off's check that every input has a delay, scan_clk had been given an input delay
in functional mode, which made it data at the mux and gave each root mux an inferred clock
gating check against its functional clock. scan_clk is now held at 0 by case analysis in
functional mode, and the functional clock ports are held at 0 in shift mode, as the tester
does. The same run then needed 976 hold buffers and met hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup SS
     - worst hold FF
     - write groups setup SS
     - write groups setup FF
   * - placed, ideal clocks
     - 44.7 ps
     -
     - -58.2 ps
     -
   * - clock tree
     - 1.2 ps
     - 9.3 ps
     - -49.0 ps
     - -15.9 ps
   * - global route
     - 11.5 ps
     - 9.4 ps
     - -53.2 ps
     - -18.8 ps

Global routing ends with 14 overflowing gcell edges, 35% of the M2 to M5 resources in use,
and 338 mm of wire. M4 is the fullest layer at 53%.

The tree spreads clk_core over 12 to 202 ps (skew 190 ps) and the strobe trees over up to
181 ps, since the builder trades skew for slack when no bound is set. The worst core path
after global routing starts at rec_ready with the 400 ps budget of the top and passes seven
gates into u_records.rec_valid, whose clock arrives 42 ps before the mean.

The write groups fail by the delay of the launch flop, its inverter and the port buffer,
because phy_wclk0 and phy_wclk1 leave from the root of the TSV tree while their data leave
from its leaves. Each group needs its own leaf, with the forwarded clock matched to the
launch path, as the plan has it. Detailed routing was not run.
