Top closure: timed-pair skew and the controller inputs' window
==============================================================

Release run ``release_3`` (commit ``fb06cb2``) left the core clock's timed-pair skew at 179.8 ps at
SS and 137.3 ps at FF against 120 ps (own clock-tree report), and shift hold at FF 0.09 ps short on
two controller inputs. This pass changed the top's register trees behind the taps, the SRAMs' clock
drivers, the taps' target, and the ECO stage. The RTL, the partition, the constraints and the
floorplan are as they were.

Each trial layout below is a build of the working tree from placement (layout 24) or from the ECO
stage (layouts 25 to 28), judged by the sign-off command's ``slack`` check alone (``signoff run --only
slack``) and by the project's flat timing and clock-tree reports; the clocks check ran on layout 26.
None of them is a release; the next whole run is.

Cause of the pair skew
----------------------

Read on the ``release_3`` layout in a flat session (both levels' netlists and extracted wires), with
``report_clock_skew``:

* The worst pair was an SRAM: a packet decoder register (603.0 ps late at SS) into the pattern
  store's SRAM ``u_pattern.u_pat_e.u_ram`` (431.5 ps early), 179.8 ps with the 20 ps setup
  uncertainty. The SRAMs' clock drivers hung two tree levels above the nearest leaf, so that an SRAM
  came about 42 ps ahead of its own tap's registers.
* With the SRAMs' clock pins taken off, the worst pair was still 145.9 ps at SS (inside the sweep
  sequencer, between a register on the tap at partition 3's pin and one on stream stage 4's north
  tap) and 129.1 ps at FF.
* Mean late arrival by tap at SS ran from 537.6 ps (``clk_north_4``) to 602.4 ps (``clk_tap_3``),
  against 578 to 589 ps for the partitions' registers. The ECO had measured the taps on extracted
  wires 10 to 47 ps early and could only resize their last delay buffer, which left ``clk_north_4``
  38 ps early.
* At FF every tap came further ahead of the partitions than at SS, by 12 ps (``clk_tap_3``, no
  delay buffer) to 51 ps (``clk_packet``, ten). The tree builder, left to choose, had built the
  trees behind the taps of regular-threshold buffers (``BUFx24_ASAP7_75t_R``, ``BUFx16f_R``), which
  slow down at SS more than the trunks' and partitions' cells.
* The partitions' registers came 179.9 ps after their pins at SS in flat timing, against the 173.0
  ps of the partition alone, to which the taps were lengthened: the top's trunk drives the pin with
  a larger slew than the partition's constraints.

Fix
---

* The trees behind the taps are built of low-threshold buffers (``BUFx4f`` to ``BUFx24``), like the
  trunks and the delay buffers (``TOP_CTS_BUFFERS``).
* Each SRAM's clock buffer hangs on the net that feeds the nearest leaf buffer, level with the
  registers around it. Its paths had 108 ps of hold and 250 ps of setup to spare.
* The taps aim at the partition pins' mean plus 180 ps (the partition's 173 ps and 7 ps for the
  pin's slew, ``TOP_PART_PIN_SLEW_DELAY``).
* The ECO gives a tap more than 12 ps early one delay buffer for each 25 ps, routes and extracts
  them, and then resizes each tap's last delay buffer on the wires that it drives.

Layout 24 (all four): the ECO found the taps 13.5 to 43.4 ps early after routing, added 38 delay
buffers, and ended every tap within -9.7 to +12.5 ps of its target (most within 5 ps). Flat, with
``report_clock_skew``::

    SS  setup skew 113.9 ps  u_pattern.u_pat_w.u_ram/clk (613.6) to u_pattern.bc_w_data[45] (508.0)
    FF  setup skew 114.5 ps  u_pattern.bc_e_data[96] (400.6) to u_decoder.pkt_out_data[0] (300.0)

Mean late arrival by tap now runs from 576.5 to 600.0 ps at SS against 581.5 to 593.8 ps for the
partitions' registers; at FF the packet decoder's tap, with 13 delay buffers, still leads the
partitions by about 45 ps, and it sets the worst pair there.

