First placed top
================

The top was synthesized from the RTL as it stood (23,580 cells, 7,638 registers) and placed at full
size on a die of 1198.1 x 199.8 um. The partition's abstract did not exist yet, so a placeholder view
of the planned 140 x 70 um partition stood in: pins on M5 along both long edges, every core output
330 ps after ``clk_core`` and every TSV output 330 ps after ``phy_tsv_clk``, setup 60 ps. Timing is
at SS with 5% derates, ideal core clock, after the flow's setup repair at placement.

Run 1: stream stages free
-------------------------

The placer put each stream stage beside its partition's north pins, so the controller inputs of
partition 6 had to go round the keep-out first::

    330.0  330.0 v input external delay
            345.1 v ctl6_wr_data[100] (in)
    ...      (ten repeaters round the keep-out)
            697.2 v gen_stage[6].u_wr_stage.out_data[100]$_DFFE_PP_/D
            -66.1   slack (VIOLATED)

The 330 ps input budget leaves about 300 ps for pin, skid mux and wire, and the detour alone takes
more. The register-to-register leg of the stage has the whole cycle.

Run 2: stream stages under their pins
-------------------------------------

Each stream stage now has an inclusive region between the SRAM tops and the north edge, under its
partition's pin window, so only the register-to-register leg crosses the keep-out. The hubs keep
their regions midway between the pattern SRAMs and the outermost partitions.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - failing ends
     - worst cause
   * - 1
     - -66.1
     - -70.7
     - 2
     - controller inputs of partition 6 round the keep-out
   * - 2
     - -32.0
     - -4101.0
     - 392
     - synchronous core reset, one register for 1.2 mm

In run 2 the failing ends are:

* 250 ends fed by ``u_rst_core.rst_out_n``, the single register that releases the synchronous core
  reset of every top register. Its tree spans the strip, about 520 ps to the eye writer of partition
  7 (``u_eye_7.held[81]`` at -32.0 ps). This is the RTL's structure: a register stage of the reset
  in each region (eye writers, hubs, stream stages) with equal latency would remove it. The eye
  writer's ``held`` data registers need no reset at all.
* 128 ends from ``u_part_6/ctl_wr_ready`` into the enables of the 128 ``out_data`` registers of
  ``gen_stage[6].u_wr_stage``. The ready feeds the enables combinationally, and the stage now sits
  above the keep-out. The placeholder's 330 ps clock-to-output makes this worse than the real view
  will; it is to be judged again with the abstract.

The broadcast meets: from the hubs into the partitions the worst slack is +105.9 ps, and into the hubs
only the reset fails (-13.3 ps). The forwarded write clocks show -3.2 ps on every group at setup and
hold. With the data and the clock both 330 ps out of the partition, the 5% derates alone spread them
by 33 ps, more than the 30 ps window; the real view must show how much of its arcs is shared.

Not checked: hold with a built tree, routing, and the real partition views.
