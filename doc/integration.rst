Bryony-TCAL integration notes
=============================

Bryony-TCAL (``tcal_top``) is a strip of 1,285.6 x 208.2 um on the base die
that serves eight HBM4 channels. Its eight partitions (``u_part_0`` to
``u_part_7``) sit in a row on the south edge against the TSV PHYs, and its
controller, packet and core clock ports are on the north edge. These notes
list what the block expects from its neighbours and what it hands over.
Ports and behaviour are defined in the Bryony-TCAL interface specification,
and the floorplan, clocking and budgets are derived in the Bryony-TCAL
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - frequency
     - note
   * - ``clk_core``
     - base-die PLL
     - 1.5 GHz
     - one tree across the top and all partitions
   * - ``phy<p>_tsv_clk``
     - PHY p
     - 1.0 GHz
     - asynchronous to the core clock and to other PHYs
   * - ``phy<p>_rstrobe<g>``
     - core dies, with the read data
     - 1.0 GHz
     - asynchronous, two per partition
   * - ``phy<p>_wclk<g>``
     - the block, from ``phy<p>_tsv_clk``
     - 1.0 GHz
     - forwarded write clock, an output
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift mode only

The block times all functional clocks as asynchronous. For the pattern
broadcast it also assumes that ``clk_core`` and every ``phy<p>_tsv_clk`` come
from one reference in a 3:2 frequency ratio, with any phase. The sweep then
delivers one pattern word a nanosecond, the rate at which each partition's
TSV side plays them out. A TSV clock from another reference can overflow or
underflow the partition's pattern FIFO, and the steps that it hits are marked
invalid. Traffic mode does not depend on the ratio.

``clk_core`` and ``scan_clk`` enter at the middle of the north edge. Behind
its port buffer, ``clk_core`` passes the root clock mux, which selects
``scan_clk`` in shift, and a root buffer that drives two binary trunks of
``BUFx24`` repeaters on M6 and M7. The low trunk runs in the band between the
partitions and the SRAMs and ends on each partition's ``clk_core`` pin, at
the middle of the partition's north edge. The north trunk runs above the
SRAMs and ends in the stream stages, which hold most of the top's registers,
so their clock neither crosses the SRAM row nor runs round the keep-out. The
partitions' ``scan_clk`` pins sit beside their ``clk_core`` pins and have a
low trunk of their own from the scan clock's port buffer. Two ``BUFx4f``
between that port buffer and the root mux make the top's registers later in
shift alone, by about 20 ps at FF and 30 ps at SS, so that they shift with
the partitions' registers at both corners (Bryony-TCAL specification, section
Scan). The TSV clock and
strobes of partition p reach only partition p, each through one port buffer
in the band below it, and their trees lie inside the partition.

A partition has seven clock pins: ``clk_core`` and ``scan_clk`` on its
north edge, and on its south edge ``phy_tsv_clk``, the two strobes and two
launch clock pins, ``phy_tsv_clk_w0`` and ``phy_tsv_clk_w1``. A launch pin
sits between lanes 31 and 32 of its write group, beside ``phy_wclk<g>``, and
clocks only that group's 64 launch flops, its ``phy_wvalid`` flop and its
forwarded clock. The top feeds all three TSV clock pins of partition p from
the port buffer of ``phy<p>_tsv_clk``, each launch pin through a chain of
three ``BUFx4f`` in the band, which brings the launch flops in with the
partition's other TSV registers (60 to 64 ps at SS and 34 to 36 ps at FF,
Bryony-TCAL specification, section Forwarded write clocks). The top's ports
do not change, so the chip needs nothing new for them: ``phy<p>_tsv_clk``
still loads one port buffer.

The core clock's insertion target is 650 ps at SS from the port to every
flop of both levels (Bryony-TCAL specification, sections Clocks and Core
clock budget). Flat on both levels' extracted wires, ``make
clock-tree-report`` on the latest whole run's layout measured 601.1 ps with
the late derate (run ``release_5``). The controller and packet
budgets count from the mean clock arrival of the block's port registers, so
the chip's tree must give the controllers and the packet source their edge
at that time, not at the time of the edge at the ``clk_core`` port.

