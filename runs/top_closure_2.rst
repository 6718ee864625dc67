Top closure, clock taps and ECO
===============================

Run ``signoff_top_2`` (commit ``2abe8c6``) left the top short of setup at SS on partition 6's ready
path, of hold at FF and TT on the controller ports, and of the 30 ps port-skew bound on the packet
decoder's input registers. This pass changed the top's taps, its final report and its ECO stage only:
the RTL, the partition and the floorplan are as they were. Each layout below was judged by the
sign-off command's ``slack`` check alone (``signoff run --only slack``, the other checks not run), and
port skew by the same count of the sign-off's own clock arrivals at the stream stages' and the
decoder's port registers, which gave 60.3, 43.8 and 35.7 ps on ``signoff_top_2``'s layout where the
sign-off's clocks check gave 58.4, 40.6 and 32.0 ps.

Port skew
---------

Cause. The decoder's 131 port registers hung on stream stage 3's input tap, which spread its
registers over 63 ps. Behind that tap the flow had put one ``BUFx2`` delay buffer beside the first
cell of the tree, where it drove the wire to the tree's first level::

    clk_in_3_delay33302/Y   slew 154.7 ps   delay 68.4 ps
    clkbuf_1_3_0_clk_in_3/Y                 delay 86.1 ps
    [INFO FLW-0964] clk_in_3: registers 583.7 ps against 524.9 ps at SS

The ECO could only add buffers, and in the timer a buffer added on the routed database drives the long
wire's extracted parasitics, so it read each step wrong. On a new tree the old ECO added 18 buffers
and ended 47.5 ps short of hold at SS in its own timer.

Fix. The decoder's port registers have a tap of their own (``clk_packet``); delay buffers are
``BUFx4f``; a tap more than 8 ps off its target has its last delay buffer resized among ``BUFx2`` to
``BUFx12f``, on global routes and again in the ECO on extracted wires, and the ECO adds none. Port
registers then lie within 25.5, 22.9 and 29.4 ps of their mean at SS, TT and FF (``slack_taps_1``).

A useful skew of 20 ps on the input taps of stages 4 and 6, tried for their ready paths
(``slack_skew_2``), moved the misses onto the controller ports of stage 4 (1,036 endpoints) and hold
at FF (-18.5 ps), and was dropped.

Reference register
------------------

Cause. The port budgets count from the register nearest the mean clock arrival, which the constraints
pick when they are read. The flow's final report and the ECO read them before the extracted wires, so
they picked another register than the sign-off: the final report read -41.8 ps (2,005 endpoints)
where the sign-off read -28.3 ps (146), and the ECO repaired the port paths against that reference.

Fix. Both read the wires first. The final report then read -19.1 ps on a layout where the sign-off
read -18.3 ps (``slack_skew_2``).

Ready paths
-----------

Cause. A write stage's output register takes the controller's data or the partition's ready through
one mux, and hold repair put its cells between the mux and the register, for the controller's data::

    u_part_6/ctl_wr_ready (tcal_part)    0.3685   0.7718
    _39161_/Y (AO32x1_ASAP7_75t_L)       0.0399   1.1014
    hold49735/Y (BUFx3_ASAP7_75t_L)      0.0224   1.1238
    hold67229/Y (BUFx2_ASAP7_75t_R)      0.0278   1.1516
    -0.0292   slack (VIOLATED)           (slack_ref_3)

Fix. For every register within 30 ps of missing setup in the ECO's timer, the ECO takes out such a
chain and puts the same cells on the mux inputs whose fan-in reaches an input port (496 cells). A hold
repair after the move put cells back at the register inputs (``slack_mux_5``), so none follows. With
the move limited to registers already failing in the ECO's timer (42 cells), partition 4's ready still
missed by 28.2 ps (``slack_mux_4``), since the sign-off reads those paths about 20 ps worse.

Figures
-------

.. list-table:: sign-off ``slack`` check alone, clk_core, worst slack in ps (endpoints)
   :header-rows: 1

   * - run
     - layout
     - setup SS
     - hold FF
     - hold TT
     - shift hold FF
   * - ``signoff_top_2``
     - ``2abe8c6``
     - -26.7 (404)
     - -15.7 (8)
     - -5.7 (2)
     - -25.2 (2,190)
   * - ``slack_taps_1``
     - ``efa113d``: decoder tap, resized delay buffers
     - -28.3 (146)
     - -6.3 (8)
     - met
     - -27.0 (2,182)
   * - ``slack_skew_2``
     - as ``slack_taps_1``, stages 4 and 6 input taps 20 ps late
     - -18.3 (1,036)
     - -18.5 (47)
     - -4.0 (12)
     - -27.7 (2,227)
   * - ``slack_ref_3``
     - ``2d6fc8c``: wires read before the constraints
     - -29.2 (71)
     - -5.8 (13)
     - met
     - -26.3 (2,191)
   * - ``slack_mux_4``
     - hold cells moved for failing registers, hold repair after
     - -28.2 (82)
     - -6.6 (28)
     - met
     - -27.1 (2,236)
   * - ``slack_mux_5``
     - moved within 30 ps, hold repair after
     - -23.0 (35)
     - -2.7 (23)
     - met
     - -26.9 (2,213)
   * - ``slack_mux_6``
     - ``824b964``: moved within 30 ps, no repair after
     - -9.6 (27)
     - -6.8 (21)
     - met
     - -27.0 (2,223)

Every run's write groups read -4.8 ps setup and -11.8 ps hold at SS through the partition's views,
the partition being unchanged. What is left at SS is the controller's write data into the write stages
(``ctl6_wr_data`` into write stage 6 the worst), at FF ``ctl3_rd_ready`` into read stage 3, and in
shift the PHY read inputs at FF; each stands in ``signoff/pending`` with its cause. The whole
sign-off of the same layout, at commit ``f72fe44``, is run ``release_1``.