The controller inputs' window
-----------------------------

The taps moved the controller inputs' capture registers, and their window between setup at SS and
hold at FF closed again. Each of these paths counts from a reference register that shares only the
clock's root with the capture registers, so the 5% derates take about 55 ps of the window at SS and
about 38 ps at FF.

.. list-table:: Trial layouts, the sign-off's slack check
   :header-rows: 1

   * - layout
     - change
     - setup, func, SS
     - hold, shift, FF
   * - 24
     - the four changes above
     - -2.7 ps, 1 end
     - -1.6 ps, 9 ends
   * - 25
     - ECO: last threshold swaps on paths short of setup, after the last route, each kept while
       its end keeps 2 ps of hold at FF; hold pads where 25 ps of setup stay (30 before)
     - not run (the ECO's own timer: -4.6 ps)
     - not run (-2.5 ps)
   * - 26
     - ECO: the input ports' buffers may swap too; last hold ends take regular-threshold twins
       while 2 ps of setup stay
     - met
     - -1.1 ps, 5 ends
   * - 27
     - ECO: hold pads where 20 ps of setup stay
     - met
     - met
   * - 28
     - ECO: the controller and packet inputs' port buffers take the low-threshold twin before
       hold repair
     - met
     - met
   * - 29
     - two buffers on the root mux's scan input (three before), ECO as in layout 27
     - see below
     - see below

Layout 24's setup miss (``ctl4_wr_data[69]`` into write stage 4) ran through a regular-threshold hold
cell (``HB2xp67``, 57.6 ps at SS) from the flow's repair, with 30.8 ps of hold to spare at FF: the
last route had moved it after the ECO's swaps. The five ends left in layout 26 had 19.8 to 25.8 ps of
setup at SS, under the pads' guard of 25 ps.

On layout 27 the sign-off's slack check fails only under the write groups' 'tool:' rows (-4.8 ps of
setup and -11.8 ps of hold at SS through the partition's views), and its pending row for shift hold
at FF finds nothing left to hold. The project's checks on layout 27:

* clock-tree report, func: SS insertion 606.4 ps, global skew 39.9 ps, timed pair 113.9 ps; FF
  timed pair 114.4 ps, global skew 73.2 ps: pass.
* flat timing: func passes (clk_core setup +1.6 ps at SS, hold +3.4 ps at FF); shift fails at FF,
  hold -1.0 ps on two controller inputs (``ctl7_wr_data[17]`` into write stage 7). Flat timing
  counts these inputs from the register nearest the mean over both levels, the sign-off from the
  nearest over the top's own.

The controller inputs' port buffers were regular-threshold (``BUFx2``, 44 ps at SS, about 16 at FF),
and the flow's hold cells too, so these paths took about 2.3 ps at SS for each ps of hold at FF; a
low-threshold buffer takes about 1.8. Layout 28 therefore swapped those 448 port buffers before hold
repair, which padded again with low-threshold buffers. The sign-off still passed, but flat timing
read the worst controller input worse, -2.2 ps of shift hold at FF (``ctl7_wr_data[14]`` into write
stage 7) with +0.3 ps of setup at SS, so the swap was taken back.

In flat timing the shift budgets count from a register near the mean of both levels, which is a
partition's register, and the top's registers come later in shift by the buffers on the root mux's
scan input (specification, section "Scan", "Shift clock"). The new taps moved the top's registers
about 12 ps later against the partitions at FF and 18 ps at SS, so those buffers now overshoot. The
sign-off's shift hold on layout 27, by path kind (ps)::

    PHY read inputs into the partitions     FF  +14.6   SS +137.6
    partitions' outputs to the PHY ports    FF  +27.1   SS   +6.4
    partitions' outputs into top registers  FF  +12.6   SS  +12.3
    controller and packet inputs            FF   +0.5   SS  +30.4

One buffer less (about 10 ps at FF and 15 ps at SS) leaves the PHY read inputs about 4.6 ps at FF,
what layout 15 had with three, and gives the partitions' outputs that much more, and the controller
inputs too in flat timing (the sign-off counts those from a top register, which moves with them);
layout 29 takes two.
