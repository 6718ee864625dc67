Early sign-off of the placed top
================================

``signoff run signoff/tcal_top.toml --early`` ran on the placed DEF of ``top_place_8`` (routed
partition views). The first two runs, on the stock-tree abstract, went through a copy of the
configuration that pointed at ``build/part/abstract``, with the slow view standing in for the typical
one, because ``build/part/views`` did not exist yet. With the configuration as committed the partition's
missing LEF stops every timing check (ODB-0158 on ``u_part_0`` VDD).

.. list-table::
   :header-rows: 1

   * - run
     - lock
     - placement
     - exceptions
     - constrained
     - sdc
   * - abstract, constraints as they were
     - pass
     - pass
     - 1 of 2
     - 13 of 19
     - 11 of 22
   * - abstract, constraints mended
     - pass
     - pass
     - pass
     - 18 of 19
     - 12 of 22
   * - routed views, committed configuration
     - pass
     - pass
     - pass
     - 18 of 19
     - 14 of 22
   * - routed views, with the proposed entries
     - 1 of 2
     - pass
     - pass
     - 18 of 19
     - 22 of 22

The constraints were mended as follows:

* The two ``phy*_rst_n`` exceptions of the shift mode had no reason beside them.
* Functional mode left ``scan_clk`` free and the scan ports without a delay, and ``u_part_*/scan_in``
  unconstrained. ``scan_clk`` is now held at 0, as in the partition, and the scan ports are bounded
  like the other asynchronous ports (one TSV period, no hold check), because a partition's chain can
  end in its TSV domain.
* Shift mode left ``clk_core``, ``phy*_tsv_clk`` and ``phy*_rstrobe*`` free, with no delay and with the
  partitions' clock pins unclocked. They are now held at 0 while shifting.
* ``clk_wfwd*`` had no uncertainty at all. It now has 1 ps, as in the partition.

The items that remain:

* ``sdc``: no ``[[timing.port]]`` gives the driver and load of the ports, the budgets of
  ``phy*_rseq*``, ``phy*_rdie*`` and ``phy*_wvalid*``, or any port budget in shift mode. With the
  proposed entries all 22 items pass. Those for ``rseq``, ``rdie`` and ``wvalid`` compare at the pin,
  which only the locked limits may set (lock: "files that are not locked set timing.port.against").
* ``constrained``: in shift mode the 16 ``phy*_wclk*`` outputs are unconstrained. The partition's
  views were written in the functional mode with ``scan_clk`` held at 0, so they have no arc from
  ``scan_clk`` to ``phy_wclk<g>``, and the TSV clock is held at 0 while shifting.

Not run here: slack, clocks, electrical and every check after routing.
