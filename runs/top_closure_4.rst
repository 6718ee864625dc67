Top closure: decoder tap, shift clock and the reference pins
=============================================================

Release run ``release_2`` (commit ``e0a8516``) left the top with four misses of its own: port skew
at FF on the packet decoder's output registers (44.2 ps against 33.3 ps), core setup at SS by
0.3 ps, shift hold at FF on the PHY read inputs by 24.5 ps, and the flow's and flat timing's
figures on the controller and packet outputs about 50 ps short of the sign-off's, for a cause not
then found. This pass changed the decoder's tap source, the shift clock at the root mux, the ECO
stage, and how the flat timing check and the top's final reports set budgets on reference pins.
The RTL, the partition, the constraints and the floorplan are as they were.

Each layout below was judged by the sign-off command's ``slack`` check alone (``signoff run --only
slack``), on a build of the working tree; the clocks check was run on layout 14 only. None of them
is a release; the next whole run is.

Decoder tap (layout 14)
-----------------------

Cause. Fed from the north trunk's middle node and lengthened by ten ``BUFx4f``, the decoder's tap
was made of cells where the other taps are part wire, so it sped up more at FF and its output
registers led the port registers' mean there (``u_decoder.pkt_out_data[11]`` at 293.7 ps against a
mean of 338.0 ps, release_2).

Fix. The tap takes its clock from the nearer of the north trunk's two first repeaters
(``clk_trunk_north_1_0_1`` or ``clk_trunk_north_1_4_1``), 161 um from the decoder: half its missing
delay is then wire and half cells. The clocks check on layout 14::

    port_skew/func/SS/clk_core 0.03015 ns (at most 0.03333)
    port_skew/func/TT/clk_core 0.023555 ns (at most 0.03333)
    port_skew/func/FF/clk_core 0.030355 ns (at most 0.03333)

Shift clock (layout 15)
-----------------------

Cause. In shift the top's registers take ``scan_clk`` through the root mux and the core trunks and
taps, the partitions' through their own scan trunk. The scan trunk is long wire (about 560 um to the
farthest pin, 60 to 65 ps a stage at FF against 80 to 87 at SS); the top's path ends in delay cells
and the tree builder's buffers, which speed up by about a third. Timed on the release_2 layout,
per partition, the worst shift hold of its PHY read inputs and of the paths out of it (ps)::

    partition                 0      1      2      3      4      5      6      7
    read inputs at SS      96.6   96.0   78.8   78.6   80.4   81.0   97.2   96.9
    read inputs at FF      -9.2   -9.8  -24.4  -24.5  -23.3  -22.8   -9.0   -9.3
    paths out at SS        66.9   55.7   74.1   83.3   81.5   57.3   38.0   66.7
    paths out at FF        49.3   46.9   56.7   51.2   62.7   48.6   44.7   53.0

The middle partitions' scan pins see the clock 14 ps after the outer ones' at FF, in the last trunk
stage. A trunk faster by shorter segments gains little: at FF the repeated wire costs about 0.33
ps/um whether the segments are 80 or 187 um long.

Fix. Three ``BUFx4f`` on the root mux's scan input make the top's registers later in shift alone
(``TOP_SHIFT_DELAY_COUNT``), by about 29 ps at FF and 46 ps at SS. Two would leave the middle
partitions' inputs short at FF; four would take the partitions' outputs to within about 4 ps at SS.
On layout 15::

    partition                 0      1      2      3      4      5      6      7
    read inputs at SS     142.8  142.8  127.7  128.0  129.3  129.5  143.9  143.5
    read inputs at FF      17.4   17.5    4.6    4.9    5.7    5.8   18.1   17.8
    paths out at SS        20.4   20.4   28.2   33.9   32.7   25.2   19.5   20.0
    paths out at FF        26.2   25.9   27.0   25.5   39.9   25.1   31.5   26.3

Shift hold at FF then failed elsewhere: the controller inputs into write stages 2 and 3
(``ctl3_wr_data[90]`` to ``gen_stage[3].u_wr_stage.out_data[90]``, -7.8 ps, 34 endpoints), and the
same paths by 3.4 ps in the functional mode.

The reference pins (layouts 16 to 20)
-------------------------------------

