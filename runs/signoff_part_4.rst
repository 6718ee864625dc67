Whole sign-off of the partition: SIGNOFF PASS
=============================================

The sign-off command ran whole on the partition rebuilt from commit ``7028d66``, whose RTL is
that of ``f07a15d``, with the testbench of that commit. The layout was rebuilt from synthesis
because a comment in the functional constraints had changed; its figures equal those of
``signoff_part_3``. The run took 59 minutes with four cores.

Report lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tcal_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures: setup slack +9.6 ps and hold slack +8.9 ps over all modes and corners, 32.13 mW on the
workload, 41,914 synthesized cells, 50,949 placed cells on a 151.2 x 75.6 um die (75.2% of the
core), lines 99.0% and branches 97.1% covered, mutants 26 of 30 and 16 of 20 caught.

The RTL changes that followed (a new partition output, ``core_phy_rst_n``, for the top's stream
stages) make this run stale for the design as it now stands; the partition is signed off again on
the new RTL in its own run.
