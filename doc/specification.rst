Bryony-TCAL specification
=========================

Bryony-TCAL calibrates the vertical TSV links of eight HBM4 channels on the
base die. The block is built in ASAP7 with a 1.5 GHz core clock. Its top
level, ``tcal_top``, holds eight copies of one hardened partition,
``tcal_part`` (``u_part_0`` to ``u_part_7``, numbered from west to east in the
PHYs' lane order), and the logic that the partitions share: the sweep
sequencer, two pattern SRAMs, sixteen eye-record SRAMs and the decoder for
configuration packets. All 18 SRAMs are the kit's ``fakeram_256x128`` macro.

Each partition carries one channel. On its north side is the channel
controller, with 128-bit valid/ready write and read streams on the core
clock. On its south side is the TSV PHY, in two groups, each of 64 write
lanes with a forwarded clock and 64 read lanes with a returned strobe. Three
kinds of clock meet in each partition (core, TSV and two read strobes), all
asynchronous to each other.

What is seen at the ports and in the registers of both levels is stated in
the Bryony-TCAL interface specification. This document is the plan: how the
design is built, sized, clocked, placed and verified.

Traffic and sweep
-----------------

In traffic mode a partition passes its controller's write stream to the
write lanes and the read lanes back to its controller, 64 bits per group per
TSV clock in each direction. A drift tracker per group watches each read
lane's early/late sample and nudges the lane's delay code toward the centre
between beats, without stalling traffic.

In sweep mode the top steps the PHY's delay codes for the partitions set in
a sweep-enable mask. At each code the write-pattern selector sends 256
pattern beats, the PHY loops them back, and the checker slices compare the
returned beats with the expected words and update each lane's eye edges.
After each pass the partition streams one 32-bit eye record per lane to the
top and programs each lane to the centre of its eye. Partitions outside the
mask stay in traffic mode during the sweep.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells (estimate)
     - outline (estimate)
     - layers
   * - ``tcal_part``
     - 8
     - 36,000 with SLICES = 4
     - 2:1, 68% utilization, about 140 x 70 um
     - signals and supply M1 to M5
   * - ``tcal_top``
     - 1
     - 28,000 of its own, and 18 SRAMs
     - strip of about 1,200 x 200 um
     - signals to M7, supply to M9

SLICES is the sizing parameter. It is the number of 32-lane checker slices
in a partition, planned at 4 and accepted from 1 to 4. We read "one slice
takes about 40% off" as one slice in place of four taking 40% off the
partition. The budget follows from that reading:

* Three slices are worth 0.4 x 36,000 = 14,400 cells. A slice is then
  about 4,800 cells and the rest of the partition about 16,800.
* SLICES = 2 gives about 26,400 cells and SLICES = 1 about 21,600.
* The whole block is then about 8 x 36,000 + 28,000 = 316,000 cells and
  18 SRAMs.

A slice of 4,800 cells is plausible for its content. Each of its 32 lanes
keeps an 8-bit saturating error count and three 8-bit codes of edge state
(start of the current passing run, and the low and high ends of the widest
run), about 35 flops a lane or 1,100 a slice, with roughly 115 cells a lane
of counters, comparators and multiplexers beside them.

For the area we take a mean of about 0.185 um² a cell, which fits a mix with
about one flop in three in ASAP7's 0.27 um rows. Then 36,000 cells cover
about 6,700 um², which at 68% utilization needs about 9,800 um². A 2:1
rectangle of that area is 140 x 70 um, with the long side on the PHY edge.

We expect about 12,000 flops a partition. The FIFOs alone hold (8 + 16 + 8) x
128 + 2 x 8 x 68 = 5,184 bits, the slices about 4,400, the trackers 128 lanes
of 7-bit vote counts (about 900), and the stream stages, broadcast input
registers and control the rest.

All of these figures were estimates until the first synthesis gave a count.
SLICES is then chosen among 1, 2 and 4, whichever comes nearest 36,000. The
sign-off limits hold each level to twice its estimate (72,000 cells a
partition and 56,000 at the top).

The first synthesis (flat, slow corner) gave 61,912 cells with four slices,
with a 24-entry expected FIFO sized for an earlier reading of ``READ_LAT``.
With the expected FIFO back at 8 entries and each slice's edge state updated
serially through one shared unit, the partition synthesizes to 50,213 cells
with SLICES = 4, 40,989 with 2 and 36,345 with 1. SLICES = 1 comes nearest
36,000 and is the setting of the design (the package default). A slice is
about 4,600 cells, close to the estimate, but the rest of the partition is
about 31,700 cells rather than 16,800, mostly FIFO storage and the trackers,
because ASAP7's flops have no enable and every stored bit takes a flop and a
multiplexer. One slice in place of four takes 28% off, not 40%. The record
of these runs is in ``runs/``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - partition port
     - top port
     - period
     - uncertainty setup / hold
     - insertion / skew
   * - ``clk_core``
     - ``clk_core``
     - ``clk_core``
     - 666.6 ps
     - 20 / 8 ps
     - 650 / 120 ps
   * - ``clk_tsv`` (top: ``clk_tsv<p>``)
     - ``phy_tsv_clk``
     - ``phy<p>_tsv_clk``
     - 1000 ps
     - 30 / 8 ps
     - 380 / 60 ps
   * - ``clk_tsv_w<g>`` (top: ``clk_tsv<p>``)
     - ``phy_tsv_clk_w<g>``
     - fed from ``phy<p>_tsv_clk``
     - 1000 ps
     - 30 / 8 ps
     - with ``clk_tsv``
   * - ``clk_rstb<g>`` (top: ``clk_rstb<p>_<g>``)
     - ``phy_rstrobe<g>``
     - ``phy<p>_rstrobe<g>``
     - 1000 ps
     - 30 / 8 ps
     - 380 / 60 ps, and under about 220 ps to the capture flops
   * - ``clk_wfwd<g>`` (top: ``clk_wfwd<p>_<g>``)
     - generated from ``clk_tsv_w<g>`` on ``phy_wclk<g>``
     - generated on ``phy<p>_wclk<g>``
     - 1000 ps
     - 1 / 1 ps
     - follows the TSV tree
   * - ``clk_scan``
     - ``scan_clk``
     - ``scan_clk``
     - 10 ns, shift mode only
     - 20 / 8 ps
     - through the functional trees

The core clock comes from the base-die PLL, the TSV clock of each partition
from its PHY, and the strobes from the core dies with the read data. All
functional clocks are asynchronous to each other, and each crossing goes
through an asynchronous FIFO or a wrapped synchronizer. The two launch clocks
of a partition come from its TSV clock's port at the top and keep one phase
with it, so paths between them are synchronous.

The insertion and skew targets of ``clk_core`` apply from the top's port to
every core flop of both levels, flat on extracted wires at SS: insertion at
most 650 ps with the late derate, global skew at most 120 ps without
derates, and the skew of every timed register pair, with derates and
reconvergence credit, at most 120 ps. The strobe trees lie wholly inside the
partition, because their ports abut the PHY through the top's port buffers.
Each partition's TSV domain, launch flops included, is held flat from
``phy<p>_tsv_clk`` to 380 ps of insertion and 60 ps of skew at SS and FF.

Core clock budget
~~~~~~~~~~~~~~~~~

650 ps with a 5% late derate leaves 619 ps before derates. The partition's
own insertion, from its ``clk_core`` pin to its flops, is held to about
215 ps at SS, which leaves about 400 ps from the top's port to every
partition pin, port buffer and root mux included.

The top's trunk is a chain of ``BUFx24`` repeaters on minimum-width M6 and
M7 (wider wires there need bar cuts that the router does not draw). We
measured its stages on the routed first pass at SS: about 42 ps for an 80 um
segment and 70 to 75 ps for 160 um, which fits t(L) = t0 + k L^2 with
t0 = 32 ps and k = 1.6e-3 ps/um^2 through both points. The delay per
micron, t(L) / L, is least at L = (t0 / k)^0.5, about 141 um, where it is
0.45 ps/um. The curve is flat there (0.46 ps/um at 160 um), so segments may
run to 170 um, which lets the binary tree's 160 um edges take one repeater
each. The farthest partition pin lies about 560 um along the
strip and 125 um down from the root at the middle of the north edge, about
300 ps of trunk, and the port buffer and the root mux (an AO22) add about
35 ps.

* The root mux at the middle of the north edge drives a root buffer, which
  feeds the low trunk's middle by a drop and the north trunk's middle close
  by.
* The low trunk runs in the band between the partitions and the SRAMs,
  which the keep-out does not reach. It is a binary tree: every node drives
  the middles of the two halves of its columns, so every partition pin lies
  the same wire and the same number of repeaters from the root, and a node
  over two columns drives both pins by wire.
* The north trunk is built alike in the band above the SRAMs and ends in
  the middle of each stream stage, which holds most of the top's registers,
  so no clock wire crosses the SRAM row or runs round the keep-out.
* The top's registers hang on taps by place: one at each partition pin, one
  for each hub on the low trunk's first-level node over it, three in each
  stream stage (controller inputs, outputs, the rest), one for each eye
  writer, and one for the packet decoder's port registers at their middle,
  fed from the nearer of the north trunk's two first repeaters, 160 um from
  the trunk's middle on either side. The tree builder
  makes a tree behind each tap, of low-threshold buffers (``BUFx4f`` to
  ``BUFx24``) like the trunks and the delay buffers. Each tap is then
  lengthened by delay buffers (``BUFx4f``) until the mean arrival of its
  registers equals the mean of the partition pins plus the partition's own
  insertion, measured on global routes.
* Two of the top's registers on different taps share only the trunk above
  them, so a path between them loses the derates on about 450 ps of trunk on
  each side, some 45 ps at SS. The sweep sequencer's code and state
  registers sit together at the die's middle, where the nearest tap
  changes; on trial layout 31 (run ``top_closure_6``) its counter paths were
  split between taps 3 and 4 and missed setup by 21.4 ps. Registers tied by
  register-to-register paths within 120 ps of setup at placement (ideal
  clocks) therefore form clusters while they lie within 40 um of each
  other, and each cluster hangs on the tap nearest its middle.
* Left to choose, the tree builder took regular-threshold buffers, which slow
  down at SS more than the rest of the path: taps balanced at SS came 12 to
  51 ps further ahead of the partitions' registers at FF than at SS (flat
  arrivals on the ``release_3`` layout, the more the more delay buffers a
  tap had).
