Whole sign-off of the partition after the second layout pass: SIGNOFF PASS
==========================================================================

The sign-off command ran whole on the partition built from commit ``2abe8c6`` (RTL of
``ff2a99b``), with ``--record``, which rewrote ``runs/signoff.csv``. It took 25 minutes on 14 cores.

Changes since ``signoff_part_5``: clock pins at the middle of the north edge, root clock muxes as
AO22, the write launch flops as ``SDFHx4`` with buffers taking the scan wire off them and a
three-cell forwarded-clock chain, repair margins (hold 22 ps, slew 20%, capacitance 30%) and no
``INVx1`` or ``INVx2`` as repair cells, and the testbench's new checks.

Report lines::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    8 of 8 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures: setup slack +15.2 ps and hold slack +7.5 ps over both modes and all corners, 32.2 mW on
the workload, 41,052 synthesized cells, 8,261.7 um2 of cells, die 11,431 um2 at an aspect ratio
of 2.0 (the outline goals), lines 99.0% and branches 97.1% covered, mutants 28 of 30 and 17 of 20
caught, static drop 0.29% on VDD and 0.28% on VSS. The core clock's insertion in the flow's report
is 167.6 to 176.6 ps at SS (188.0 to 195.6 ps before the root muxes changed).

Two runs before it failed, each mended: the sign-off's timing found a repair inverter's loads over
the slew limit and shift hold on the read inputs 1.7 to 5.7 ps short at FF (quick runs
``so_part_q1`` to ``q4``), and the whole run ``signoff_part_6`` found scan chain 1 ending on another
bit of the arbiter's command code, which the crossing entry now takes whole.

Not checked here: the top's use of the new views is in ``runs/top_closure_1.rst``.
