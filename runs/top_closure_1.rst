Top closure, second layout pass
===============================

The first full pass left the top failing on its clock structure, its ports and its grid
(``signoff_top_1``, commit ``b99a821``). This pass rebuilt the top's clock, reset and port
structure from the data flow, moved the partition's clock pins and shallowed its TSV tree, and
sized the top's grid. Figures are from the flow's own reports and the flat checks on the final
layouts of commit ``2abe8c6`` unless a sign-off run is named.

Core clock tree
---------------

Cause. The partition's clock pins sat at its north-east corner, so the top's trunk and the
partition's own tree both crossed most of a partition; the top's registers hung on taps balanced to
the pins, not to the partitions' registers; the stream stages above the SRAMs took their clock from
the low band through the SRAM row and round the keep-out (stage 6 came 73 ps after the mean); and the
root mux was an OA222 (48 ps at SS).

Fix. Clock pins at the middle of the partition's north edge; root mux rebuilt as an AO22 at both
levels; a low trunk to the partition pins and a north trunk into the stream stages, binary, with
``BUFx24`` repeaters at most 170 um apart and three times the spacing on M6 and M7 (two thirds of a
segment's capacitance had been coupling); taps by place (one a partition pin, one a hub, three a
stream stage, one an eye writer), lengthened on global routes to the partitions' pins plus the
partition's own insertion, and trimmed again by the ECO stage on extracted wires.

.. list-table:: ``clk_core``, flat over both levels on extracted wires (``make clock-tree-report``)
   :header-rows: 1

   * - figure
     - target
     - first pass (``own_checks_1``)
     - now, SS
     - now, FF
   * - insertion with the late derate
     - 650 ps
     - 721.6 ps
     - 624.7 ps
     - 389.3 ps
   * - global skew without the derates' spread
     - 120 ps
     - 121.4 ps
     - 95.7 ps
     - 64.2 ps
   * - skew of a timed pair, derates and uncertainty
     - 120 ps
     - not measured
     - 152.9 ps
     - 107.3 ps
   * - partition clock pins, SS, no derate
     - about 400 ps
     - 401.9 to 421.2 ps
     - about 350 ps (flow's extraction)
     -
   * - partition's own insertion, SS
     - about 215 ps
     - 188.0 to 195.6 ps (pins moved)
     - 167.6 to 176.6 ps
     -

The pair-skew target still fails at SS: a partition register and a stream-stage or hub register
share only about 65 ps of clock path, so 5% derates on the rest take about 49 ps and the report
counts 20 ps of uncertainty. The fix not yet made is a shared path for those pairs (stage taps
fed from the low trunk over their partition).

Hold cells in the flow: about 15,000 in the first pass, about 11,400 now (tree stage about 7,000,
global route about 1,600, ECO about 2,600). Most pad the controller ports' inputs, whose budget has no
hold margin and whose capture registers lose about 30 ps to derates on the unshared clock path.

The sign-off's extraction and the router's disagreed on the trunk by about 20 ps a stage before the
spacing rule; the router's timer also saw 73 ps of slew where the sign-off saw 385 ps on a repair
inverter in the partition, which the partition's repairs now avoid (no ``INVx1`` or ``INVx2``).

Setup and hold at the top
-------------------------

After the ECO stage (flow's report): clk_core setup -5.9 ps at SS, hold +11.6 ps at SS and
-19.7 ps at FF; the first pass had -23.6 ps and -14.3 ps. What is left is the controller ports'
squeeze: a 330 ps input budget counts from the mean register, and derates on the whole clock
insertion leave about 65 ps (FF hold) to 230 ps (SS setup) for an input path. The buffers behind the
input ports are held from the tree on, since setup repair took some out and the one put back at the
pin cost 46 ps. Flat timing now counts the top's port budgets from the top's own registers
(``scripts/flat_reference.tcl``).

Resets and scan
---------------

``rst_core_n`` had a chain of about thirty small repair buffers (1.33 ns to partition 5's stage at
placement); a reset trunk built like the clock's reaches every endpoint with over 500 ps of its
1,100 ps bound in both modes. The shift constraints keep that bound, as their comment says (they
had 666.6 ps). The partitions' scan clock pins have a trunk of their own: shift hold on the
partitions' inputs went from -465.6 ps (``signoff_top_1``) to the PHY ports alone, -27.0 ps at SS
(write outputs) and -9.9 ps at FF (read inputs) in the flow's report. The top's own chain inputs pass
three delay cells.

Ports and outline
-----------------

A band of ten rows along the south edge holds a ``BUFx4f`` for every PHY port under its partition
pin, in the band's rows of one orientation; every other port that reaches a partition pin, and both
clock ports, get a buffer under the north edge. The sign-off's ``port_buffers`` and ``parasitics``
items pass (run ``so_top_q2``). The die is 1,285.6 x 208.2 um, 267,630 um2, under the goal of
268,000 um2.

Grid
----

See ``runs/top_ir_1.rst``: 1.36% on VDD and 1.60% on VSS (run ``so_ir3``), and 1.55% and 1.57%
in the whole sign-off ``signoff_top_2`` on this pass's final layout, against 3.50% and not computed.

Not closed, and not checked
---------------------------

* The pair-skew target at SS, the controller ports' setup at SS and hold at FF, and the PHY ports'
  hold in shift, each in ``signoff/pending`` with its figure.
* The write windows through the partition's views (three attempts, ``runs/part_tsv_tree_3.rst``).
* Port registers stray up to 58.4 ps from the mean at SS in ``signoff_top_2`` (the packet
  decoder's input registers on a stream stage's input tap); the ECO trims tap means, not spreads.