* The partition's own insertion is the mean of its final layout's figure at
  SS (171.8 ps on the sign-off's extraction since ``release_5``, 173 ps on
  the router's before), plus 7 ps: driven by the top's trunk, whose slew at the pin
  is larger than the partition's constraints give, its registers came
  179.9 ps after their pin at SS in flat timing of ``release_3``.
* A delay buffer drives the wire to the first level of its tree, so its
  delay is known only once it is placed: a ``BUFx2`` there gave about 60 ps
  at 155 ps of slew where 20 ps were expected. A tap more than 8 ps off its
  target therefore has its last delay buffer resized, among ``BUFx2`` to
  ``BUFx12f``, once on global routes and again in the ECO on extracted
  wires (5 ps bound there), after which the ECO routes and extracts the
  change and measures the taps again. The ECO extracts as the sign-off
  does, with its cut resistances, since the router's own extraction put the
  trunk's far end up to 37 ps early at FF.
* On extracted wires the taps came 10 to 47 ps ahead of where the global
  routes had put them (``release_3``), more than a resize makes up, and
  resizing alone left one tap 38 ps early. The ECO therefore first gives a
  tap more than 12 ps early one more delay buffer for each 25 ps, routes
  and extracts them, and only then resizes the last buffer of each tap, so
  that every size is chosen on the wires that it drives. On trial layout 24
  (run ``top_closure_5``) the taps ended 9.7 ps early to 12.5 ps late
  against the target, most within 5 ps.
* Inside a tap, the tree builder can leave a leaf well ahead of the rest:
  on trial layout 33 (run ``top_closure_6``) two leaves behind the eye
  writer 6's tap, each with one register, came about 40 ps ahead of the
  tap's mean at SS on extracted wires, and one of them set the worst timed
  pair, 121.1 ps. The ECO therefore also gives a leaf whose registers come
  more than 15 ps ahead of their tap's mean one delay buffer at its input
  for each 25 ps, before the taps are resized; the SRAMs' clock buffers,
  which run late by design, are left.
* A tap's wire delay hardly falls at FF, while cells speed up by about a
  third, so a tap balanced at SS behind a long wire comes late at FF. The
  decoder's tap was 160 um from its column node and its registers came
  35 ps after the port budgets' reference at FF, which closed its ports'
  window. Fed from the trunk's middle node instead and lengthened by ten
  delay cells, it went the other way: its output registers led the port
  registers' mean by 44.2 ps at FF against the 33.3 ps limit (run
  ``release_2``). Fed from a first repeater, half its missing delay is
  wire and half cells, and its port registers lay within 30.4 ps of the
  mean at every corner in trial layout 14 (run ``top_closure_3``).
* The taps are balanced at SS alone, so a leaf can stand apart from the
  port registers' mean at FF, or at SS inside its tap. On ``release_10``'s
  top the decoder's three leaves beside its tap led the mean by up to
  35 ps at FF, and four leaves that one BUFx8 fed 90 um east of their tap
  lagged it by up to 34 ps at SS, against 33.3 ps
  (``runs/port_skew_1.rst``). After the taps' sizes the ECO therefore
  measures every leaf at SS and FF against the mean of all the taps'
  registers (the SRAMs aside): a leaf more than 20 ps ahead takes a delay
  buffer where it stays within 20 ps at SS, and the highest buffer above
  leaves more than 20 ps behind takes the size that brings them nearest,
  in up to two routed rounds. In ``release_11`` the port registers lay
  within 19.8, 18.7 and 22.4 ps of their mean at SS, TT and FF.

The skew of a timed pair between a partition and a stream stage or hub is
the hardest target. The two share only the port buffer, root mux and root
buffer, about 65 ps, so 5% derates on the unshared 490 ps take about 49 ps
of the 120 ps, and the skew report counts the 20 ps setup uncertainty too.
The raw arrivals of both levels' registers must then lie within about 51 ps
of each other: the partition pins' spread (about 21 ps), the partition's own
(7 ps), the trees behind the taps (bounded at 20 ps) and the taps' match to
the target. Each SRAM's clock pin has a buffer of its own on the net that
feeds the nearest leaf buffer, so it is clocked with the registers around
it. Hung two levels higher, to be clocked ahead of the registers that write
it, the pattern store's SRAM came 42 ps ahead of its own tap's registers at
SS, and its pair with a packet decoder register set the worst timed-pair
skew, 179.8 ps (``release_3``); its inputs had 108 ps of hold and 250 ps of
setup to spare. The SRAMs are left out of insertion and global skew, and
counted in the skew of timed pairs.

On the final layout of commit ``bb93e2a`` the partition pins see the clock at
364.7 to 385.7 ps at SS, against 401.9 to 421.2 ps in the first pass. The
flat figures are in the README's table of targets.

The constraints are written in ps and fF.

Forwarded write clocks
~~~~~~~~~~~~~~~~~~~~~~

Each group's forwarded clock leaves on the same edge as its 64 data lanes
and ``phy_wvalid``. The jitter of that edge is common to clock and data, so
the forwarded clock carries only 1 ps of uncertainty, and the 30 ps window of
the group is spent on path mismatch. The check is a generated clock on the
port, with output delays of 30 ps either side of it and a multicycle of 0 for
setup and -1 for hold, so data is compared with the edge on which it leaves.

Launch clock pins. Each group has a clock pin of its own,
``phy_tsv_clk_w<g>``, on the south edge beside its forwarded-clock pin. It
clocks only the group's 66 launch sinks: 64 data flops, the ``phy_wvalid``
flop and the input of the forwarded clock's chain. Its tree is the pin's
``BUFx3`` port buffer, the group's clock mux (an ``AO22x2``, which selects
``scan_clk`` in shift) and four ``BUFx8`` segments over the sinks in lane
order. No tree builder runs on it. The launch flops are ``SDFHx4`` and drive
only the lane's inverter and a buffer that carries the scan chain on. The
forwarded clock passes three buffers, which match the flop's clock to output
and inverter, and then its forward cell, which has the lanes' port-buffer
master. Before the tree is built the forward cell stands fixed at its pin with
the three buffers beside it in chain order, and each lane's port buffer
stands fixed under its launch flop in the lowest free row, with the inverter
beside it, so that neither arc depends on where the placer finds room in the
crowded strip.

At the top the three TSV clock pins of partition p hang on the port buffer of
``phy<p>_tsv_clk``, which stands under the partition's ``phy_tsv_clk`` pin.
Each launch pin, 37 or 41 um away, is fed through three ``BUFx4f`` cells: the
first beside the port buffer, the second under the pin, both placed with the
port buffers, and the third added beside the pin by the ECO. That chain lies
on the path that lanes and forwarded clock share at the top, where the top's
reconvergence credit covers it, so it costs the window nothing. Its delay
brings the launch flops in with the partition's other TSV registers.

.. list-table:: TSV insertion without derates (partition run ``part_launch_12``, top ``top_launch_1`` layout 7)
   :header-rows: 1

   * - corner
     - TSV registers from ``phy_tsv_clk``
     - launch flops from ``phy_tsv_clk_w<g>``
     - feed needed
     - feed built
   * - SS
     - 145.7 to 148.5 ps
     - 92.8 to 99.3 ps
     - 51 ps
     - 60 to 64 ps
   * - TT
     -
     -
     -
     - 43.5 to 46 ps
   * - FF
     - 93.0 to 96.5 ps
     - 53.0 to 58.0 ps
     - 39 ps
     - 34 to 36 ps

