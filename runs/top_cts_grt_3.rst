A trunk of our own for the core clock
=====================================

The stock tree of ``top_cts_2`` clocked the top's registers 564 to 690 ps after the port at SS, and
the port paths lost about 60 ps to derates on that depth with no reconvergence credit. We now build
the upper part of the core clock tree by script, before the builder runs, and let the builder make
only the local trees under it. The placed design of ``top_place_9`` is unchanged. Runs are at SS and
FF one corner at a time, with 5% derates, propagated clocks and placement or global-route parasitics.
There is no RTL change.

Tree
----

The root clock mux (``OA222x2``, now its low-threshold cell) stands at the north edge, at
x = 642.3 um. A ``BUFx24`` beside it drives a drop to the middle of a binary trunk that runs along the
strip at y = 85.6 um, midway between the partitions' north edge and the SRAMs' south edge. Each node
drives the centres of the two halves of its columns, so every column node is the same wire length
and number of stages from the root:

.. list-table:: Trunk levels
   :header-rows: 1

   * - level
     - nodes (x, um)
     - edge
     - stages
   * - root and middle
     - 642.3, 642.8
     - 116 um drop from the mux
     - 2
   * - 1
     - 321.4, 964.2
     - 321.4 um
     - 2
   * - 2
     - 160.7, 482.1, 803.5, 1124.9
     - 160.7 um
     - 1
   * - column
     - 80.4 to 1205.1, one a partition
     - 80.4 um
     - 1

The trunk has 18 ``BUFx24`` cells in six stages. Its nets carry a rule of three times the width and
twice the spacing on M6 and M7 and are routed on those layers. The script finds the sinks on the
mux's output net and derives every place from the partitions' and the SRAMs' boxes and the mux's pin.

A column node drives its partition's ``clk_core`` pin by wire alone (72 um) and two ``BUFx12f``
taps. The builder makes a local tree under each tap (``-clk_nets``): ``clk_port_<p>`` takes the
registers that capture ``ctl*`` and ``pkt*`` inputs (392 to 461 a column), ``clk_tap_<p>`` the rest
(320 to 848). After the tree, ``BUFx4`` cells go in behind each tap, one round at a time, until the
mean register arrival of its tree is 200 ps after the partition pin at SS (190 ps for the port
trees), which is about the view's own insertion of 174 to 215 ps. This took 1 to 3 cells a tap.
Each SRAM takes its clock from a ``BUFx6f`` of its own, hung two levels above the nearest leaf, so it
runs about one level ahead of the registers that write it. Hold repair after the tree may use the
``HB*xp67`` delay cells.

Results
-------

.. list-table:: ``clk_core`` (ps)
   :header-rows: 1

   * - stage
     - SS setup
     - SS TNS
     - SS failing
     - SS hold
     - FF setup
     - FF hold
   * - tree, ``top_cts_2``
     - -125.7
     - -212,091
     - 3,023
     - +8.8
     - +72.5
     - -9.6
   * - tree
     - -79.2
     - -18,174
     - 552
     - +8.5
     - +99.1
     - -5.8
   * - global route, ``top_grt_2``
     - -90.1
     - -152,175
     - 3,784
     - -3.1
     - +68.2
     - -34.9
   * - global route
     - -22.3
     - -2,388
     - 409
     - -3.2
     - +84.4
     - +5.3

.. list-table:: Insertion of ``clk_core``, rising edge, without derates (ps)
   :header-rows: 1

   * - stage
     - corner
     - earliest
     - latest
     - skew
     - before
   * - tree
     - SS
     - 575.7
     - 674.3 (``u_part_0`` registers)
     - 98.6
     - 564 to 690, 125
   * - tree
     - FF
     - 382.6
     - 468.5
     - 85.9
     - 354 to 457, 103
   * - global route
     - SS
     - 544.1 (an eye SRAM)
     - 641.7 (stage 5 read data)
     - 97.6
     - 551 to 747, 196
   * - global route
     - FF
     - 342.1
     - 418.8
     - 76.7
     - 348 to 495, 147

