Top: supply grid to 2% static drop
==================================

The first whole sign-off of the top (``signoff_top_1``) read 3.50% static drop on VDD against
the top's share of 2%, and did not compute VSS. We rebuilt the top's grid from M6 to M9 and the
feed points under the bumps, ran the top from the floorplan twice, and judged each grid with the
sign-off's ``ir`` check alone. The runs below are sign-off output folders under ``build/``.

Cause
-----

The drop map of ``signoff_top_1`` shows every partition at 22.7 to 24.5 mV and the top's own cells
beside them at 14 to 16 mV. Three things added up:

* M8 was 1.6 um every 25 um a rail and M9 1.6 um every 50 um. At 0.401 ohm a square both are thin,
  and the partitions draw 4.0 A/mm2. Each bump's three points stopped 10.5 um short of every second
  M8 strap of the rail, and 3.0 mA ran along that stretch of M9 (``VDD.current.csv``), about
  7 mV on its own.
* Partition 7 was worst because its east 43 um lay beyond the last VDD strap (x = 1236.7 um) with
  no bump east of it. The top's cells east of it read 18.8 mV, against 16 mV at the west end.
* The generator placed points every 50 um up the die whatever the strap's length, and put one at
  (1261.7, 182.0), above the end of the VSS strap at 180.8 um. The check then refused VSS.

The analysis also draws each partition's current at the middle row of its 28 supply pins a rail,
0.12 um of M5 joined to M6 by two bar cuts (5.9 ohm in the analysis). Most of a pin's 1.65 mA then
takes the one crossing nearest that row, which is why a partition reads 8 to 9 mV more than the
cells around it.

Fix
---

* M8: 2.0 um (the widest the rules allow) every 12.5 um a rail, so every bump row lies on a VDD
  strap with a VSS strap 6.25 um to either side.
* M9: four 2.0 um straps of a rail under each 16 um pad, the columns 50 um apart a rail and 25 um
  between the rails, centred on the die from its own width. The outer VDD columns lie 17.8 um from
  the edges and the outer VSS columns 42.8 um, so partitions 0 and 7 reach 6 um past the VDD metal
  and 31 um past the VSS metal (about 1 mV more on VSS at the ends).
* M6: one more pair just below the partitions' middle row, and the regular pairs placed from that
  row, so each pin has a crossing of each rail within 0.9 um of where the analysis draws its current.
* The generator finds each rail's M9 straps, groups them under their pads, places points only
  within each strap's extent and stops with FLW-0971 when a point would miss the rail's metal.
  ``make top-power-sources-test`` cuts a gap into a VSS strap and expects that error.

M6 to M7 and M8 to M9 keep their cut pitches (0.078 and 0.114 um). M6 and M7 otherwise keep their
widths and pitches, since the top routes on them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
     - partitions (VDD / VSS)
   * - ``signoff_top_1``
     - M8 1.6 um / 25 um, M9 1.6 um / 50 um, 300 points a rail
     - 3.50% (24.5 mV), ``u_part_7``
     - not computed
     - 22.7 to 24.5 mV / none
   * - ``so_ir2``
     - M8 2.0 um / 12.5 um, four M9 straps a pad, 1,248 and 1,200 points
     - 1.85% (13.0 mV), ``u_part_0``
     - 3.89% (27.3 mV), a clock buffer below the keep-out
     - 12.0 to 13.0 / 11.2 to 12.9 mV
   * - ``so_ir3``
     - as ``so_ir2``, and the M6 pair at the partitions' middle row
     - 1.36% (9.5 mV), a clock buffer at (72.5, 181.2)
     - 1.60% (11.2 mV), ``u_part_0``
     - 8.2 to 9.1 / 9.9 to 11.2 mV

Report lines of ``so_ir3``::

    VDD  Worstcase IR drop: 9.49e-03 V   Percentage drop  : 1.36 %
    VSS  Worstcase IR drop: 1.12e-02 V   Percentage drop  : 1.60 %
    FAIL  ir  2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row tcal_top:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row tcal_top:ir:drop/VSS: remove the row

The ``ir`` check fails only on the two pending rows, which must go. In the same run ``drc``
passed (3 of 3 items, 542 of the die's 2,709 windows, 6,038 s at four jobs), and ``grid`` passed
(7 of 7) on the layout of ``so_ir2``, whose M8 and M9 are the same. The layout audit of the final
layout finds every supply pin and grid connected.

Not checked and open
--------------------

* The partition was rebuilt after ``signoff_part_5``, and no sign-off report of the partition
  matches its present GDS, so the check counted the partitions at 0 W (``so_ir``, 1.40% on VDD,
  discarded). ``so_ir2`` and ``so_ir3`` ran from a configuration under the build folder that adds
  ``power.macro_mw.tcal_part = 32.344``, the power of ``signoff_part_5``. The figures are estimates
  until the partition is signed off again.
* The top row of cells below the keep-out has its VSS rail at y = 115.56 um, 40 nm from the
  keep-out's M5 obstruction, so no M5 strap reaches it and the rail is fed only from the keep-out's
  ends. In ``so_ir2`` a clock buffer placed there read 27.3 mV; in ``so_ir3`` nothing strong landed
  in that row and it read 1.8 mV. The floorplan should cut that row or clear it of cells.
* Both runs took the partitions' current at their own sign-off's typical power. Current density and
  electromigration, and the drop inside the partition (its own 1%), were not judged here.
* The top's clk_core setup at SS after the ECO went from -23.6 ps (``signoff_top_1``'s build) to
  -44.7 ps (``so_ir2``) and -46.8 ps (``so_ir3``). Both rebuilds also took the partition's new views,
  whose clock pins moved, so the grid is not the only change; timing was not signed off.