A chain of cells slows about twice from FF to SS, while the feed that the
partition needs slows about 1.3 times, so no chain meets both corners. With
two cells the launch flops came 8 ps ahead at SS and 15 ps at FF, and a timed
pair into a launch flop stood 62.7 ps apart (derates and uncertainty
included, against 60 ps). With three, flat on both levels' wires, they come
9.7 ps after the other TSV registers at SS and 5.6 ps before them at FF, and
the worst pair is 47.4 ps at SS and 51.6 ps at FF.

The partition's constraints state the launch clocks ``clk_tsv_w0`` and
``clk_tsv_w1`` as related to ``clk_tsv``, with the feed as their source
latency at each corner: 62 and 45 ps at SS and TT, as built, and 32 ps at
FF, the figure that the partition was laid out with, against 34 to 36 ps
built. The paths from the TSV domain into the launch flops are then timed as
synchronous paths, with over 300 ps of setup and 50 ps of hold to spare. The
flow repairs both corners in one session and takes the fast figure. The
timing views are written without source latency or driving cells, so each
arc starts at its pin.

Window. The top times each lane through the partition's view, with data arc D
and clock arc C from the launch pin. Setup needs 1.05 D_late - 0.95 C_early
to stay within 29 ps, and hold needs 1.05 C_late - 0.95 D_early to stay within
29 ps, less about 1 ps for the top's port buffers on the two arcs. The 5%
derates late on one arc and early on the other cost 0.1 ps of window a side
for every picosecond of arc. The view's own late and early arcs of one edge
part by about 5.5% of the arc at SS, which costs another 0.05 ps. With A the
length of both arcs and m the lanes' mismatch, each side keeps about

    29 - 1 - 0.15 A - m

At the 211 ps arcs of release 1.0, whose arcs started at ``phy_tsv_clk``, that
is -3.7 ps before any mismatch, and the top missed by 5.3 ps of setup and
11.3 ps of hold at SS (run ``release_5``). For a lane mismatch of about 4 ps
both sides pass while A stays under 160 ps at SS. The moved shared path left
arcs of 156 to 172 ps at SS (the pin's buffer 16 ps, the mux about 40 ps, a
segment about 40 ps, then 76 ps of flop, inverter and port buffer), because
the mux drives the four segments over the group's 70 um of edge. The
write-window forecast from these views gives +1.3 ps of setup and -1.2 ps of
hold at SS and over 10 ps at FF (run ``part_launch_12``), and the top's
sign-off -1.9 and -2.6 ps at SS, where its own port buffers cost about 2 ps
a side more than the forecast allows; TT and FF pass (``top_launch_1``
layout 7). With the forwarded clock's cells and the lanes' cells fixed in
place the forecast gives +2.6 and -1.1 ps at SS and the top's sign-off -1.6
and -2.3 ps (runs ``release_10`` and ``release_11``): the lanes then differ
by under 1 ps in their own cells and wires, and most of the mismatch m is
the four launch segments' arrivals at their flops, up to 1.4 ps apart in an
order that changes with the layout.

The partition's own check takes back the reconvergence pessimism of the
path that lane and clock share after the launch pin, and keeps the 30 ps
window. ``make write-window`` foretells the top's check from the views, and
the flat lane-skew check on both levels' extracted wires judges the windows.

Modes
-----

There are two constraint modes. In ``func``, ``scan_mode`` and ``scan_en``
are 0 and the six functional clocks of each partition are defined. Traffic
and sweep both run in ``func``. In ``shift``, both pins are 1 and
``clk_scan`` is the only clock.

A wrapped clock mux sits at the root of every domain, in each partition
(core, TSV, the two launch trees, strobe 0 and strobe 1) and at the top
(core). It selects
``scan_clk`` when ``scan_mode`` is 1, and all flops shift on one clock. The
trees keep their own insertion in shift, which is why chains that cross trees
need lockup latches (section Scan).

At the top, the partitions' ``clk_core`` pins are fed from the output of the
top's root mux, not from the port, so that the top's registers and the
partitions share the tree down to its branches. With the pins on the port's
own tree the two shared only two levels, and paths between them missed by
66 ps after the tree at the slow corner.

Resets
------

All resets are active low, asserted asynchronously and released through a
wrapped synchronizer in each domain that they reach. Functional flops take a
synchronous reset from those synchronizers, because the kit's scan flops have
no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - also clears
   * - ``rst_core_n``
     - core domain of the top and of every partition
     - every asynchronous FIFO with a core side, and the TSV side's ready
       flag through its synchronizer
   * - ``phy<p>_rst_n`` (partition pin ``phy_rst_n``)
     - TSV and strobe domains of partition p
     - every asynchronous FIFO of partition p, and partition p's write
       stream stages at both levels, through a synchronizer into the core
       domain