Resets
------

``rst_core_n`` and the eight ``phy<p>_rst_n`` are active low and may be
asserted at any time, independently. Their minimum lengths, with all clocks
running, are given in the interface specification, section Clocks and
resets. A shorter pulse is not supported. After ``rst_core_n`` the top
clears its eye SRAMs, which holds ``pkt_in_ready`` at 0 for 256 more core
cycles.

Every ``phy<p>_rst_n`` sets calibration-lost in partition p, which is why
that bit reads 1 after power-up. During a sweep it also takes partition p
out of the sweep. Software should run a sweep for the channel after
power-up and after any PHY-side reset.

What the PHY must do
--------------------

The design relies on the following PHY behaviour, and the testbench models
the PHY this way:

* Commands. The PHY takes at most one command a TSV clock on
  ``phy<p>_cmd_*`` and acts on each, including the die in the code field of
  ``NUDGE``. It applies code changes between beats.
* Write beats. A beat is a TSV clock with ``phy<p>_wvalid<g>`` 1. The PHY
  captures each beat on the forwarded clock edge that leaves with it, and
  must not count idle clocks as beats.
* Code changes. A beat launched 12 TSV clocks or more after
  ``SET_ALL_W`` or ``SET_ALL_R`` uses the new code.
* Loopback. While loopback is on, write lane i of a group returns on read
  lane i of the same group after a fixed latency of at most 8 TSV clocks,
  and the swept lanes use the sweep code. Loopback off restores every lane
  to its table code. A longer latency can be set per die in ``READ_LAT``,
  at a cost of one TSV clock a step for each clock.
* Framing. After ``FRAME`` the PHY returns with ``phy<p>_rvalid<g>`` 1 the
  256 beats that follow it, counted by ``phy<p>_wvalid<g>``, and no others.
  A new ``FRAME`` restarts the count, and loopback off ends a frame.
* Beat numbers. ``phy<p>_rseq<g>`` counts every read beat modulo 16, equal in
  both groups for the two halves of one read, whether or not the block
  accepts it.
* Die tags. ``phy<p>_rdie<g>`` gives the die that each read beat came from,
  and the selected die during loopback.

Port budgets
------------

The top's constraints set these budgets at the top's ports. Delays are in
ps. "Mean" counts from the mean clock arrival of the block's registers on
those ports, so only the skew among them counts against the budget
(Bryony-TCAL specification, section Timing budgets at the ports). "Pin"
counts from the clock's edge at the block's own pin. The constraints find
the mean reference with ``at_mean_arrival``, a procedure of the sign-off
installation that they source, which picks the register nearest the mean
arrival once the clock tree is built; a chip-level flow must provide the same
procedure or give the reference register's clock latency in its place. The
PHY commands of partition p count from the edge of ``clk_tsv<p>`` at the
partition's own ``phy_tsv_clk`` pin, which feeds the command registers
(``-reference_pin u_part_<p>/phy_tsv_clk``).

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input min / max
     - output min / max
     - driving cell
     - load
   * - func
     - ``ctl<p>_*``
     - ``clk_core``, mean
     - 0 / 330
     - 0 / 300
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
   * - func
     - ``pkt_*``
     - ``clk_core``, mean
     - 0 / 300
     - 0 / 300
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
   * - func
     - ``phy<p>_cmd_*``
     - ``clk_tsv<p>``, ``u_part_<p>/phy_tsv_clk``
     -
     - 0 / 360
     -
     - 3 fF
   * - func
     - ``phy<p>_wdata<g>``, ``phy<p>_wvalid<g>``
     - ``clk_wfwd<p>_<g>``, pin
     -
     - 30 / -30, on the launching edge
     -
     - 3 fF
   * - func
     - ``phy<p>_wclk<g>``
     - generates ``clk_wfwd<p>_<g>``
     -
     -
     -
     - 3 fF
   * - func
     - ``phy<p>_rdata<g>``, ``phy<p>_redge<g>``, ``phy<p>_rvalid<g>``,
       ``phy<p>_rseq<g>``, ``phy<p>_rdie<g>``
     - ``clk_rstb<p>_<g>``, pin
     - 250 / 750
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - both
     - ``clk_core``, ``phy<p>_tsv_clk``, ``phy<p>_rstrobe<g>``, ``scan_clk``
     - clock sources
     -
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - both
     - ``rst_core_n``
     - none
     - at most 1,100 to every endpoint, no hold check
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - both
     - ``phy<p>_rst_n``
     - none
     - at most 1,000, no hold check
     -
     - ``BUFx4_ASAP7_75t_R``
     -
   * - func
     - ``scan_in``, ``scan_out``
     - none
     - at most 1,000, no hold check
     - at most 1,000, no hold check
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
   * - shift
     - ``scan_in``, ``scan_out``, the ``ctl``, ``pkt`` and PHY data ports,
       ``phy<p>_wclk<g>``
     - ``clk_scan``, mean
     - 0 / 2,000
     - 0 / 2,000
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF

``scan_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in
``shift``. The tester holds ``scan_clk`` low in ``func`` and the functional
clocks low in ``shift``. The write groups' output delays, with a multicycle of
0 for setup and -1 for hold, compare each lane with the forwarded edge that
it leaves with, so the window is 30 ps either side of that edge.

PHY pin timing
~~~~~~~~~~~~~~

At the top's PHY pins the design assumes the following, as the constraints
above state it:

* Write groups. Every lane and ``phy<p>_wvalid<g>`` reaches its pin within
  30 ps of the rising edge of ``phy<p>_wclk<g>`` launched with it. The
  forwarded clock carries 1 ps of uncertainty, because the jitter of the
  launching TSV edge is common to clock and data.
* Read groups. Lanes, edge samples, valid, beat number and die tag change no
  earlier than 250 ps and settle no later than 750 ps after the strobe edge
  at the pins, which makes them valid 250 ps either side of the capturing
  edge.
* Commands. The PHY captures ``phy<p>_cmd_*`` with 360 ps of setup and no
  hold, against its TSV clock edge taken at partition p's ``phy_tsv_clk``
  pin.
* Clocks. ``phy<p>_tsv_clk`` and both strobes have a 1,000 ps period, with
  30 ps of setup and 8 ps of hold uncertainty.
* Drive and load. The PHY is taken to drive each of the block's inputs like
  a ``BUFx4_ASAP7_75t_R`` and to load each output with 3 fF.

Outline and pins
----------------

The die and the core are both 1,285.6 x 208.2 um (267,630 um2), with the
origin at the south-west corner. From south to north the strip holds:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - content
   * - port buffers
     - 2.7 um, ten rows
     - a ``BUFx4f`` for every PHY port, under its partition pin
   * - partitions
     - 75.6 um
     - ``u_part_<p>`` at x = 4.6 + 160.7p um, y = 2.7 um, with 9.5 um
       channels
   * - low band
     - 20.0 um
     - low trunks of the core and scan clocks, reset trunk, broadcast hubs
   * - SRAMs
     - 84 um
     - eye SRAM pairs over their partitions, pattern SRAMs at the middle
   * - north band
     - 25.9 um
     - stream stages, north clock trunk

Pins are on the north and south edges only.

* South edge. Every PHY port of partition p lies right below the
  partition's own pin, on M3 with the same shape. The ports are therefore in
  the PHY's lane order, group 0 west of group 1, with the TSV clock,
  ``phy<p>_rst_n`` and the command pins between the groups, and each group's
  forwarded clock, strobe and beat controls between its lanes 31 and 32.
  The partition has 430 pins on that edge and the top 428 ports under it.
  The two left over are the launch clock pins beside each forwarded clock,
  which the launch feed drives (section Clocks). The port buffers stand in
  the band's five rows of one orientation, so that every lane, valid, strobe
  and forwarded clock has the same cell and wires of the same length. The
  feed's 48 cells stand in the same band, the first of each chain beside the
  TSV clock's port buffer and the other two under the launch pin; the ECO
  adds the third.
