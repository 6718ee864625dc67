Bryony-TCAL integration notes
=============================

Bryony-TCAL (``tcal_top``) is a strip of about 1,200 x 200 um at the die's
channel pitch, serving eight HBM4 channels. Its eight partitions sit in a row
on the south edge against the TSV PHYs, and its controller, packet and core
clock ports are on the north edge. These notes list what the block expects
from its neighbours and what it hands over. Ports and behaviour are defined
in the Bryony-TCAL interface specification, and the floorplan, clocking and
budgets in the Bryony-TCAL specification.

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
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift mode only

The block times all functional clocks as asynchronous. For the pattern
broadcast it also assumes that ``clk_core`` and every ``phy<p>_tsv_clk`` come
from one reference in a 3:2 frequency ratio, with any phase. The sweep then
delivers one pattern word a nanosecond, the rate at which each partition's
TSV side plays them out. A TSV clock from another reference can overflow or underflow the
partition's pattern FIFO, and the steps that it hits are marked
invalid. Traffic mode does not depend on the ratio.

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
* Write beats. A beat is a TSV clock with ``phy<p>_wvalid<g>`` 1. Data,
  valid and ``phy<p>_wclk<g>`` leave within 30 ps of each other, and the PHY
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
* Read timing. Read data is valid 250 ps either side of the strobe edge at
  the pins.

Hand-off views
--------------

The Makefile builds the following for both levels, ``tcal_part`` and
``tcal_top``:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout, with the partitions in the top's GDS
   * - LEF
     - abstract with pins, obstructions and the supply pins
   * - Liberty
     - timing views at the slow and fast corners
   * - netlist
     - routed Verilog netlist, scan chains stitched
   * - SPEF
     - extracted parasitics at both corners
   * - SDC
     - one file per mode, ``func`` and ``shift``

Also handed over: the routed databases of both levels, the PHY and SRAM
views used by the flow, and the per-lane write and read skew report for all
32 groups at both corners from extracted parasitics.

Placement
---------

* North edge: ``clk_core``, ``rst_core_n``, scan ports, the eight controller
  stream ports and the packet ports. The packet ports sit at the middle.
* South edge: the PHY ports of partition p directly on partition p's south
  edge, in the PHYs' lane order, group 0 west of group 1.
* The stack's power TSV field is a keep-out of 240 x 40 um, centred over the
  channel between partitions 5 and 6, with its south edge 40 um above the
  partitions. The block places no cells and routes nothing below M8 there.
* Signals use M1 to M5 in the partitions and up to M7 at the top. M8 and M9
  carry supply only.

Power
-----

The top's grid runs from M6 to M9 and is fed from the base die's bumps on
each rail every 50 um on M9. The static IR drop limit of 3% a rail is split
as 1% inside a partition and 2% at the top, so the chip's grid must deliver
the M9 feed points at nominal voltage for the block's budget to hold. The
analysis counts each SRAM at 3 mW.

Sign-off scope
--------------

Sign-off covers both levels in ``func`` and ``shift`` at the slow corner
(SS, 0.63 V, 100 C, with 5% OCV) and hold at the fast corner: timing with
extracted parasitics, port budgets, slew, capacitance and fanout, clock
domain crossings, equivalence, DRC, LVS, antennas and static IR drop. It
does not cover:

* the PHY, the bumps and the chip-level grid,
* any reference relation between the clocks other than the 3:2 one,
* dynamic IR drop and electromigration,
* the SRAMs beyond their abstract and timing views, so figures that depend
  on the SRAM model are estimates.

Status
------

The measured figures and the sign-off state are in the README and in
``runs/``.