At the top, the release of ``rst_core_n`` leaves the central synchronizer
and reaches eleven regions (the middle, the two hubs and the eight
partitions' stream stages) through two register stages each. The port reset
clears those stages directly, and the release is shifted through them as
data, so that the wire to the far ends of the strip is cut into register hops
and every region leaves reset on the same edge. When the port reset releases,
the stages still hold 0 and their data is 0. Its release must still reach
every stage before the central synchronizer's does, two core periods later at
the earliest, so its wire is bounded to 1,100 ps in both modes. The port
feeds a binary trunk of ``BUFx24`` repeaters with the clock trunk's spacing
(section Core clock budget), in the low band. Each node over two partitions
drives their ``rst_core_n`` pins, and every other load takes the nearest
node, the root under the north edge or a low node; repair may buffer the
last nets, which reach stages above the SRAM row. The figure of the final
layout is in the README's table of targets.

An asynchronous FIFO is held in reset while the reset of either side is
asserted. A reset of one domain therefore empties the FIFOs that cross into
it and leaves the rest of the other domain running. The minimum length of
each reset is given in the interface specification, section Clocks and
resets. The lengths cover the synchronizers of the slowest domain that each
reset reaches and the pipelines that it clears.

Two cases need more than clearing state, because the PHY keeps its
state across our resets:

* A core reset alone during a sweep would leave the PHY in loopback at a
  sweep code. The TSV side keeps a sweep-active flag. When the core reset
  reaches it with the flag set, the command arbiter sends loopback-off,
  which restores the PHY's table codes, and sets calibration-lost.
* After every ``phy_rst_n`` the TSV side sends loopback-off before it raises
  its ready flag, and sets calibration-lost, since the PHY then holds codes
  that no sweep has checked. A partition that sees ``phy_rst_n``, or finds
  its TSV side not ready, during its drain or sweep raises ``seq_abort`` and
  leaves the sweep. The sequencer releases that partition's
  ``ctl<p>_wr_ready`` and carries on with the others.

``ctl_wr_ready`` stays 0 from the assertion of either reset until the TSV
side's ready flag has crossed into the core domain.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - stream stages
     - core
     - skid buffers at the ``ctl_*`` pins
   * - write stream FIFO
     - core to TSV
     - 8 x 128 asynchronous FIFO of accepted write beats
   * - pattern FIFO
     - core to TSV
     - 16 x 128 asynchronous FIFO of broadcast pattern words, played out
       once 4 are held
   * - write-pattern selector
     - TSV
     - per group, traffic, pattern or a fixed level, with the lane inversion
       mask, one register stage ahead of the launch flops
   * - write launch (x2)
     - TSV
     - 64 data flops, the ``phy_wvalid`` flop and the clock-forward cell of
       one group
   * - PHY command arbiter
     - TSV
     - one command a TSV clock on ``phy_cmd_*``, from the reset handling,
       frame marks, the core side's queue and the trackers' nudges
   * - read capture (x2)
     - strobe g
     - captures the read lanes, edge samples, valid, beat number and die
   * - read FIFO (x2)
     - strobe g to core
     - 8 x 68 asynchronous FIFO (data and beat number), written on valid
       beats only
   * - join
     - core
     - pairs the two FIFO heads by beat number into 128-bit words
   * - drift tracker (x2)
     - strobe g
     - vote counters for 64 lanes, following one die at a time
   * - expected FIFO
     - core
     - 8 x 128 FIFO of broadcast expected words, popped with each joined
       beat during a step
   * - checker slice (x SLICES)
     - core
     - 32 lanes: compare, error count, eye-edge state
   * - record writer
     - core
     - streams the records of a pass to the top and queues each lane's
       centre code
   * - registers
     - core
     - configuration and status, reached over ``cfg_*``

Traffic
~~~~~~~

An accepted write beat passes the partition's skid stage, the write stream
FIFO, the selector and the launch flops, and leaves with ``phy_wvalid`` 1 for
one TSV clock. The forwarded clock does not stop, and ``phy_wvalid`` is what
tells the PHY a beat from an idle clock, and two equal beats from one held
beat.

Each read group captures on its strobe and writes valid beats into its
read FIFO together with the PHY's beat number. The join pops both heads when
their numbers are equal and otherwise discards the older head, and the
result goes through a two-entry stage to ``ctl_rd_*``. The PHY cannot be held
off. A beat that finds its FIFO full is dropped and counted, and after any
drop both groups refuse beats until the join has emptied both FIFOs. Both
FIFOs are then empty when the groups start again, so their heads differ by
less than half the number range, and unequal drops cannot alias modulo 16.

Words arrive at one a nanosecond, two in three core cycles, and the
controller must take them at that rate on average. A stall of 6 cycles lasts
4 ns, in which four words pile up with one more in flight. The 8-entry read
FIFOs, less the two or three entries hidden by the pointer synchronizer, and
the two-entry stage hold them. The 18 ready cycles that must follow take 18
words in 12 ns while 12 arrive, which drains the backlog of a stall with
room to spare. The 6 and 18 cycles are stated in the interface
specification, section Read path. Write beats
held in the stream stages are discarded by ``phy_rst_n``, but joined read
beats are kept and delivered, because an offered beat is not withdrawn.

Sweep
~~~~~

A partition in the mask runs the sweep in this order:

#. Drain. On ``DRAIN`` it drops ``ctl_wr_ready`` and stops its trackers,
   waits until the write path is empty, waits ``DRAIN_WAIT`` for reads in
   flight, then waits until its read FIFOs and read stage are empty. In that
   last wait the join discards a half whose partner FIFO has stayed empty
   for three cycles, so the wait ends. It then enters sweep mode and raises
   ``seq_ready``. The sequencer sends nothing more until every partition in
   the sweep is ready.
#. Passes. With SLICES slices a step covers 32 x SLICES lanes, so 128 lanes
   take 4 / SLICES passes (rounded up) over lane windows. The loop order is
   die, direction, pass and then code. Each slice keeps edge state only for
   its own window, and ``PASS`` clears it.
#. Steps. Each step sets all swept lanes to one code, sends 256 pattern
   beats, checks the 256 looped beats and updates every covered lane's
   edges at ``STEP_END``.
#. Pass end. On ``PASS_END`` the partition drops ``seq_ready``, streams the
   window's records to the top, queues a ``SET_LANE`` with each lane's
   centre, and raises ``seq_ready`` once the last record has been taken
   and the last ``SET_LANE`` has left on ``phy_cmd_*``.
#. Sweep end. ``SWEEP_END`` turns loopback off, clears the sweep-active
   flag, and returns the partition to traffic with its trackers running.

With four slices, slice s covers lanes 32s to 32s + 31, and group 0 is lanes
0 to 63. With fewer, slice s of window w covers lanes
32 x (SLICES x w + s) to 32 x (SLICES x w + s) + 31. SLICES = 3 covers 96
lanes in the first pass and 32 in the second. It takes two passes, the
same as SLICES = 2.

Framing. On the TSV clock on which pattern beat 0 is launched, the arbiter
sends ``FRAME``. The PHY returns with ``phy_rvalid`` exactly the 256 beats
that follow it, counted by ``phy_wvalid``. Beats looped during the settling
clocks are not marked and pop nothing. ``FRAME`` from the top clears the
expected FIFO and the beat count, and a step that did not pop exactly 256
beats is marked invalid.

Expected stream. The expected words come down a broadcast bus of their own.
The sequencer starts them ``READ_LAT[die] - 4`` pattern words after the first,
so about four expected words wait in the partition when the first read beat
returns. Each joined beat pops one. An overflow or underflow of the pattern or
expected FIFO marks the step invalid in the records and sets a sticky status
bit.

Centre loading. A lane's centre is the middle of its widest passing run.
Centres are loaded after each pass, not at the end of the sweep, for two
reasons. The single-lane commands of a pass (128 with four slices) take at
least one TSV clock each, and the next ``DIE`` must not overtake them, which
``seq_ready`` guarantees. Loading at sweep end would need storage for 8 dies x
2 directions x 128 lanes = 2,048 codes, about 16,000 flops a partition. The
write eye is swept first, so the read-eye sweep of a die runs with its write
lanes already at their new centres.

Drift tracking
~~~~~~~~~~~~~~

Each group's tracker follows one die at a time and counts votes only from
beats whose ``phy_rdie`` matches it, so a nudge goes to the die that was
read. It moves on to the next die after ``TRACK.dwell`` beats and clears its
counts. A count that reaches the threshold asks for a ``NUDGE`` that carries
the die in ``phy_cmd_code[7:5]``. Nudges have the lowest priority on
``phy_cmd_*`` and are dropped if a drain starts before they are sent. The
votes then build up again after the sweep.

The threshold must be at least 3. The tracker clears a lane's count on the
third strobe edge after the arbiter sends its nudge, once the acknowledge has
passed its synchronizer. A beat is counted on the third rising strobe edge
after it leaves the PHY, and the PHY applies a nudge before the next beat it
returns, so at most one beat read with the old code is counted after the
clear. A lane nudged onto its target then holds at most one stale vote, and
its alternating votes add at most one more, which a threshold of 3 keeps
below the threshold. With 2 the lane can cross again and be nudged a second
time, and with 1 or 0 the stale vote alone sends a second nudge. Values below
3 are illegal programming: the reference model refuses them and the
testbench never writes them except to show that refusal. The drift run checks
one nudge a lane at threshold 3, with traffic long after the nudges, in all
eight partitions.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - sweep sequencer
     - loops over die, direction, pass and code, and sends broadcast
       commands and words to the partitions in the mask
   * - pattern SRAMs (2)
     - ``pat_w`` holds the 256 write-pattern beats and ``pat_e`` the 256
       expected beats, one 128-lane beat a word
   * - pattern broadcast
     - reads both SRAMs at two words in three core cycles and sends them
       down a 4-cycle register tree to all eight partitions
   * - eye store (16 SRAMs)
     - SRAM 2p + g holds group g of partition p, four records a word
   * - packet decoder
     - decodes ``pkt_in_*`` and answers on ``pkt_out_*``
   * - configuration bus
     - pipelines ``cfg_*`` to and from each partition
   * - stream stages
     - a skid buffer for each partition's write stream and a two-entry
       stage for its read stream, at the north pins

Sweep sequencer
~~~~~~~~~~~~~~~

The sequencer is a loop of counters (die, direction, pass, code) around a step
engine that sends ``CODE``, waits ``TIMING.settle``, reads the two SRAMs for
256 words each with ``FRAME`` on the first pattern word, waits ``TIMING.tail``
after the last expected word, and sends ``STEP_END``. It waits on
``seq_ready`` of every partition still in the sweep after ``DRAIN`` and after
each ``PASS_END``. It looks at ``seq_ready`` no earlier than 12 cycles after
the command, which covers the 4 cycles down the tree, up to 3 in the partition
before ``seq_ready`` drops, and the stages back. A partition that raises
``seq_abort`` is taken out of the wait and recorded in the aborted mask.

Pattern broadcast
~~~~~~~~~~~~~~~~~

The broadcast takes four core cycles from the SRAM read to the partition's
input register, the same for all eight partitions:

#. the SRAM's registered output,
#. a register beside the SRAMs,
#. a register at the west or east hub,
#. the partition's input register.

The requirement allows six. ``bc_op``, ``bc_arg`` and both word buses travel
on the same tree. A command keeps its cycle alignment with the words, and
the top holds ``bc_op`` and both word valids at 0 for partitions outside
the mask or dropped from the sweep.

Two words in three core cycles is one word a nanosecond, the TSV rate, when
the TSV clocks and the core clock come from one reference in a 3:2 ratio
(assumed in the interface specification, section Clocks and resets). The
pattern FIFO has 16 entries and starts play-out once it holds 4. Within a
step the TSV side can then run up to 4 words ahead of the broadcast or fall
12 behind. Four words over 256 would be about 1.5% of rate, far more than
phase wander under one reference needs.

The stage length is set by the strip. The SRAMs sit at the middle, about 600
um from the outer partitions. Each hub stands 56% of the way from the pattern
SRAMs to the outer partition's centre (x = 327.8 um and x = 957.7 um as
placed), a little past the midpoint, because its second stage ends in a
partition whose own clock insertion comes off that stage. The SRAM register
drives about 315 um to a hub, and a hub drives at most about 250 um along the
row plus a few tens of microns down to a partition's north edge. No stage therefore spans more than about 350
um. Of the 666.6 ps period, 20 ps of uncertainty, about 60 ps of flop overhead
and a share of the 120 ps skew leave about 450 ps for wire, which we expect a
buffered route on M4 to M7 to meet over 350 um at SS.

The east hub would fall under the keep-out (section Floorplan), and its
registers stand in the 40 um band below it.

Eye store
~~~~~~~~~

A record stream ``rec_*`` comes from each partition. Bit 6 of the lane picks
the group and with it the SRAM (2p + g), and the word address is {direction,
die[2:0], lane[5:2]}. That is 2 x 8 x 16 = 256 words of four 32-bit records,
which fills one 256 x 128 macro. The writer packs four records and writes
the word when the fourth arrives, one write in four cycles at most, which
leaves cycles for packet reads. Record writes go first, and an ``EYE_RD``
waits for a cycle with no write to its SRAM. After ``rst_core_n`` the top
writes 0 to all 256 words of every eye SRAM, in 256 cycles, before it takes
a packet.