Cause. A port budget counts from the clock pin of the register nearest the mean arrival. The
router's timer reads that pin like a capture clock: an output is due by the pin's early arrival for
setup and by its late one for hold. The sign-off's timer reads it the other way. On one layout::

    pkt_out_data[11] setup at SS      router +24.0 ps     sign-off +75.0 ps
    phy6_wdata0[41] shift hold at SS  router -59.1 ps     sign-off +19.6 ps

This is the gap between the flow's own report and flat timing on one side and the sign-off on the
other that release_2 left without a cause. In the ECO it also held hold repair in shift at -58.8 ps
on outputs that it cannot change, and 3,351 hold buffers went in where release_2 had 2,429.

A second cause sat in the ECO alone: it read the constraints before resizing the taps, so the
reference register chosen then was no longer at the mean. It read the controller inputs' setup into
write stages 2 and 3 below 30 ps at SS where the final layout reads 42 ps, and their hold that much
better.

Fixes.

* Flat timing and the top's final reports, which time one corner a session on extracted wires, set
  each budget on a reference pin as a plain one, with the register's arrival added to an input's
  delay and taken from an output's, each side with its own arrival (as the sign-off's timer counts
  it). Flat timing on layout 17 read clk_core setup +0.7 ps at SS (release_2: -13.6 ps) and shift
  hold -5.8 ps at FF on the same endpoints as the sign-off (-5.7 ps); the final report on layout 19
  read clk_core setup +0.65 ps at SS.
* The ECO leaves outputs out of hold repair in shift (layout 16), raises its hold margin from 5 to 8
  ps, puts a ``BUFx2`` at each register input still under the margin at FF in either mode whose
  setup at SS keeps 30 ps (layout 17), does so again on the routed and extracted result (layout 18),
  and reads the constraints again once the taps are set (layout 20).

Results
-------

.. list-table:: Sign-off slack check (ps); port skew from the clocks check
   :header-rows: 1

   * - layout
     - change
     - setup SS
     - hold FF
     - shift hold FF
   * - release_2
     - before this pass
     - -0.3
     - met
     - -24.5
   * - 14
     - decoder tap from a first repeater
     - -1.3
     - -0.3
     - -20.6
   * - 15
     - three buffers on the root mux's scan input
     - met
     - -3.4
     - -7.8
   * - 16
     - ECO: outputs out of shift hold repair, hold margin 8 ps
     - met
     - -3.8
     - -8.2
   * - 17
     - ECO: delay buffers at register inputs left under the margin
     - met
     - -1.3
     - -5.7
   * - 18
     - ECO: the same again on the routed result
     - met
     - -1.4
     - -5.8
   * - 19
     - whole top from placement, final reports with the new budgets
     - met
     - -1.4
     - -5.8
   * - 20
     - ECO: constraints read again once the taps are set
     - -8.9
     - met
     - met
   * - 21
     - ECO: hold repair keeps 10 ps of setup
     - -9.8
     - met
     - met
   * - 22
     - ECO: RVT buffers barred, LVT delay buffers
     - -0.05
     - met
     - met
   * - 23
     - ECO: threshold swaps again on the routed result (committed flow)
     - met
     - met
     - -0.09

Setup and hold here are the core clock's own items. The write groups' output items stay at -4.8 ps
of setup and -11.8 ps of hold at SS through the partition's views in every layout (the 'tool:'
rows). Layout 19 repeated layout 18 to the picosecond from placement. In layouts 17 to 19 the ECO
found 327 register inputs under its margin after hold repair and buffered 57; 270 were held by
setup, which the stale reference register read short.

From layout 20 on, the misses are all on the controller inputs into write stages 2 and 3, and
they move between setup at SS and hold at FF. Their capture registers come about 64 ps after the
budgets' reference register at FF and about 63 ps before it at SS (the reference is the register
nearest the mean at each corner, a different one at each). With RVT padding, the path took 237 ps at SS for 68 ps at FF (layout 20);
with LVT padding and a second swap on the routed result, setup met and the worst of them ended
0.09 ps short of hold in shift at FF (layout 23, two endpoints), which is a pending row. Both
trade-offs are a symptom of the same skew across corners as the pair-skew target: a tap balanced
at SS behind cells leads at FF the registers behind trunk wire.

Open
----

* Shift hold at FF: -0.09 ps on two controller inputs into write stage 3 (layout 23).
* The timed-pair skew target (120 ps) and the write groups' 'tool:' rows, as before.
* The port skew of layout 14 was measured on layout 14 alone; the next whole run measures it on
  the committed flow.