* North edge, on M5. The controller ports of partition p and the ends of
  its four chains (``scan_in`` and ``scan_out`` bits 4p to 4p + 3) lie over
  partition p, in the order of the partition pins that they serve. A 50 um
  window at the middle holds, from west to east, ``scan_in[35:32]``,
  ``pkt_in_*``, ``clk_core``, ``rst_core_n``, ``scan_clk``, ``scan_en``,
  ``scan_mode``, ``pkt_out_*`` and ``scan_out[35:32]``. Every north port
  that reaches a partition pin, and both clock ports, has a buffer in the
  rows under the north edge.

Signals use M1 to M5 inside the partitions and M2 to M7 at the top. The
clock and reset trunks run on M6 and M7 at three times the minimum spacing.
M8 and M9 carry supply only.

Keep-out
--------

The stack's power TSV field is a keep-out of 240 x 40 um at x = 844.1 to
1,084.1 um and y = 118.3 to 158.3 um. It is centred over the channel between
partitions 5 and 6, with its south edge 40 um above the partitions, and
covers about 115 um of the width of each. The block places no cells there,
its rows are cut away together with one row along each of its north and
south edges, and M1 to M7 are obstructed. Only the grid's M8 and M9 straps
of both rails cross it. No signal or clock wire does.

The eye SRAM pairs of partitions 5 and 6 stand west and east of the keep-out
with 5 um of clearance. The east hub stands below it in the low band, and
those partitions' signals to the hub run through the 40 um below it. Their
stream stages stand above the SRAM row like the others, and the routes from
their north pins to the stages pass beside the keep-out's ends.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, fed from the base die's bumps
on M9. Each rail has a bump every 50 um in both directions, and the columns
of the two rails alternate 25 um apart, centred on the die. The 26 ``VDD``
columns lie at x = 17.8 + 50k um, the 25 ``VSS`` columns at x = 42.8 + 50k um,
and the bump rows at y = 25, 75, 125 and 175 um. Under each 16 um pad lie four
2.0 um M9 straps of its rail. Sign-off reads three source points on each of
those straps, at the bump row and 7 um either side, each drawn as a 1.6 um
square, which makes 1,248 points on ``VDD`` and 1,200 on ``VSS``. The layout
writes the points from the floorplan and stops if one misses the rail's
metal.

.. list-table::
   :header-rows: 1

   * - layer
     - top
     - partition
   * - M1, M2
     - 0.018 um rails on the cell rows
     - 0.018 um rails on the cell rows
   * - M3
     -
     - 0.09 um every 10.8 um
   * - M5
     - 0.12 um every 5.4 um, also over each SRAM to reach its M4 supply pins
     - 0.12 um every 5.4 um, the partition's supply pins
   * - M6
     - 0.288 um pairs every 5.4 um, and one more pair below the partitions'
       middle row
     -
   * - M7
     - 0.544 um every 10.8 um
     -
   * - M8
     - 2.0 um every 12.5 um a rail, the rails 6.25 um apart
     -
   * - M9
     - four 2.0 um straps a rail under each pad
     -

The M8 pitch puts a ``VDD`` strap on every bump row with a ``VSS`` strap
6.25 um to either side. Run ``top_ir_1`` gives the reasons for the M8 and M9
sizes and the drop of each grid tried.

