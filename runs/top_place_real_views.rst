Top placed on the partition's abstract
======================================

The top was synthesized again from the current RTL (24,792 cells, 7,672 registers) and placed on the
partition's own views instead of the placeholder. Runs 3 to 7 used the abstract written from the
partition's stock clock tree stage (``build/part/abstract``, from ``4_cts``), and run 8 the routed views
(``build/part/views``), once they existed. The partition is 151.2 x 75.6 um, so the pitch becomes
160.704 um (channel 9.504 um on the 0.576 um track grid) and the die 1285.632 x 205.47 um. Timing
is at SS with 5% derates and ideal clocks, after the flow's setup repair at placement.

.. list-table:: Macro origins (um)
   :header-rows: 1

   * - macro
     - x
     - y
     - orientation
   * - ``u_part_0`` to ``u_part_7``
     - 4.608 + 160.704 p
     - 0
     - R0
   * - eye SRAMs of partitions 0 to 4 and 7 (west, east)
     - partition centre -/+ (10 + 16.72) on the 0.432 grid
     - 95.568
     - MY, R0
   * - eye SRAMs of partition 5
     - 785.376, 822.096
     - 95.568
     - MY, R0
   * - eye SRAMs of partition 6
     - 1089.072, 1125.792
     - 95.568
     - MY, R0
   * - pattern SRAMs (``pat_w``, ``pat_e``)
     - 616.032, 652.752
     - 95.568
     - MY, R0

The keep-out spans x 844.08 to 1084.08 and y 115.6 to 155.6.

Run 3: real views, before scan
------------------------------

Only one end failed, a configuration bus register of the east side into partition 7::

    u_cfg_bus.hub_addr[22]$_DFF_P_/QN    51.7
    (eleven repeaters)                  495.7 v u_part_7/cfg_req_addr[10]
    clock network delay (ideal)        -172.4   (the partition's own insertion)
                                         -9.3   slack (VIOLATED)

The bus keeps one register set a side (``hub_addr[h]``, ``hub_wdata[h]`` and the response ORs), but
nothing held them away from the decoder, so the second leg crossed 550 um into a partition whose
capture comes 172 ps early. The floorplan now puts each side's bus registers into that side's hub
region, by their packed bit index.

The stream stage of partition 6 met with the real view: ``u_part_6/ctl_wr_ready`` into the enables of
the 128 ``out_data`` registers had +47.1 ps, and the stage's data into the partition +40.6 ps. The
partition's ready leaves 245 ps after the edge (440 ps arc less 195 ps of insertion), against the
placeholder's 330. The RTL of the stage was left as it is. Registering the ready in a two-entry ring
would take the ready off the 128 enables, but puts a read multiplexer after the registers on the data
leg, which has about the same slack, so it buys nothing here.

Runs 4 to 7: scan, and the regional resets
------------------------------------------

The flops are now swapped for scan flops in the floorplan, ahead of the regions (a swapped flop is a
new instance and would leave its region), and the top's four chains are stitched after global
placement. Between runs 4 and 5 the regional reset stages became asynchronous in assertion, so their
22 registers have no scan twin and stay off the chains. 7,632 flops are on four chains of 1,908, with
no lockup latch because every top flop is on the one tree behind the root clock mux.

Run 5 came out at -282 ps. The repair had strung 23 repeaters on ``u_part_7/seq_abort`` into
``u_cfg_bus.seq_abort[7]`` beside the sequencer and could not win the stage 6 legs back. The sweep
handshake registers of each side now join that side's hub region. Run 6 then failed by -40.5 ps on the
broadcast from the hubs into partitions 0 and 7, and its repair spent itself on the new bound of the
scan outputs (-640 ps at the start, from partition 5's chain end round the keep-out). The scan ports
in the functional mode are now bounded like the other asynchronous ports, by one TSV period with no
hold check, because a partition's chain can end in its TSV domain. The hubs moved from the midpoint to
0.56 of the way out, because the second broadcast stage ends in a partition that takes about 180 ps
of its own insertion off it.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS (ps)
     - TNS (ps)
     - failing ends
     - worst end
   * - 3
     - -9.3
     - -9.3
     - 1
     - ``u_part_7/cfg_req_addr[10]``
   * - 4, bus registers by side, scan
     - +26.0
     - 0
     - 0
     - stage 6 ready into ``out_data``
   * - 5, asynchronous regional resets
     - -282.2
     - -24,880
     - 449
     - ``u_cfg_bus.seq_abort[7]``
   * - 6, handshake by side
     - -40.5
     - -3,374
     - 208
     - ``u_part_0/bc_e_data[7]``
   * - 7, scan bounds, hubs at 0.56
     - -29.2
     - -49.1
     - 15
     - ``u_part_7/bc_w_data[92]``
   * - 8, routed views, scan_en tree
     - +16.2
     - 0
     - 0
     - ``u_part_7/bc_w_data[29]``

In run 7 the failing ends are the broadcast from the hubs into partitions 0 and 7 (-29.2 to -2.0 ps)
and the stage 6 ready (-1.1 ps). The first broadcast stage, into the hubs, has +17.1 ps. Hold with
ideal clocks is +36.4 ps for ``clk_core``. Shift mode meets (``clk_scan`` hold +1.5 ps before the tree).

The write groups fail at every forwarded clock (-74.2 ps, 65 ends a group) and the read strobes of
group 0 miss hold by 4.6 ps. Both come from the views (see the record on the top's write windows).

Run 8: routed views
-------------------

On the routed views ``clk_core`` meets with +16.2 ps. The worst ends are the second broadcast stage into
partitions 0 and 7 (+16.2 to +23.5 ps) and the configuration bus into partition 7. The partition's
ready now leaves 365 to 390 ps after its clock pin, with a clock tree path of 186 to 212 ps, and the
stage 6 ready path has +26 ps. The read strobes hold with +89 ps. The write groups still fail, by
-14.9 ps at setup and -17.8 ps at hold, which is the derate over the views' shared clock path alone.

Timing-driven placement had buffered ``scan_en`` by fanout into a chain of up to 24 buffers in series.
The stitching step now takes that tree down and builds one by location: 274 buffers in three levels,
leaves of at most 32 scan flops. The placer's repair then adds repeaters on the long branches, so the
placed tree has 736 cells with at most 22 in series, fanout 24 at most and a slew of 150 ps at worst
at a scan enable pin.

Not checked: the typical corner, and hold with a built tree.