Packets, configuration bus and stream stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet decoder sits at the middle of the north edge. It takes one packet
at a time, and a packet that reaches a partition's registers waits for that
partition's response. ``PAT_WR`` and ``PAT_RD`` are refused while a sweep
runs, because the sequencer owns the pattern SRAMs then. The configuration
bus is a pipeline to each partition, registered at the hubs like the
broadcast, and each partition answers two cycles after its request.

Each partition's controller streams pass a stage at the top, below the
partition's north pins, and another at the partition's pins. The write stage
is a skid buffer. The read stage holds two entries and drives ``ctl<p>_rd_data``
through a mux from them, so that ``ctl<p>_rd_ready`` reaches a few control
flops and no data enable, because its 330 ps budget leaves no time for a tree
of 128 enables. The write stage is cleared by the partition's
``core_phy_rst_n`` output, its own core-domain synchronizer of ``phy_rst_n``,
so the write stages at both levels leave a PHY reset on the same edge, and the
PHY reset's wire never leaves the partition. The read stage takes the core
reset alone, because read beats held there are delivered across a PHY reset. The stages of partitions 5 and 6 stand above the SRAMs
like the others, beside the keep-out's north edge.

Sweep throughput
----------------

With four slices a step over all 128 lanes is budgeted at 300 TSV clocks:
12 for the code update and settling, 256 pattern beats, at most 28 for
loopback and checking, and 4 for the edge update. The default schedule of
the sequencer, with ``TIMING`` and ``READ_LAT`` at their reset values (a PHY
loopback latency of 8), fits inside it:

.. list-table::
   :header-rows: 1

   * - part of a step
     - budget, TSV clocks
     - default schedule, core cycles
     - TSV clocks
   * - code update and settling
     - 12
     - 1 for ``CODE`` and 12 of ``TIMING.settle``
     - 8.7
   * - pattern beats
     - 256
     - 384, two words in three cycles
     - 256
   * - loopback and checking
     - 28
     - 23 of expected-stream lag (16 words, without the idle third cycle of
       the last group) and 12 of ``TIMING.tail``
     - 23.3
   * - edge update
     - 4
     - 1 for ``STEP_END``
     - 0.7
   * - total
     - 300
     - 433
     - 288.7

The expected-stream lag is ``READ_LAT - 4`` words, which is 20 - 4 = 16
words or 24 cycles. The stream ends on its last expected word, not on the
idle third cycle of that word's group, so the lag adds 23 cycles to the
step. ``READ_LAT`` is the PHY's loopback latency plus 12 TSV
clocks inside the partition for the pattern FIFO fill, the two crossings,
launch and capture (11.1 to 12.7 measured in RTL simulation over 96 clock
phase combinations). The edge update itself runs in the partition
while the next code settles, so only ``STEP_END`` shows in the schedule. The
default schedule leaves 11.3 TSV clocks a step against the budget, and the
goal below holds with 288.7 x 4 = 1,154.7 against 1,200 at any of the sizing
choices. A die with a longer
loopback needs a larger ``READ_LAT``, and each extra TSV clock of it costs
one clock a step.

With fewer slices, 128 lanes take more passes. At the budget of 300 TSV
clocks a step:

.. list-table::
   :header-rows: 1

   * - SLICES
     - passes
     - TSV clocks for 128 lanes
     - times SLICES
   * - 4
     - 1
     - 300
     - 1,200
   * - 2
     - 2
     - 600
     - 1,200
   * - 1
     - 4
     - 1,200
     - 1,200
   * - 3
     - 2
     - 600 (400 would be proportional)
     - 1,800

SLICES = 3 is accepted by the RTL but is slower than proportional. The
sizing choice is among 1, 2 and 4. A full sweep of 8 dies, both directions
and 256 codes takes at most 8 x 2 x 256 x 300 ns, about 1.23 ms, with four
slices.
Pass ends add about 150 TSV clocks each, well under 1%.

The figure is measured on the workload run as the mean interval, in TSV
clocks, between consecutive ``FRAME`` commands within a pass, times the
number of passes that 128 lanes need. Intervals that span a pass end, a
direction or a die are not counted. The sign-off goal is that figure times
SLICES, at most 1,200.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 151.2 x 75.6 um (11,430.7 um2), with its long edges north
and south. The outline follows from the 7,466 um2 of cells, after the scan
swap, of the synthesis that fixed it. At 68% they need 10,979 um2 of core. A
core of 272 rows (73.44 um) by 2,760 sites (149.04 um) holds 10,945.5 um2
(68.2%), and a margin of four rows (1.08 um) on every side makes the die
exactly 2:1. One more row would make it 11,512 um2, over the sign-off's goal of
11,431 um2. The final layout holds 8,261.7 um2 of cells, 75.5% of the core
(run ``signoff_part_7``).

Every signal pin is on M3, and the pins of an edge are spread evenly over the
core's width:

* South edge, 430 pins, one every 0.347 um (149.04 um / 430): group 0, then
  ``phy_tsv_clk``, ``phy_rst_n`` and the 20 command pins, then group 1. A
  group has 204 pins, the write, read and edge pins of each lane side by side
  in lane order, and between lanes 31 and 32 the launch clock
  (``phy_tsv_clk_w<g>``), forwarded clock, write valid, strobe, read valid,
  4 beat-number and 3 die pins, in that order from west to east.
* North edge, 677 pins, one every 0.220 um, in groups: controller streams
  (260, write and read data bit by bit), broadcast (278), configuration (79),
  records (44), then handshake, resets, scan controls and chain ends.
  ``clk_core`` and ``scan_clk`` sit at the middle (x = 75.4 and 75.6 um), so
  the top's trunk reaches every partition alike and the partition's trees
  reach both halves alike.

The launch pin sits right beside its group's forwarded-clock pin, so the
group's launch tree starts at the middle of the 64 lanes it clocks. Its
``BUFx3`` port buffer and clock mux are placed under the pin, among the
port flops of the lowest rows, and the tree's four segments run along the
lanes (section Forwarded write clocks).

The lowest eight rows of the core (2.16 um) hold the write launch and read
capture flops in pin order, each in the row where it lands nearest its pin (a
row height counts as one micron sideways) and clear of the M3 straps. The
placer places the rest at a density of 0.74, without regions. Spare cells
keep out of those eight rows and the top row (section Spare cells).

Top
~~~

The top is a strip of 1,285.6 x 208.2 um (267,630 um2, against the goal of
268,000 um2), with die and core alike and the origin at the south-west corner.
Its size follows from the partition's and the SRAM's LEF:

* Width. The partition pitch is the partition's width plus the 10 um channel
  limit, rounded down to 0.576 um, the common grid of the M3, M5 and M7 tracks,
  so that the partition pins fall on the top's tracks. That gives 160.704 um,
  channels of 9.504 um and 8 x 160.704 = 1,285.632 um. Partition p stands at
  x = 4.608 + 160.704p um, which leaves 4.896 um at the east edge.
* Height. From south to north: 2.7 um of port buffers (ten rows), 75.6 um of
  partitions, 20 um of low band, 84 um of SRAMs and 26 um of north band. The
  sum, 208.3 um, rounds down to 771 rows, 208.17 um. The SRAM row sits on a
  0.048 um grid at y = 98.256 um, which leaves 19.96 um of low band and
  25.91 um of north band. One more row would still meet the area goal
  (267,977 um2).

Port buffer band. Every PHY port lies on the south edge right below its
partition pin, on M3 with the same shape, with a ``BUFx4f`` (0.432 um) between
them. A partition's 428 buffers (its two launch clock pins have no port)
take 185 um of row under its 151.2 um, 1.22 rows. Drawn alike, they need
rows of one orientation, which come every other row, so at least four rows
and a free one next to the partitions, where the top's rails would meet the
partition's own. The band has ten, five of one
orientation. In the layout of run ``signoff_top_2`` the 3,424 buffers fill
three of them (2,414, 1,007 and 3 cells), each within 0.26 um of its pin.

Launch clock feed. Each launch pin hangs on the port buffer of
``phy<p>_tsv_clk`` through a chain of three ``BUFx4f``, the port buffers'
master, in the band: the first beside the port buffer, the other two under
the launch pin, about 37 um (group 0) and 41 um (group 1) away. The
floorplan places two and the ECO adds the third, since a third cell in the
floorplan moved the whole placement. That makes 48 cells in all, six a
partition, kept from repair with the port buffer's output net. The chain
gives 60 to 64 ps at SS and 34 to 36 ps at FF (``top_launch_1`` layout 7,
section Forwarded write clocks).

==============  ========================================  ======================
object          rule                                      as built (um)
==============  ========================================  ======================
eye SRAM pairs  over their partition's centre, the west   y = 98.256 to 182.256.
                macro mirrored, pin edges facing across   Partitions 5 and 6
                20 um for the eye writer. A pair that     centred at x = 812.4
                would come within 5 um of the keep-out    and 1,115.8, 5.3 and
                stands beside it, on its partition's      4.99 um from the
                side                                      keep-out
