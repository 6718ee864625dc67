Whole sign-off of the partition with the record
===============================================

The sign-off command ran whole on the partition built from commit ``f07a15d``, with the
testbench of commit ``0791060`` and ``--record``, which wrote ``runs/signoff.csv``.

Report lines::

    PASS  slack        36 of 36 items passed
    PASS  equiv        5 of 5 items passed
    PASS  power        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        17 of 17 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       fail pending/*: nothing fails under the pending row tcal_part:record: remove the row
    SIGNOFF FAIL tcal_part (not signed off): 26 passed; failed: record

Every check of the partition passed. The run failed only because ``signoff/pending`` still
held a row for the record that this run wrote, and a row under which nothing fails must be
removed. The row is removed, but the whole run has not been made again, so the partition is
not signed off until it is.
