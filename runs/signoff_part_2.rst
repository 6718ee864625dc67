Partition sign-off checks after the netlist and crossing fixes
==============================================================

The partition was rebuilt from commit ``f07a15d``, which names the nets of the flow's
inserted drivers apart from their cells, and includes the RTL fixes to the launch valid
and the read join. The sign-off command was then run on it with ``--only`` in three parts
(parasitics, structure, crossings, equivalence and RTL; structure and crossings again with
the configuration's new entries; power, IR drop and slack).

Report lines::

    PASS  equiv        5 of 5 items passed, 120 s
    PASS  rtl          5 of 5 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  crossings    8 of 8 items passed, 57 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  power        6 of 6 items passed, 1026 s
    PASS  ir           2 of 2 items passed, 1092 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_part_1``
     - this run
   * - hold, shift, SS / TT / FF
     - -24.2 / -27.6 / -33.2 ps
     - +30.0 / +18.1 / +9.5 ps
   * - setup, functional, SS / TT / FF
     - +8.7 / +16.0 / +20.1 ps
     - +9.6 / +16.3 / +20.1 ps
   * - hold, functional, SS / TT / FF
     - +10.4 / +11.5 / +1.3 ps
     - +8.9 / +12.8 / +9.5 ps
   * - power on the workload
     - not run (netlist unreadable)
     - 32.1 mW (clock 8.5 mW, leakage 0.04 mW)
   * - static IR drop
     - not run
     - 0.40%, 2.8 mV, against the partition's 1%

The shift-mode misses of the last run came with 44 nets that had no parasitics, among
them the scan clock's new drivers at the root muxes; with the nets named apart, the
extraction covers them and shift hold is met at every corner.

Not run in this record: the bench, coverage, mutants and gate-level simulation on the
final testbench, DRC and LVS again (both passed in ``signoff_part_1`` on the layout before
the rename), and a whole run with ``--record``.
