First whole sign-off of the top
===============================

The sign-off command ran whole on the top built from commit ``b99a821``, after the partition's
SIGNOFF PASS on the same partition GDS (``signoff_part_5``, which the check ``levels`` found). It
took about 67 minutes on 14 cores.

Report lines::

    PASS  crossings, equiv, rtl, structure, placement, grid, routing, drc, lvs, macros, levels
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed    (lines 98.3%, branches 96.4%)
    FAIL  slack        25 of 42 items passed
    FAIL  clocks       7 of 10 items passed
    FAIL  parasitics   0 of 3 items passed
    FAIL  electrical   12 of 13 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  mutants      0 of 2 items passed    (22 of 30, 8 of 20)
    ERROR record       runs/signoff.csv has no row for tcal_top
    SIGNOFF FAIL tcal_top (not signed off): 22 passed; failed: mutants, ir, parasitics, slack, clocks, electrical, record; open: sdc

Each miss stands in ``signoff/pending`` with its figure and cause. In short:

* Functional setup -30.7 ps at SS (645 endpoints) and hold -21.8 ps at FF (192), at the
  controller and configuration ports of the partitions at the east end and around the keep-out.
* The write groups miss by about 28 ps through the partition's Liberty view, which cannot credit
  the clock path shared by lane and forwarded clock; flat, every lane meets its window
  (``lane_skew_1``). These rows are marked as the tool's, with the flat check standing in.
* Shift mode misses hold on the partitions' inputs by up to 465.6 ps: their scan clock pins hang
  on the port's own net.
* Port registers up to 73.4 ps from the mean clock arrival (limit 33.3 ps).
* 3,424 ports drawn over a partition pin carry no wire, so no parasitics; 3,403 ports have no
  buffer at the top.
* Static drop 3.50% on VDD against the top's 2%; the VSS feed points miss the VSS straps.
* The bench catches too few of the top's mutants.

Figures: 25,723 synthesized cells at the top, 66,937 placed, 0 router violations, a die of
1285.6 x 205.5 um (264,158.8 um2), 435.5 mW on the workload, of which 387.9 mW in the macros
(partitions and SRAMs).
