Top closure: the partition's views from the sign-off's extraction
=================================================================

Release run ``release_4`` (commit ``1f56c5a``) timed the top through partition views whose wires
came from the router's own extraction, and flat timing and lane skew read the partition's SPEF from
it too. This pass makes every one of them read the partition extracted as the sign-off extracts it,
and then closes the top again on the new views. The RTL, the partition's layout, the constraints and
the floorplan are as they were.

Each trial layout below is a build of the working tree, from synthesis (layout 31, since the top's
synthesis reads the partition's slow view) or from the stage named. It is judged by the sign-off
command's ``slack`` check alone (``signoff run --only slack``) and by the project's flat timing and
clock-tree reports. None of them is a release; the next whole run is.

The partition's extraction
--------------------------

On the partition of ``release_4``, ``flow/common/extract.tcl`` (the open timer, the kit's rules and
the cut resistances) wrote a SPEF equal to the sign-off's own (its ``parasitics/SS.spef``) line for
line, save the date. The router's extraction, which the final reports, the views, flat timing and
lane skew had read, held different wires: with it the path from ``clk_core`` to the output
``ctl_wr_ready`` came 6.7 ps later at SS (361.8 against 355.1 ps) and its early path 5.6 ps later
(302.0 against 296.4 ps), so the top read hold from the partition's outputs a few ps better than the
sign-off's wires give.

The partition's final stage now extracts its DEF with ``extract.tcl`` (``6_final_extracted.spef``),
and its final reports, its views (one session a corner, as before) and the hand-off's SPEF read that
file. The partition's own figures moved little (flow report, SS setup and FF hold, ps):

.. list-table::
   :header-rows: 1

   * - clock
     - router's extraction
     - sign-off's extraction
   * - clk_core
     - 11.7 / 20.5
     - 13.5 / 19.8
   * - clk_tsv
     - 86.5 / 21.6
     - 94.0 / 21.4
   * - clk_wfwd0, clk_wfwd1
     - 15.8, 16.6 / 16.7, 15.1
     - 15.2, 16.2 / 16.9, 15.3

The views and the derates. The partition's constraints carry the 5% derates, and the views are
written from them, so the views were read for a derate counted twice at the top. Written again from
``release_4``'s partition with the derates set to 1.0, the slow view came out the same file, arc for
arc: the timing model holds nominal delays, and its late and early arcs differ by the libraries'
pin-capacitance ranges and the rise and fall of each path (for ``phy_wdata0[5]`` at SS, the clock
reached the launch flop at 129.8 ps late and 121.3 ps early with no derate). The write windows'
loss at the top is the top's own 5% on each whole arc, as ``runs/top_write_windows.rst`` found.

Trial layout 31: the top on the new views
-----------------------------------------

The top's synthesis reads the partition's slow view, so the top was built again from synthesis.
The top's final report missed ``clk_core`` setup at SS by 21.4 ps on six endpoints (``release_4``:
+2.2 ps); hold at FF +4.5 ps, shift hold at FF +1.2 ps.

* Four of the six were in the sweep sequencer: ``u_seq.code[0]`` into ``code[6]`` (-21.4 ps) and
  into ``state[3]``, ``state[0]`` and ``state[2]``. The sequencer's code and state registers lie
  within 5 um of each other at the die's middle (x = 639 to 643 um), where the nearest tap changes:
  ``code[0]`` hung on ``clk_tap_3``, ``code[6]`` on ``clk_tap_4``, the state registers on
  ``clk_north_3``. Two taps share only the trunk's root and middle node, about 140 ps; the derates on
  the rest, about 450 ps on each side, cost the path some 45 ps, and the reconvergence credit gave
  back 18.6 ps. In ``release_4`` the same registers were split too (``c_step`` on tap 3, ``code`` on
  tap 4), and their paths passed by 24.7 ps with a shorter logic cone.
* ``gen_stage[6].u_wr_stage.out_data[4]`` into partition 6 (-5.9 ps) and ``u_cfg_bus.hub_wdata[53]``
  into partition 7 (-0.7 ps): the same registers and wires as in ``release_4``, where repair had
  sized the launch registers up (``SDFHx2``, ``SDFHx4``) and here left ``SDFHx1``.

Trial layouts 32 and 33: clusters on one tap
--------------------------------------------

Fix (``pre_cts.tcl``): registers of the top tied by register-to-register paths within
``TOP_CLUSTER_SLACK`` (120) ps of setup at placement, with ideal clocks, form clusters while they lie
within ``TOP_CLUSTER_SPAN`` (40) um of each other, and each cluster hangs on the tap nearest its
middle. Layout 32 stopped after the tree: the register test matched no scan flop, and no cluster
formed. Layout 33 formed 9 clusters of 33 registers, among them the sequencer's eight code and three
state registers in a box 3 by 37 um.

The top's final report then met ``clk_core`` setup at SS by 2.4 ps, hold at FF by 4.6 ps and shift
hold at FF by 1.4 ps. The sign-off's ``slack`` check (run ``so_exp33``) failed only the write
groups' items under their 'tool:' rows (setup -5.3 ps and hold -11.3 ps at SS, hold -1.4 ps at TT),
and flat timing passed. The clock-tree report failed one figure: the timed-pair skew at SS,
121.1 ps against 120, from ``u_cfg_bus.hub_addr[20]`` (587.6 ps) into ``u_eye_6.pend_addr[8]``
(474.7 ps early).

