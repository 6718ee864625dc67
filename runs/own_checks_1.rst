Own checks on the final layouts of both levels
==============================================

Our own checks ran on the partition's final layout (RTL of ``ff2a99b``, scan stitch of
``d4aa7b6``) and on the top's final layout after its ECO (``bda49e4``). Each was first shown to
fail on its bad input under ``tests/cases`` (``make checks-test`` runs all of them).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition
     - PASS: 4 of 4 chains (2,917 or 2,918 flops, 2 or 3 lockup latches each),
       11,669 of 11,669 scan flops on a chain
   * - scan shift, top
     - PASS: 36 of 36 chains; the top's own four are 1,908 flops each; 7,632 top
       flops and 8 x 11,669 partition flops on chains
   * - four-state reset check
     - PASS at both levels, three orders of reset release each: 14 control
       outputs of the partition and 74 of the top never unknown after reset
   * - SLVT share
     - PASS: partition 3.7%, top 0.0%, whole design 3.2% (limit 32%)
   * - partition utilization
     - PASS: 67.5% at the floorplan (68 +/- 2%), 74.8% final (at most 80%)
   * - lane skew, flat, SS and FF
     - PASS: 3,216 lanes of 32 groups in budget; write lanes -5.5 to +7.1 ps
       from their forwarded clock at SS (-5.6 to +1.0 ps at FF); read lanes at
       most 19.6 ps from their group's mean at SS (10.5 ps at FF)
   * - clock trees, flat
     - FAIL on clk_core: 721.6 ps insertion and 202.2 ps global skew at SS
       with derates (121.4 ps without the derates' spread), 470.8 ps and 130.0
       ps at FF. TSV clocks 173.1 ps and 32.0 ps, strobes at most 177.9 ps
       and 35.3 ps: pass. Largest clock slew 46.2 ps (SS)
   * - flat timing
     - FAIL: see below

Flat timing, both levels' netlists and extracted wires, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clk_core setup
     - clk_core hold
     - TSV, strobes, forwarded clocks
     - clk_scan hold
   * - func, SS
     - -46.9 (1,709)
     - +28.3
     - met; recovery -15.6 on 6 reset endpoints in clk_rstb0
     -
   * - func, FF
     - +93.0
     - -25.3 (469)
     - met
     -
   * - shift, SS
     -
     -
     -
     - -578.4
   * - shift, FF
     -
     -
     -
     - -264.9

The first flat runs read the top's constraints alone and timed every crossing inside the
partitions as a same-clock path (clk_tsv -1,119 ps). The partitions' crossing rules now stand at
the top's clock names in ``constraints/tcal_top.flat.sdc``, read by the flat functional sessions
only. The setup misses are the controller's write data into the top's write stages, whose budget
counts from a mean arrival that, flat, takes in every partition's registers; the hold misses at
FF are the ``ctl<p>_rd_data`` outputs; shift hold is the partitions' scan clock, as in the top's
own timing.

Not checked: capture mode of the scan chains, the scan chains with timing, and unconstrained
endpoints in flat timing (listed, not judged).
