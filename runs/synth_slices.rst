Partition size and the choice of SLICES
=======================================

The first synthesis of the whole partition, flat, at the slow corner with
the LVT, RVT and SLVT libraries and four slices, gave 61,912 cells, of which
18,570 were registers. The plan estimated 36,000. By unit, from a run that
kept the hierarchy:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - checker slices
     - 4 x 6,450
   * - drift trackers
     - 2 x 4,420
   * - expected FIFO (24 entries)
     - 8,310
   * - pattern FIFO (16 entries)
     - 5,755
   * - write stream FIFO
     - 2,950
   * - read FIFOs
     - 2 x 1,850

Storage dominates because ASAP7's flops have no enable, so every stored bit
costs a flop, a hold multiplexer and a share of the read multiplexer.

Two changes took cells out without cutting function. The expected FIFO went
back to the plan's 8 entries once ``READ_LAT`` was defined as the whole
round trip, so that only about four expected words wait for their beats
(5,528 cells). Each slice's edge state became a 32-entry ring that turns
past one shared update unit after each step, which also removes the record
read multiplexers (about 6,170 cells).

.. list-table::
   :header-rows: 1

   * - RTL
     - SLICES
     - cells
     - registers
   * - first synthesis
     - 4
     - 61,912
     - 18,570
   * - expected FIFO at 8 entries
     - 4
     - 56,384
     - 16,517
   * - serial edge update
     - 4
     - 50,213
     - 16,750
   * - serial edge update
     - 2
     - 40,989
     - 13,344
   * - serial edge update
     - 1
     - 36,345
     - 11,641

SLICES = 1 comes nearest the 36,000 estimate and is now the package
default. One slice in place of four takes 28% off, against the customer's
estimate of about 40%, because the rest of the partition (about 31,700
cells) is nearly twice the plan's 16,800. The throughput goal holds at any
of the three choices, since a pass with fewer slices is no longer and 128
lanes take proportionally more passes.

The top's own logic synthesized to 22,883 cells (7,240 registers) against
the estimate of 28,000.

Not done: the drift trackers were not reduced. These counts come from the
synthesis runs of the RTL as it stood in the working tree before the commit
that sets SLICES = 1; the flow's own synthesis of that commit is recorded
separately.