The static IR drop limit of 3% a rail is split as 1% inside a partition and
2% at the top, so the chip's grid must hold the source points at nominal
voltage for the block's budget to hold. At the workload's power, with each
SRAM counted at 7.2 mW (the 3 mW of the limits on top of the 4.2 mW that the
kit's view gives), run ``release_1`` measured 0.29% on ``VDD`` and 0.28%
on ``VSS`` inside a partition at 32.2 mW, and 1.55% and 1.57% at the top at
443.1 mW in all.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, about 1% of their
standard cells: 65 groups (455 cells) in each partition (run
``part_launch_12``) and 73 groups (511 cells) in the top (``top_launch_1``
layout 7). A group is a ``NAND2x1``, ``NOR2x1``, ``INVx3``, ``BUFx2``,
``AO22x1`` (in place of a 2:1 mux) and ``SDFHx1``, all RVT, with a
``TIELOx1`` in the middle whose output ties every input of the group. The
groups stand on a regular grid clear of the port rows. The combinational
spares and ties are kept from repair. The spare flops hang on the core
clock tree as ordinary sinks and are on no scan chain. The Bryony-TCAL
specification, section Spare cells, gives the rules.

A metal-only change at either level goes as follows:

* Find in the level's spare list (section Hand-off views) the group
  nearest the change that holds the cells it needs.
* Disconnect from the group's tie net only the pins that the change uses.
  The other pins stay tied.
* Route to those pins on metal alone. A spare flop takes its clock from the
  core tree already, and its SI and SE can stay tied. A register on another
  clock needs a clock wire of its own.

Hand-off views
--------------

``make handoff`` collects the hand-off in ``build/handoff``, which is never
committed. Its ``MANIFEST.tsv`` has a row for every file, with the file's
path in the folder, the stage that made it (for example ``top 6_final``,
``part abstract slow``, ``kit`` or ``repository``), the path it was copied
from, the commit of the tree, its sha256 and its size in bytes. A commit
marked ``+dirty`` means that tracked files differed from it when the folder
was built, so those files came from no committed tree.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``part/tcal_part.lef``
     - abstract for placing the partitions, 151.2 x 75.6 um, with signal
       pins on M3, supply pins on M5 and obstructions on M1 to M5
   * - ``part/tcal_part_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition's timing at each corner, by which the top is timed and
       signed off
   * - ``part/tcal_part_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the partition's parasitics, for flat timing with the top's
   * - ``part/tcal_part.gds``
     - the partition's layout, for the GDS merge
   * - ``part/tcal_part.def``, ``part/tcal_part.odb``
     - the routed partition
   * - ``part/tcal_part.v``
     - final netlist without physical cells, for simulation and timing
   * - ``part/tcal_part_phys.v``
     - final netlist with taps, fillers and decaps, for LVS
   * - ``part/tcal_part.func.sdc``, ``part/tcal_part.shift.sdc``
     - the partition's constraints in each mode
   * - ``top/tcal_top.gds``
     - the merged layout, with the partitions inside. The SRAMs are empty
       cells in it, because the kit has no layout for them.
   * - ``top/tcal_top.def``, ``top/tcal_top.odb``
     - the routed top, with the partitions and SRAMs as blocks
   * - ``top/tcal_top.v``, ``top/tcal_top_phys.v``
     - final netlists, as for the partition
   * - ``top/tcal_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the parasitics of the top's own nets, one extraction made as the
       sign-off makes it (three copies, since the rules have no corners).
       The partition's files are made the same way, and its views are
       written from them
   * - ``top/tcal_top.func.sdc``, ``top/tcal_top.shift.sdc``
     - the top's constraints, which set the port budgets above
   * - ``sram/fakeram_256x128.lef``, ``sram/fakeram_256x128.lib``
     - the kit's abstract and its one timing view, copied at build time
   * - ``sram/model/fakeram_256x128.sv``
     - the behavioural model used by simulation and sign-off
   * - ``sram/rtl/tcal_sram_256x128.sv``
     - the wrapper that the RTL instantiates
   * - ``phy/tb/tcal_phy_model.sv``
     - the PHY's behavioural model from the testbench
   * - ``phy/phy_pin_timing.txt``
     - the PHY pin timing above, a row for each PHY port group, generated
       from the top's functional constraints
   * - ``lane_skew/lane_skew_top_slow.csv``, ``.txt``, and ``_fast``
     - every write and read lane of all 32 groups against its forwarded
       clock or group mean, at SS and FF, from ``make lane-skew``
   * - ``logs/lane_skew/``
     - the lane skew run's logs and tables, and ``lane_skew_top.sdc``, the
       top's functional constraints with the budgets set on the partitions'
       pins, with which that run timed the lanes
   * - ``part/tcal_part_spares.csv``, ``top/tcal_top_spares.csv``
     - every spare cell of the level, tie cells included, one row each with
       its instance, master, lower-left corner (x and y in um) and
       orientation, from ``make spare-list`` on the final layout

The kit has one extraction rule set with no corners, so the three SPEF files
of a level hold the same parasitics and the corners differ only in their cell
libraries. No abstract or Liberty view of the whole top is handed over. The
chip can place the strip from its DEF and time it flat, linking
``tcal_top.v`` with ``tcal_part.v`` and reading the partition's SPEF for each
``u_part_<p>``, as ``make flat-timing`` does. A flat run also needs the
partitions' crossing rules at the top's clock names, which the folder does
not carry.

What is estimated
-----------------

* The SRAM. The kit's ``fakeram_256x128`` has one timing view, at typical
  conditions, which is used at every corner. The constraints therefore derate
  its cells by 10% (0.90 early, 1.10 late) in place of the 5% on every other
  cell. Figures that depend on the SRAM's timing are estimates, among them
  the hold of its inputs, for which its clock pins take the clock about 100 ps
  ahead of the registers. Its power is counted at 7.2 mW a macro (the 3 mW
  that the limits add to the view's 4.2 mW), its
  behaviour is our own model, and its layout is not in the GDS.
* The partition's Liberty views. They cannot credit the clock path that a
  write lane and its forwarded clock share inside the partition, so the
  top's write groups fail through them at SS while every lane meets its
  window flat on extracted wires. The lane-skew tables are the figures to
  use for the write windows.
* Parasitics. Each level's three SPEF files are one extraction, as above.
* The PHY. Its model and pin timing are what the design assumes, not data
  from a PHY.

Sign-off and open items
-----------------------

Sign-off times both levels in ``func`` and ``shift`` at SS (0.63 V, 100 C),
TT (0.7 V, 25 C) and FF (0.77 V, 0 C) with 5% derates, on parasitics
extracted from the final layout. It also judges the port budgets, slew,
capacitance and fanout, clock domain crossings, equivalence, DRC, LVS and
static IR drop. It does not cover:

* the PHY, the bumps and the chip-level grid,
* any reference relation between the clocks other than the 3:2 one,
* dynamic IR drop and electromigration,
* flat timing over both levels and the match of their budgets, which our
  own checks take (Bryony-TCAL specification, section Verification plan),
* the SRAMs beyond their abstract, timing view and model.

The partition is signed off (SIGNOFF PASS in the release runs ``release_1``
to ``release_8``, and in ``release_10`` and ``release_11``), and none of its
items is open. The top is not signed off. In ``release_11``, on the layout of
commit ``953d377`` (release 1.3), the top gave SIGNOFF OPEN: slack failed
only under rows of the sign-off's list of open items (``signoff/pending``),
and every other check passed, port skew included (19.8, 18.7 and 22.4 ps at
SS, TT and FF against 33.3 ps; ``release_10`` had failed it). The list holds
these rows, with the figures of ``release_11``:

.. list-table::
   :header-rows: 1

   * - row
     - what is open
   * - ``top_final_slack:clk_wfwd*``
     - the flow's own report: ``clk_core`` setup met at SS (+4.5 ps); the
       write groups through the partition's views
   * - ``top_final_hold:clk_wfwd*``
     - the flow's own report: hold met at every corner in both modes; the
       write groups through the views
   * - ``tcal_top:slack:output_setup/func/SS``
     - the write groups through the partition's views, -1.6 ps at SS with
       TT and FF met (-1.4 ps in ``release_8``, -1.9 ps in ``release_7``,
       -5.3 ps in ``release_5``), marked as a limit of the tool, with
       ``make lane-skew`` standing in (every lane within 3.5 ps of its
       forwarded clock at SS); the other outputs meet. The row lists the
       run's figures, and ``make output-groups`` fails on worse
       (``runs/release_11.rst``)
   * - ``tcal_top:slack:output_hold/func/SS``
     - the same, -2.3 ps at SS and write valid -0.6 ps, TT and FF met
       (-5.1 ps in ``release_8``, -2.6 ps in ``release_7``, -11.3 ps at SS
       and -1.4 ps at TT in ``release_5``)

The causes are in runs ``top_closure_1`` to ``top_closure_6``,
``part_launch_1``, ``top_launch_1``, ``write_cells_1`` and ``port_skew_1``,
and the latest whole run's figures in ``runs/release_11.rst`` and the
README.