pattern SRAMs   a pair of the same kind, at the middle    centre x = 642.8
broadcast hubs  regions 60 um wide in the low band, 0.56  x = 297.8 to 357.8 and
                of the way from the pattern SRAMs to the  927.7 to 987.7,
                outer partition's centre, with the        y = 81.3 to 96.3
                side's configuration and handshake
                registers
stream stages   a region under partition p's north pins   y = 184.3 to 206.2.
                (controller ports and chain ends, on M5)  Partition 3's ends at
                clear of the 50 um middle window, 2 um    x = 617.8, partition
                from the SRAMs and the edge               4's starts at 667.8
keep-out        240 x 40 um, centred over the channel     x = 844.1 to 1,084.1,
                between partitions 5 and 6, 40 um above   y = 118.3 to 158.3
                them
==============  ========================================  ======================

The hubs stand a little past the midpoint, so the first broadcast stage runs
about 315 um and the second 248 um to the outer partition's centre. The second
is the shorter because the partition's own clock insertion comes off it. The
sequencer, packet decoder and eye writers have no region.

The keep-out is the stack's power TSV field, a placement blockage with routing
obstructions on M1 to M7, crossed only by the grid's M8 and M9. Its rows are
cut away with one more row along its north and south edges, because such a row
loses its M5 straps to the obstruction (a clock buffer there read 27 mV on
``VSS`` in run ``so_ir2``). It covers 115.2 um of the width of partitions 5
and 6, and leaves 36.0 um of each free at the outer end for the routes from
their north pins to their stream stages.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal and ``VSS``, fed from the
base die's bumps on M9. Sign-off states static drop in per cent of 0.7 V. The
drops of the two levels add, and the limit of 3% a rail (21 mV) is split:

* 1% in the partition, 7 mV, from its M5 pins to its cells,
* 2% at the top, 14 mV, from the bumps to the partition pins and the top's
  own cells.

The workload run gives the switching activity. Each SRAM counts 3 mW, which
sign-off adds to the 4.2 mW that the kit's timing view gives at the workload,
so run ``signoff_top_2`` counted 7.2 mW a macro. SLVT cells stay at or under
32% of each level's cells. At 0.7 V that run's 441.98 mW is 631 mA, 2.4 A/mm2
over the strip. The partitions draw 8 x 46 mA at 4.0 A/mm2, the SRAMs 18 x
10.2 mA at 7.3 A/mm2 into their own M4 pins, and the top's own cells 79 mA
over the remaining 150,900 um2, 0.5 A/mm2.

Partition. The partition has 0.018 um rails on M1 and M2 along every row, M3
straps of 0.09 um every 10.8 um a rail, halfway between the M5 pairs so that
the stacked vias from M2 to M5 miss them, and M5 straps of 0.12 um every
5.4 um a rail. The M5 straps are its supply pins, 28 a rail, because the top
reaches it from M6 up. At the mean density the rails carry 2.2 uA/um for at
most 2.7 um to a strap and each stack from M2 to M5 carries 12 uA, about
0.5 mV in all (estimate). Run ``signoff_part_7`` measured 2.0 mV on ``VDD``
(0.29%) and 1.97 mV on ``VSS`` (0.28%) at 32.2 mW, which leaves 5 mV of the 7.

Top. Outside the partitions the top has rails and M5 straps of its own. M6 to
M9 run over the partitions and SRAMs too, and only M8 and M9 over the
keep-out. The bump plan is in the Bryony-TCAL integration notes, section
Supply and bumps.

==========  =========================================  ======  ======
layer       straps of each rail                        ohm/sq  ohm/um
==========  =========================================  ======  ======
M5, vert.   0.12 um every 5.4 um, also over the SRAMs  0.463   3.9
M6, horiz.  0.288 um every 5.4 um, the rails in        0.380   1.32
            pairs, one more pair below the
            partitions' middle row
M7, vert.   0.544 um every 10.8 um                     0.401   0.74
M8, horiz.  2.0 um every 12.5 um, rails 6.25 um apart  0.401   0.20
M9, vert.   four 2.0 um straps under each 16 um pad    0.401   0.050 (four)
==========  =========================================  ======  ======

The sheet resistances are the sign-off analysis' own (run ``top_ir_1`` works
with its 0.401 on M8 and M9), with 11.8 ohm a V5 cut, 8.2 ohm a V6 or V7 cut
and 6.3 ohm a V8 cut. The kit's extraction rules agree on M6 and M7 (11.9 and
12.5 ohm/um at 32 nm) but give 0.338 and 0.356 ohm a square on M8 and M9, so
the analysis is 12 to 19% high there. The deck caps M8 and M9 at 2.0 um and
M6 and M7 at 0.64 um, which is why a pad takes four straps.

Each rail has a bump every 50 um in both directions, so a ``VDD`` bump feeds a
tile of 50 x 50 um, 10 mA over a partition. The M8 pitch is a quarter of the
bump pitch, so every bump row lies on a ``VDD`` strap with a ``VSS`` strap
6.25 um to either side, and sign-off feeds each M9 strap under a pad at the
bump row and 7 um either side. We sized M8 and M9 for the partitions' 4.0
A/mm2. A strap fed at points 2L apart, loaded with i' per micron and of r ohm
per micron, drops i' r L^2 / 2 midway. As an estimate, with the worst points of
all layers taken to coincide:

===============  =========  ==========================================  ======
layer            i'         L                                           drop
===============  =========  ==========================================  ======
M9, four straps  200 uA/um  18 um, from the outer feed point to midway  1.6 mV
                            between bump rows
M8               50 uA/um   17.25 um, from the pad column's 15.5 um to  1.5 mV
                            midway between columns
M7               43 uA/um   5.25 um between M8 straps                   0.4 mV
M6               22 uA/um   5.1 um between M7 straps                    0.4 mV
total                                                                   3.9 mV
===============  =========  ==========================================  ======

The same sums for the first grid (M8 1.6 um every 25 um, one 1.6 um M9 strap a
column) give about 18 mV, against 22.7 to 24.5 mV measured at the partitions
in run ``signoff_top_1``. The present grid leaves about 10 mV of the 14 mV
share for what the estimate leaves out.

The largest part left out is that the analysis draws a partition's current at
the middle row of its pins (y = 40.5 um), 1.64 mA a pin. It leaves the pin
through the M6 crossings of its rail, two bar cuts of 5.9 ohm together, and
each micron of pin between the row and a crossing adds 3.9 ohm. With the
regular pairs alone the nearest crossing could lie 2.7 um away. The pairs are
therefore placed from the middle row, with one more pair just below it, so
``VDD`` crosses 0.5 um below and 0.9 um above the row and ``VSS`` 0.9 um below
and 0.5 um above. That pair alone took the partitions from 12.0 to 13.0 mV to
8.2 to 9.1 mV on ``VDD`` (runs ``so_ir2`` and ``so_ir3``). In silicon the
current enters along the whole pin, nearer the estimate.

Measured at the top, run ``so_ir3`` read 1.36% (9.5 mV) on ``VDD`` and 1.60%
(11.2 mV) on ``VSS``, and the whole sign-off ``signoff_top_2`` read 1.55%
(10.9 mV) and 1.57% (11.0 mV) at 441.98 mW. In the latter the partitions read
10.2 to 10.9 mV on ``VDD`` and 9.6 to 11.0 mV on ``VSS``, the top's own cells
at most 8.3 and 7.9 mV and the SRAMs 2.8 to 4.4 mV. ``u_part_0`` is the worst
on ``VSS``, because partitions 0 and 7 reach about 30 um past the outer
``VSS`` pad metal (5 um past the ``VDD`` metal). With the partition's own
2.0 mV, a partition's cells see about 13 mV at most, of the 21 mV limit.

The deck sets two cut pitches. V6 cuts are 32 nm and need 45 nm between them,
a pitch of at least 0.077 um, while the grid generator by default keeps the
LEF's 34 nm, so the grid sets 0.078 um (4 x 7 cuts where M6 meets M7). V8 cuts
are 40 nm and need 57 nm, a pitch of at least 0.097 um. The grid sets
0.114 um, 17 x 18 cuts where M8 meets M9 (about 0.02 ohm).

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - budget
     - ports
     - value
     - against
     - left inside
   * - controller
     - ``ctl*``
     - 330 ps in, 300 ps out, of ``clk_core``
     - mean arrival
     - about 316 ps in, 346 ps out
   * - packets
     - ``pkt*``
     - 300 ps in and out, of ``clk_core``
     - mean arrival
     - about 346 ps
   * - abutting PHY
     - ``phy*_cmd*``
     - 360 ps out, of the partition's ``clk_tsv<p>``
     - partition p's ``phy_tsv_clk`` pin
     - 610 ps including the TSV clock's insertion; slack +225.7 ps setup at
       SS and +145.7 ps hold at FF (``release_10`` and ``release_11``)
   * - write groups
     - ``phy*_wdata*``, ``phy*_wvalid*``
     - within 30 ps of the group's ``clk_wfwd<p>_<g>``
     - pin
     - the window itself
   * - read groups
     - ``phy*_rdata*``, ``phy*_redge*``, ``phy*_rvalid*``, ``phy*_rseq*``,
       ``phy*_rdie*``
     - valid 250 ps either side of the strobe edge, 250 ps min and 750 ps
       max of ``clk_rstb<p>_<g>``
     - pin
     - see below