That register sat on a leaf of its own. Behind the eye writer's tap the tree builder had made a
branch of two leaves with one register each, 37.9 and 40.7 ps ahead of the tap's mean at SS on
extracted wires; five leaves of ``clk_eye_7`` (20 to 24 ps) and one of ``clk_packet`` (18 ps) were
ahead too.

Trial layout 34: early leaves
-----------------------------

Fix (ECO): a leaf buffer whose registers come more than ``TOP_ECO_LEAF_ADD`` (15) ps ahead of their
tap's mean takes delay buffers at its input, one for each 25 ps, routed and extracted with the taps'
own; the SRAMs' clock buffers, which run late by design, are left. Ten buffers went in.

Flat, the clock-tree report passed: at SS insertion 601.0 ps, global skew 32.2 ps and timed pair
105.4 ps; at FF timed pair 105.4 ps (``release_4``: 118.3 and 105.2 ps). Flat timing passed
(clk_core setup +0.1 ps at SS). The sign-off's ``slack`` check (``so_exp34``) failed
``setup/func/SS`` by 0.7 ps on one controller input, ``ctl3_wr_data[24]`` into
``gen_stage[3].u_wr_stage.skid_data[24]``, which the top's final report put at +0.07 ps.

Trial layouts 35 and 36: the last setup end
-------------------------------------------

Layout 35 raised the ECO's last swaps' margin from 2 to 4 ps (``TOP_ECO_FINAL_SETUP_MARGIN``), and
the input stayed at +0.07 ps in the final report: each regular-threshold cell on its path (the port
buffer, a hold cell of the flow's repair and the input mux) also drives ``out_data[24]``, whose hold
in shift at FF is about 1.6 ps, so every swap was taken back by its hold guard.

Layout 36: the capture register of a path still short of the margin takes its low-threshold twin too,
for its shorter setup time, while the paths into it and out of it keep 2 ps of hold at FF in both
modes.

In the ECO 37 cells took their low-threshold twin at the end, and the input's capture register among
them. The same layout came out of the ECO with its swap procedures merged into one (final DEF with
the same checksum).

On layout 36 the sign-off's ``clocks`` check passed (10 of 10 items, run ``so_exp36c``), and its
``electrical`` check failed the slew at SS in both modes: 28 pins over 320 ps, worst 390.8 ps at a
buffer of the scan-enable tree. The flow's repair at global route had taken five of the tree's
branch buffers down from ``BUFx4f`` to ``BUFx2`` (one of them drives 45 fF over 270 um): both modes
hold ``scan_en`` constant, so no slew reaches the tree in the flow's timing, while the sign-off reads
the net switching. ``release_4``'s tree had kept ``BUFx3`` and larger.

Trial layout 37: the scan-enable tree's sizes
---------------------------------------------

Fix (ECO): with ``scan_en``'s case analysis lifted in shift, each buffer of the tree whose loads see
more than ``TOP_ECO_SCAN_SLEW`` (250) ps at SS takes the next size up, a round at a time, before the
ECO's first routing. Six buffers were sized up. The sign-off's ``electrical`` check then passed (13
of 13 items, run ``so_exp37``), and ``slack`` failed only the write groups' items under their 'tool:'
rows, as before.

Results
-------

.. list-table:: Trial layouts (ps; flow's final report unless named)
   :header-rows: 1

   * - figure
     - ``release_4``
     - 31
     - 33
     - 34
     - 36
     - 37
   * - clk_core setup at SS
     - +2.2
     - -21.4
     - +2.4
     - +0.1
     - +2.9
     - +2.4
   * - clk_core hold at FF
     - +4.2
     - +4.5
     - +4.6
     - +4.9
     - +5.4
     - +4.5
   * - shift hold at FF
     - +1.0
     - +1.2
     - +1.4
     - +1.7
     - +1.6
     - +1.3
   * - sign-off slack check, items open
     - tool rows
     - not run
     - tool rows
     - tool rows and setup/func/SS (-0.7)
     - tool rows
     - tool rows
   * - flat timing
     - pass
     - not run
     - pass
     - pass
     - pass
     - pass
   * - timed-pair skew at SS / FF, flat
     - 118.3 / 105.2
     - not run
     - 121.1 / 115.7
     - 105.4 / 105.4
     - 105.4 / 105.4
     - 105.4 / 105.5

On layout 37 the clock-tree report gives, at SS, insertion 601.1 ps, global skew 32.2 ps and
timed pair 105.4 ps; at FF insertion 416.2 ps, global skew 66.3 ps and timed pair 105.5 ps. Flat,
``clk_core`` meets setup at SS by 2.4 ps and hold at FF by 4.5 ps, and shift hold at FF by 1.3 ps.
Lane skew passed at both levels and both corners on the new partition SPEF (layout 36). The write groups through
the views read as before: setup -5.3 ps and hold -11.3 ps at SS, hold -1.4 ps at TT.

Not run on the trial layouts: the sign-off's checks other than ``slack``, ``electrical`` and
``clocks``, and the partition's sign-off, whose layout did not change. The release run that follows
runs them all.
