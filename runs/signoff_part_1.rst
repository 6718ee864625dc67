First whole sign-off of the partition
=====================================

The first whole run of the sign-off command on the partition started from commit
``295d17e`` with the testbench still being edited in the working tree, so its bench,
coverage, mutant and gate-level results belong to no single commit and were run again
later. The layout checks belong to that commit's routed partition.

Report lines::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  parasitics   44 of 50325 loaded nets have no or partial parasitics: port_clk_core, ...
    FAIL  slack        hold/shift/FF -0.033216 ns, u_read_fifo0.u_fifo.wr_gray[0] to
                       u_read_fifo0.u_fifo.u_wr_gray_sync.meta[0]; 74 of 23353 endpoints miss
    FAIL  gatesim      final/build: Cannot add cell `\port_clk_core' because a signal with
                       the same name was already created
    SIGNOFF FAIL tcal_part (not signed off): 14 passed; failed: bench, coverage, mutants,
                 gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, record

Causes and fixes
----------------

* The flow's inserted port and clock drivers gave each new net the name of its cell, so
  the final netlist held a wire and a cell both named ``port_clk_core``. The sign-off's
  netlist reader stopped there, which took down equivalence, the RTL comparison,
  structure, crossings, power and IR drop, and the same 44 nets lost their parasitics.
  The nets now carry an ``_out`` suffix.
* Structure listed the ten lockup latches of the scan chains and the reserved upper byte
  of ``bc_arg``; crossings had no entries. Both are now in the configuration, each with
  its reason.
* The bench failed on runs that followed an older reading of the interface, and on a
  looped beat that reached ``ctl3_rd_data`` when a PHY reset aborted a sweep. The RTL now
  swallows beats left in the join after a sweep, and the bench follows the interface.
* Shift-mode hold on synchronizer first stages is still open (see ``part_route_2``).

Figures after the fixes, from restricted runs on the rebuilt partition:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes
   * - parasitics
     - 44 nets without
     - pass
   * - equiv, rtl
     - could not read the netlist
     - pass, pass
   * - structure, crossings
     - could not read the netlist
     - pass (10 latches and 8 inputs listed), pass (6 entries)
   * - slack
     - shift hold -33.2 ps at FF
     - unchanged, open

Not run again yet at the time of this record: power, IR drop, gate-level simulation,
coverage and mutants on the final bench.