"Mean arrival" means that the neighbour's clock is taken to arrive at the
mean clock arrival of our port registers, so only the skew among those
registers counts against the budget. The amount left inside is the period
less the budget and the setup uncertainty (666.6 - 330 - 20 = 316.6 ps for
a controller input, and 1000 - 360 - 30 = 610 ps for a PHY command).

The PHY commands count from the TSV clock's edge at the ``phy_tsv_clk`` pin
of partition p (``u_part_<p>/phy_tsv_clk``), which feeds the command
registers, so the TSV clock's insertion inside the partition counts against
their 610 ps.

Read hold margin. The data changes 250 ps after the strobe edge at the pins,
and the capture flop sees the strobe after the spine's insertion. Hold is met
while 1.05 times that insertion, plus 8 ps of hold uncertainty and about 10 ps
of flop hold time, stays under 250 ps plus the short pin-to-flop delay. That
caps the insertion at about 220 ps at SS. The strobe spine is therefore built
short and is not let grow toward the 380 ps target. If it cannot stay under,
the data paths get a matching delay. Setup at SS leaves room for the hold
padding that shift mode needs on these inputs (section Scan), and keeps
9.8 ps after it.

Read skew. Each lane's data-minus-strobe delay to its capture flop must lie
within 40 ps of its group's mean. The spine and the equal pin-to-flop
distances are what meet it.

Scan
----

Every flop with a scan twin becomes a scan flop in the floorplan, and the
chains are stitched by location after global placement. The reset
synchronizers' flops reset asynchronously, have no scan twin in the kit and
stay off the chains (16 in a partition, 24 at the top). The partition has four
chains, ``scan_in[3:0]`` to ``scan_out[3:0]`` on its north edge. The top has 36
at its ports. Bits 4p to 4p + 3 pass through partition p's chains, with a
port buffer each way, and bits 32 to 35 are the top's own.

====================================  =====  ==============  =============
chains                                flops  lockup latches  polarity
====================================  =====  ==============  =============
partition 0, 1, 2 (top 4p to 4p + 2)  2,917  3 each          inverting
partition 3 (top 4p + 3)              2,918  3               non-inverting
top 32 to 35                          1,908  none            non-inverting
====================================  =====  ==============  =============

The partition's figures are from run ``part_launch_5``: the stitch's log,
and a trace of each chain through its final layout, which also found the
polarities. ``make scan-shift-part`` shifted all four on the final netlist
of run ``part_launch_9``, whose chains are those of run ``part_launch_12``.
The top's figures are unchanged from the scan shift
check on the final netlists of commit ``2abe8c6``, where all 36 chains
shift (and earlier run ``own_checks_1``), and the top's placement of
``top_launch_1`` layout 7 stitched its four chains to 1,908 flops again. The longest
chain loads in 2,918 x 10 ns = 29.2 us at 100 MHz.

* Each chain takes an equal share of the scan flops from west to east. Within
  it the flops go tree by tree, the largest tree first, and within a tree in
  bands of eight rows from north to south, turning at each band.
* Where a chain passes from one clock tree to another, a ``DLLx1`` latch
  clocked by the tree that it leaves holds the bit for half a period, so the
  shift does not depend on the skew between the trees. A partition shifts on
  six trees (core, TSV, two launch trees and two strobes). All the top's
  flops hang on the one tree behind its root mux and need no latch.
* A tree of at most 100 flops (``SCAN_SEGMENT_MAX``) is one segment of the
  chain that holds most of it, and comes second in that chain, right after
  the largest tree, so that a lockup latch stands on each side of it. The
  other flops then fill the four chains to equal lengths. Only the two
  launch trees (65 flops each) are that small. In run ``part_launch_5``
  group 0's tree lies in chain 0 and group 1's in chain 3.
* The kit's scan flops have only QN, and each QN drives the next flop's SI, so
  a chain inverts when its length is odd. The check also counts the inverters
  that repair puts on scan wires.
* A chain never ends on a synchronizer's first stage (90 in the partition),
  whose output may be metastable in capture. Such a flop is moved back from
  the end, and a ``BUFx2`` from the last flop replaces the RTL's tie on
  ``scan_out``.

Launch segments. In shift the launch flops take ``scan_clk`` through their
mux and one segment, while the TSV registers take it through their mux and
the tree builder's levels, so the launch trees lead the TSV tree. Each launch
tree is therefore kept whole in one chain between two lockup latches, the
first on the core tree and the second on the launch tree, and no chain
starts or ends on it. The shift then depends on no skew between a launch
tree and its neighbours in the chain, and the scan ports keep the trees that
they had. In ``func`` the scan wire from the first latch into the launch
tree is a crossing from ``clk_core`` and is bounded like the others. Without
that bound run ``part_launch_4`` timed it as a synchronous path, and setup of
``clk_tsv_w0`` failed by 155.9 ps at SS.

Shift clock. Every root clock mux selects ``scan_clk`` in shift, and the top's
registers take it through the root mux and the core trunks. The partitions'
``scan_clk`` pins have a trunk of their own, binary and of ``BUFx24``
repeaters like the core's low trunk, 3 um above it and fed from the scan
clock's port buffer, so that each partition shifts with the top's registers.
Before that trunk the partitions' inputs missed shift hold by 465.6 ps (run
``signoff_top_1``).

The two paths do not scale alike with the corner. A partition's registers sit
behind about 560 um of trunk wire, whose delay hardly falls from SS to FF;
the top's registers sit behind the taps' delay cells and the tree builder's
buffers, which speed up by about a third. With the scan trunk alone, the
PHY read inputs, which reach a partition through their port buffer and
nothing else, met shift hold by 78.6 to 97.2 ps at SS but missed it by 9.0
ps (outer partitions) to 24.5 ps (middle ones) at FF (run ``release_2``).
Buffers (``BUFx4f``) on the root mux's scan input, beside the mux, therefore
make the top's registers later in shift alone. Being cells, each adds about
10 ps at FF and 15 ps at SS. The count is set by the window that the
partitions' ports leave, measured on the release layout:

* at least 24.5 ps at FF, plus margin, for the read inputs of the middle
  partitions (the outer ones need 9.8 ps);
* at most the hold margin of the paths out of the partitions, into the
  top's registers and to the PHY outputs: 38.0 ps at SS (partition 6) and
  46.9 ps at FF (partition 1) before the change.

Two cells would then have left the middle partitions short at FF; four would
take the partitions' outputs to within about 4 ps of missing hold at SS.
With three, trial layout 15 (run ``top_closure_4``) met shift hold on these
paths by 4.6 ps or more at FF and 19.5 ps or more at SS.

The taps of run ``top_closure_5`` moved the top's registers about 12 ps
later against the partitions at FF and 18 ps at SS, in both modes, and with
three cells the sign-off read (trial layout 27, ps):

============================================  =======  =======
paths in shift                                FF       SS
============================================  =======  =======
PHY read inputs into the partitions           +14.6    +137.6
partitions' outputs to the PHY ports          +27.1    +6.4
partitions' outputs into the top's registers  +12.6    +12.3
============================================  =======  =======

Flat timing, which counts the shift budgets from a register near the mean of
both levels, left the controller inputs 1.0 ps short of hold at FF. One cell
less gives the PHY read inputs about 10 ps less at FF and the rest that much
more, so the count is now two. On trial layout 29 the sign-off read +7.1 ps
on the PHY read inputs at FF, +24.0 ps on the outputs to the PHY ports at SS
and +30.1 and +33.4 ps into the top's registers at FF and SS, and flat
timing passed in shift at both corners (hold +1.0 ps at FF). The cells
change nothing in ``func``, where ``scan_mode`` holds the mux on
``clk_core``.

Read inputs in shift. The hold padding on the PHY read inputs is the
partition's own, since the top pads none of its PHY inputs (a pad there
would move the functional read window). The top times these inputs in shift
from its registers' mean arrival, which at FF comes up to 57 ps ahead of the
registers of a middle partition, while the partition's own shift budgets
count from its mean arrival. With no allowance the first layout after the
read join mend padded each input with three buffers, and the top missed
shift hold at FF by 35.6 ps on partitions 4 and 5. The partition's shift
constraints therefore let these inputs change 50 ps ahead of its mean
arrival, which with the flow's 22 ps hold margin covers the top's 57 ps.
A hold buffer is about 2.5 times slower at SS than at FF, so the padding
costs the inputs' functional setup: at 75 ps the partition missed read
setup by 13.5 ps at SS, and at 50 ps it keeps 9.8 ps. The flow repairs this
hold before detailed routing; an ECO stage on the routed partition
(``make part-eco``) then gives each PHY read input still short of 3 ps of
shift hold at FF, on the extracted wires, delay cells in place of buffers of
the same footprint, from its capture flop back, while the input keeps 15 ps
of setup at SS. No cell moves, and only those cells' nets are routed again.