The earliest sinks are SRAMs, which run ahead by design. The falling edge reaches the latest register
at 672.9 ps at SS after global route.

.. list-table:: Columns after global route, SS, without derates (ps)
   :header-rows: 1

   * - column
     - partition pin
     - registers, mean
     - port registers, mean
   * - 0
     - 393.9
     - 600.3
     - 580.5
   * - 1
     - 394.5
     - 606.3
     - 594.1
   * - 2
     - 402.4
     - 620.8
     - 592.6
   * - 3
     - 401.0
     - 608.2
     - 594.3
   * - 4
     - 415.3
     - 610.0
     - 606.5
   * - 5
     - 417.0
     - 630.4
     - 639.3
   * - 6
     - 404.8
     - 608.7
     - 610.6
   * - 7
     - 402.9
     - 611.0
     - 582.7

.. list-table:: Registers on ``ctl*`` and ``pkt*`` paths (3,269), from the mean of the top's registers (ps)
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - tree
     - -16.0 to +33.0
     - -10.0 to +26.2
   * - global route
     - -30.9 to +33.8
     - -23.0 to +27.3

Hold repair inserted 4,889 cells after the tree (4,085 ends) and 10,343 after global route (3,402
ends), 15,232 in all against 23,996 in ``top_cts_2`` and ``top_grt_2``. Global route ends with no
gcell edge over the adjusted capacity, against 13. The write groups hardly move (-27.7 ps setup and
-31.8 ps hold at SS, -2.5 and -10.0 at FF).

The worst ends after global route at SS::

    -27.3  u_rst_core.rst_out_n -> gen_part_rst[6].u_rst_part.stage[0]   recovery, 28 repeaters
    -22.3  u_part_6 -> gen_stage[6].u_rd_stage.out_data[7]
    -20.6  u_bc_hub_w.w_data[3] -> u_part_0

What did not work
-----------------

* With the partition pins as sinks of the column trees, the builder put two levels before each pin
  (94 ps), and the sinks came at 643 to 793 ps at SS.
* A trunk in the north band needs a 190 um wire from each node to its pin, which the estimate priced
  at 85 to 163 ps.
* Port registers 20 ps ahead of the rest cost setup on the ``ctl*_rd_ready`` fan-out (-24.8 ps).
* Hold repair only after global route took 13,808 cells and left -58.5 ps of setup.
* Delay cells for the repair after global route (the stage sets its list of barred cells again
  after the hook, so it has to be edited there) took 13,374 cells.
* Routing the trunk's levels to equal length (``set_net_routing -match_length``) did not move the
  column nodes.

Why the hold cells remain
-------------------------

With the hold cells taken out, the routed design has these ends under the 10 ps margin:

.. list-table:: Ends under the hold margin after global route, without hold cells
   :header-rows: 1

   * - from, to
     - SS ends
     - SS worst (ps)
     - FF ends
     - FF worst (ps)
   * - ``ctl*`` input, register
     - 1,588
     - -66.9
     - 798
     - -30.2
   * - ``pkt*`` input, register
     - 64
     - -58.4
     - 64
     - -13.1
   * - register, register or SRAM
     - 62
     - -14.7
     - 749
     - -28.6
   * - register, ``ctl*`` or ``pkt*`` output
     - 0
     -
     - 627
     - -22.1

A port path still loses about 60 ps at SS to the derates on a 600 ps tree. The repair after global
route finds new ends because the clock moves between the two estimates. The east half of the trunk
comes 20 ps later once routed (nodes at 394 to 417 ps), and a local tree's lag changes by up to 22 ps
(``clk_port_5``, 200 to 222 ps). The repair after global route also used three cells an end.

Not done
--------

* Setup is not met at SS (-22.3 ps on 409 ends), and hold took 15,232 cells against a goal of
  3,000, so we did not route in detail. There is no final DEF or GDS.
* The taps are trimmed on the placement's estimate. Trimming them again on global-route parasitics,
  and evening out the routed trunk, is the next step.
* Shift mode, the typical corner and sign-off's own clocks check were not run on this tree.