Chain inputs. The top's own chains start on flops whose shift clock comes late
against the mean arrival that the scan inputs count from, and they missed hold
by 88 ps at SS and 63 ps at FF. Each of ``scan_in[32]`` to ``scan_in[35]``
therefore passes three ``HB4xp67`` delay cells before its first flop, while
setup has the whole 10 ns period. In the partition each scan input passes one
``HB3xp67``, which keeps the first flop's hold in functional mode.

Scan enable. The top's ``scan_en`` drives a tree of buffers rebuilt by
location after placement (leaves over at most 32 scan flops, branches over
at most 8 loads). Both modes hold ``scan_en`` constant, so the flow's repair
never sees the tree's slew and may size its buffers down: on trial layout 36
(run ``top_closure_6``) five branch buffers ended as ``BUFx2`` and the
sign-off, which reads the net switching, found 28 pins over the 320 ps slew
limit at SS. The tree is therefore sized where it is built. With the case
analysis lifted, each buffer whose loads see more than 200 ps at SS on
placement wires takes the next size up, and the whole tree is then kept from
repair. The 200 ps leaves room for the routed wires, which read longer. The
top's placement (``top_launch_1`` layout 7) built 274 buffers in three
levels and raised none. The ECO's step, which raises any buffer whose loads
see more than 250 ps at SS after routing, still raised four on that layout,
so the placement's estimate reads the routed slews short.

The shift constraints hold ``scan_mode`` and ``scan_en`` at 1 and the
functional clocks at 0, and time ``clk_scan`` at 10 ns with 20 ps of setup and
8 ps of hold uncertainty. The ports are bounded as follows:

===================  ========================================================
ports                bound in shift
===================  ========================================================
chain ends           0 to 2,000 ps of ``clk_scan`` at the registers' mean
                     arrival
data ports           the same for ``ctl``, ``pkt``, the PHY data and command
                     ports and ``phy<p>_wclk<g>``, which the top's registers
                     still drive
``rst_core_n``       1,100 ps to every endpoint, no hold check
``phy<p>_rst_n``     1,000 ps, no hold check
===================  ========================================================

The resets are held inactive while shifting but still reach the synchronizers
asynchronously, so they keep their functional bounds. The partition's own
shift constraints bound them by the scan period. Run ``signoff_top_2`` met
shift hold at SS and missed it by 25.2 ps at FF on the PHY read inputs. With
the three buffers on the root mux's scan input, run ``release_3`` met it on
those inputs at every corner and missed it by 0.09 ps at FF on two
controller inputs into write stage 3 (shift clock above); trial layout 29,
with two buffers and the ECO's last swaps, met it everywhere.

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made by changing
metal alone. They are placed after global placement, right after the scan
stitch (at the top after the scan-enable tree too), in groups of seven cells
side by side in one row, all RVT:

* ``NAND2x1``, ``NOR2x1``, ``INVx3``, ``BUFx2`` and ``AO22x1`` (the kit has
  no 2:1 mux cell, so the AO22 with the inverter on the select stands in
  for one),
* one ``SDFHx1`` scan flop,
* one ``TIELOx1`` in the middle of the group, whose output ties every input
  of the other six, the flop's D, SI and SE included.

We aim at about 1% of a level's standard cells, counted at placement before
the spares come in (tap cells, fillers and macros left out). A group holds
seven cells, so the target is that count / 700 groups, rounded. The groups stand on a
regular grid over the free rows. Of the grids whose pitch is close to
square, the one with the number of usable points nearest the target is
taken, and a point that falls on a macro or a blockage is dropped.

=========================  =============  ======  ======  ======  =====  ========
level                      cells counted  target  grid    groups  cells  area
=========================  =============  ======  ======  ======  =====  ========
partition (part_launch_5)  44,393         63      13 x 5  65      455    55.9 um2
top (top_launch_1, 7)      50,294         72      31 x 5  73      511    62.8 um2
=========================  =============  ======  ======  ======  =====  ========

The partition's placement of run ``part_launch_5`` is also that of
``part_launch_12``, whose later stages alone differ. At the top 82 of the grid's 155 points have no room,
most of them over the partitions and SRAMs. A group that falls inside a
region (hubs and stream stages) joins the region, because the legalizer
moves cells of no region out of one.

Rows kept free. The partition keeps its eight south rows for the port
flops and its north row for the clock muxes and port buffers there. The top
keeps its ten south rows for the port buffer band and its six north rows for
the north port buffers.

Kept and free cells. The combinational spares, their tie cell and the tie
net are kept from repair, which would otherwise remove or resize cells
that drive nothing. The flops stay free, because the tree builder stops at
a kept flop. Each spare flop's clock is on the net behind the core clock's
root mux, so the tree builder takes it as an ordinary sink of the core tree.
With SE tied low it captures 0 in both modes and stays out of the chains.
The spares are placed, not fixed, so detailed placement may move a group's
cells a row or a few sites apart (in run ``part_launch_5`` group 0 spans
three rows).

The spares count in each level's cell area but not among its synthesized
cells. In the partition they take 55.9 um2, 0.5% of the core.

Metal-only change. A change takes the cells that it needs from the nearest
group, frees each pin that it uses from the tie net and routes to it on
metal. Unused pins stay tied. A spare flop brings its core clock with it,
and its SI and SE can stay tied. A register of another clock domain cannot
use one without a new clock wire. ``make spare-list`` writes the list of
each level's spares for the hand-off (instance, master, place and
orientation) and refuses a level without spares, an unplaced spare or an
untied input. ``make spare-list-test`` sees each refusal.

Verification plan
-----------------

The specification and a SystemVerilog reference model come before the RTL.
The reference model computes, from the pattern, the PHY model's hidden eyes
and the sweep settings, every eye record and centre code that a sweep must
produce.

One self-checking top-level testbench drives all eight partitions. It is
written from this specification and the interface specification by someone
other than the author of the RTL, and the partitions are tested where they
stand in it. It contains:

* a PHY model per partition with loopback of fixed latency, framing by
  ``FRAME`` and ``phy_wvalid``, a code table per lane and die, a hidden eye
  per lane in code space, drifting lanes, beat numbers and die tags,
* a controller model per partition with random stalls,
* a packet driver and checker.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - a sustained sweep of partitions 0 to 3 with traffic and drift on the
       others; every record, every lane's centre in the right die's table,
       eye SRAM readback; prints ``FIGURE sweep_step_tsv_clocks N`` and
       ``FIGURE slices N``, and gives the activity for power
   * - ``test=reset_traffic``
     - each reset alone in mid-traffic, both together, an access in the
       first cycle after each reset, and PHY commands lost to a PHY reset
   * - ``test=reset_sweep``
     - a core reset in a read-eye step and a PHY reset that aborts a sweep
   * - ``test=reset_min``
     - each reset at its minimum length, alone and together, from a random
       start state and at offsets over each crossing
   * - ``test=read_stall``
     - read stalls within the limit lose nothing; long stalls with skewed
       strobes drop beats but never mix halves
   * - ``test=frame_drop``
     - a PHY model that drops one looped beat; the invalid mark and a clean
       next pass
   * - ``test=drain``
     - a sweep started in full-rate traffic; every accepted beat arrives once
   * - ``test=write_capture``
     - idle clocks and repeated equal beats told apart by ``phy_wvalid``,
       ``WSEL`` and ``WINV``
   * - ``test=drift``
     - nudges land in the read die's table; lowest lane first and one nudge
       a lane when many cross together
   * - ``test=packets``
     - packets of every op, and packets that meet a sweep or a record write

Every run also checks that each write lane and ``phy_wvalid<g>`` change
only on a rising edge of the group's forwarded clock
(``write_lanes_on_forwarded_edge``), which the write groups' multicycle
constraints rely on, and that a beat offered on ``ctl<p>_rd_valid`` stays,
with its data, until it is taken.

SLICES = 2 and 4 are built and run outside sign-off (``make
bench-slices``), because sign-off runs the design as built, with SLICES = 1.
The ten runs also pass in a four-state simulator (``make bench-four-state``).

Beside the testbench, our own checks run on the final layouts of both
levels, each shown once to fail on a bad input under ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - check
     - what it does
   * - ``make scan-shift-part``, ``make scan-shift-top``
     - traces every chain (4 and 36) of the final netlist and shifts a random
       pattern through all of them at once in the simulator
   * - ``make xcheck-part``, ``make xcheck-top``
     - four-state simulation of the final netlists from X: no control output
       is unknown after the resets, in three orders of reset release
   * - ``make flat-timing``
     - both levels' netlists and extracted wires timed flat, both modes, SS
       and FF, with the partitions' crossing rules at the top's clock names
   * - ``make clock-tree-report``
     - insertion, skew and slew of every clock at every register, flat,
       against 650 and 120 ps (core) and 380 and 60 ps (TSV and strobes)
   * - ``make lane-skew``
     - every write and read lane of all 32 groups at SS and FF, flat
   * - ``make vt-share``, ``make core-util``
     - SLVT share of cells at each level, and the partition's utilization
