Bryony-TCAL design review
=========================

Before design work started, the plan was reviewed against the requirements
by readers who had no part in it. They worked concrete cases through the
plan step by step and recomputed its budgets, and each finding below comes
with the case that fails. The plan in the Bryony-TCAL specification and the
interface specification carry the fixes. Cases found later were worked the
same way and added with their fixes (the last five rows), and the review of the changes after the first full pass follows the table. Each serious
finding names the testbench run or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The controller holds ``ctl_rd_ready`` low until both read FIFOs fill.
       Each strobe domain sees the freed entry through its own synchronizer,
       and with strobe 1 about 0.6 ns behind strobe 0, group 0 drops one beat
       more than group 1. From then on each word joins beat n of one group
       with beat n + 1 of the other.
     - serious
     - The PHY's beat number travels with each beat and counts dropped beats.
       The join pairs only equal numbers, discards the older head otherwise
       and counts the loss. The longest stall that loses nothing is stated.
     - ``test=read_stall``
   * - A pass that returns 255 beats leaves one expected word behind, and
       every later pass compares beat k with word k - 1 without any flag.
       Beats looped while the code settles pop expected words as well.
     - serious
     - Each step is framed. ``FRAME`` on ``phy_cmd_*`` marks the launch of
       beat 0, and the PHY marks exactly the 256 looped beats valid. The
       expected FIFO and beat count are cleared at each frame, and a step
       without 256 beats is marked invalid.
     - ``test=frame_drop``
   * - Entering a sweep from traffic loses data in flight. Up to 8 read
       beats a group are checked against expected words, accepted writes
       are launched after a sweep of about 1.2 ms, and a nudge still
       crossing arrives after the sweep has set all read codes.
     - serious
     - A drain phase. ``ctl_wr_ready`` drops, trackers stop, the write path
       and read FIFOs empty, and only then does ``seq_ready`` rise. The
       sequencer starts when every enabled partition is ready.
     - ``test=drain``
   * - ``rst_core_n`` alone during a read-eye step leaves the PHY in
       loopback at a sweep code, and no logic remains to undo it. Later
       controller writes come back as read data.
     - serious
     - The TSV side keeps a sweep-active flag. When the core reset reaches
       it with the flag set, it sends loopback-off, which restores the table
       codes, and sets calibration-lost. ``ctl_wr_ready`` stays 0 until
       that is done.
     - ``test=reset_traffic`` and ``test=reset_sweep``
   * - With ``phy3_rst_n`` alone asserted, the skid stages at the top and in
       the partition still take four write beats, which are launched after
       the reset ends.
     - serious
     - ``phy<p>_rst_n`` is synchronized into the core domain at both levels
       and clears partition p's stream stages. ``ctl<p>_wr_ready`` stays 0
       until the TSV side's ready flag has crossed back.
     - ``test=reset_traffic`` and ``test=reset_sweep``
   * - Sweep commands reach all eight partitions alike, so no lane is set to
       its own centre. After a write-eye sweep every write lane is left at
       the last swept code.
     - serious
     - Each partition computes its lanes' centres from its own edges and
       programs them with single-lane commands through its own arbiter. A
       register path lets software load codes too.
     - ``test=workload``
   * - With SLICES = 2 and the pass loop inside the code loop, slice 0 adds
       lanes 0 to 31 to edge state last updated for lanes 64 to 95.
     - serious
     - The loop order is die, direction, pass and then code, and each pass
       streams the records of its own window.
     - ``make bench-slices`` (SLICES = 2 and 4, outside sign-off; sign-off runs SLICES = 1)
   * - The write window cannot close. With 30 ps setup and 8 ps hold
       uncertainty on the forwarded clock the 60 ps window shrinks to 22 ps,
       and 5% derates on about 135 ps of launch path at SS take 13.5 ps from
       each side.
     - serious
     - The forwarded clocks carry no uncertainty, since data and clock leave
       on one TSV edge and share its jitter. The 30 ps window is the skew
       budget, and the sign-off limits state it.
     - sign-off timing of the write groups at both corners, and the per-lane
       skew report
   * - SLICES = 3 needs two passes, so a step over 128 lanes takes 600 TSV
       clocks where 400 would be proportional.
     - minor
     - SLICES is chosen among 1, 2 and 4. The RTL still accepts 3, and the
       specification says that it is slower than proportional.
     - throughput goal on ``test=workload``
   * - The workload cannot run traffic beside a sweep, because a sweep takes
       every partition.
     - minor
     - A sweep-enable mask. Partitions outside it ignore the broadcast and
       keep traffic and drift tracking.
     - ``test=workload``
   * - The core domain, about three quarters of the partition's cell area,
       does not fit in the north half at 68% utilization.
     - minor
     - The core region is sized from the first synthesis, about the
       northern 50 um.
     - placed-design floorplan check
   * - "Top to M7" could be read as a cap on the top's supply, which would
       leave no layer to cross the keep-out, where nothing may run below M8.
     - minor
     - None needed. It is read as the top's signal and clock layers, and the
       limits bind top signals to M7 and partition supply to M5.
     - routing-layer check
   * - Read hold is met only while the strobe's insertion to the capture
       flops stays under about 220 ps at SS, well below the 380 ps target.
     - minor
     - The strobe spine is built short, or the data paths get a matching
       delay.
     - sign-off timing of the read groups at both corners, and the per-lane
       skew report
   * - The forwarded clock never stops, so the PHY cannot tell a write beat
       from an idle TSV clock, nor two equal beats from one held beat.
     - serious
     - ``phy_wvalid<g>`` per group, launched with the data from the same
       spine and held to the same 30 ps window.
     - ``test=write_capture``
   * - A drift nudge goes to whichever die was selected last, not to the
       die that was read, so one die's votes move another die's codes.
     - serious
     - ``phy_rdie<g>[2:0]`` comes with each read beat. The tracker counts
       votes for one die at a time in rotation and sends that die in
       ``phy_cmd_code[7:5]`` with each nudge.
     - ``test=drift``
   * - After a reset the partition's beat counts restart on different beats
       in the two groups, and after unequal drops the counts alias modulo
       16, so the join can pair halves of different beats.
     - serious
     - The PHY numbers the beats (``phy_rseq<g>[3:0]``, equal in both
       groups), the join discards the older head, and after any drop both
       groups refuse beats until the join has emptied both FIFOs.
     - ``test=read_stall``
   * - ``phy_rst_n`` during a sweep leaves loopback on and the pass
       unfinished, and the other partitions wait for it indefinitely.
     - serious
     - After every ``phy_rst_n`` the TSV side sends loopback-off before its
       ready flag and sets calibration-lost. A partition hit during a sweep
       raises ``seq_abort`` and leaves, and the sequencer goes on without
       it.
     - ``test=reset_traffic`` and ``test=reset_sweep``
   * - The 128 single-lane centre commands of a pass take 128 TSV clocks,
       and nothing holds back the next die select, so codes land in the
       wrong die's table. Loading at sweep end instead would need storage
       for 2,048 codes.
     - serious
     - Codes are loaded after each pass. ``seq_ready`` drops at
       ``PASS_END`` and rises once the last code has been sent, and the
       sequencer waits for it.
     - ``test=workload``
   * - The release of the central core-reset synchronizer reaches the
       regional reset stages across the whole strip in one cycle, and
       missed recovery by 90.9 ps at the far partitions after global route.
     - serious
     - The regional stages clear on the port reset and take the release as
       data, one register hop a stage, so every region still leaves reset
       on the same edge.
     - ``test=reset_min`` and ``test=reset_sweep``; top timing after
       global route
   * - ``ctl<p>_rd_ready`` drives the 128 enables of the top's read skid
       buffer inside its 330 ps input budget, and missed by about 33 ps.
     - minor
     - The read stage holds two entries and muxes its output from them, so
       the ready reaches only control flops.
     - ``test=workload`` and ``test=read_stall``; top timing
   * - A PHY reset cleared the top's read stage, so it withdrew a read beat
       offered on ``ctl<p>_rd_valid`` and lost the beats held there,
       against the promise that such beats are delivered.
     - serious
     - The top's read stage takes the core reset alone; the write stages
       keep the PHY reset.
     - ``test=reset_traffic`` and ``test=reset_min``, and the read port's
       handshake check in all ten runs
   * - Each PHY reset reached the top's own synchronizer through its
       partition's south pin, a net that cannot leave the partition's
       footprint below M6, and the two levels' stream stages could leave
       the reset a cycle apart.
     - minor
     - The partition exports its core-domain synchronizer output,
       ``core_phy_rst_n``, which clears the top's stream stages.
     - ``test=reset_traffic``; top router DRC

Review of the changes after the first full pass
-----------------------------------------------

The plan's changes after the first full pass (core and scan clock trunks at
the top, the port buffer band, the shallow TSV tree and the write window that
the top's check leaves, the top's grid) were reviewed against the first
pass's run records before the second layout, and the specification's detail
of them once more by a reader who had no part in it, against the second
layout's reports. The cases and their fixes follow; the runs named are those
of the second layout.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A branch of the TSV tree for the launch flops alone at about 84 ps,
       against 177 ps for the other TSV registers, breaks the 60 ps skew
       limit, and the launch flops are port registers held near the mean.
     - serious
     - The whole TSV domain takes the shallow tree (root mux, root, two
       levels); the root muxes became AO22 cells.
     - partition sign-off, clocks; ``make clock-tree-report``
   * - Shorter write arcs alone leave a window of about +/-12 ps at the top,
       while the partition signs off against +/-30 ps, so lane 63 of group 1
       misses hold at the top by 8.4 ps.
     - serious
     - Three attempts on the partition (runs ``part_tsv_tree_1`` to ``_3``)
       took the foretold miss from -27 ps to about -10 ps at SS and to a
       pass at FF; a window of 11.8 ps in the partition's constraints would
       fail the partition itself, so it is not set. The top's write-window
       items stay open as a limit of timing through a Liberty view.
     - top sign-off, output_setup and output_hold; ``make write-window``;
       ``make lane-skew``
   * - With the partition's clock pins at its north-east corner the top's
       trunk cannot reach every pin within about 400 ps, so the flat
       insertion reaches 721.6 ps against 650 ps.
     - serious
     - The clock pins moved to the middle of the north edge, the trunk was
       rebuilt with derived repeater spacing and spacing rules, and the
       partition's insertion fell to about 172 ps.
     - ``make clock-tree-report`` (insertion); top sign-off, clocks
   * - The plan derived the slice saving from mixed figures.
     - minor
     - The plan quotes the measured builds (28% off).
     - synthesis record of the slice counts
   * - The skew of a timed pair between a partition and a stream stage or
       hub, with derates and uncertainty, adds up to about 130 ps: 49 ps of
       derate on 490 ps of unshared clock path, 20 ps of uncertainty and
       about 61 ps of raw spread.
     - serious
     - The budget is written in the specification (section Core clock
       budget). The raw spread is now held by the taps: low-threshold tap
       trees, taps aimed at the partitions' flat insertion and lengthened
       again on extracted wires, and SRAM clocks at the leaf level. The
       pairs still share only the root, so the target passes with a few
       ps to spare.
     - ``make clock-tree-report`` at SS and FF, ``top_closure_5``
   * - The controller ports' budgets lose about 52 ps to derates on the
       whole clock insertion at SS, so an input path has about 65 to 230 ps
       (FF hold to SS setup) rather than 316 ps, and hold padding pushes
       ``ctl6_wr_data`` paths 20 ps over at SS.
     - serious
     - Open, listed with its figure; the input registers have taps of their
       own, and the buffers behind the input ports are held from the tree
       on so that none is put back at the pin.
     - top sign-off, setup and hold at SS and FF
   * - The write-window derivation counted about 1 ps for the top's port
       buffers, where their rise and fall differ by about 4 ps for setup
       and 2 ps for hold, so the miss at SS is about 10 ps, not 7 ps.
     - serious
     - The specification gives the measured allowance and shortfall.
     - top sign-off, output_setup and output_hold
   * - In shift the partitions' PHY ports miss hold at both corners, write
       outputs at SS and read inputs at FF, so no fixed offset of the scan
       trunk serves both.
     - serious
     - Open. Either the scan trunk becomes an exact copy of the core trunk,
       mux included, or the PHY ports are timed in shift as held still,
       which needs its own proof.
     - top sign-off, hold in shift at SS and FF
   * - The reset trunk's last nets reached stages above the SRAM row
       unbuffered, 362 ps of slew at a reset stage against the 320 ps
       limit, and the hubs' stages were not on the root as the
       specification said.
     - serious
     - Repair may now buffer the reset trunk's last nets; the
       specification describes the loads as built.
     - top sign-off, electrical slew and the reset's maximum delay
   * - The top floorplan's keep-out, hub and partition figures were the
       plan's estimates, and two places put stream stages 5 and 6 below
       the keep-out.
     - minor
     - The specification takes the derived geometry.
     - ``make top-floorplan`` log
   * - The SRAMs' clock pins, about 100 ps ahead of the registers, were in
       no budget.
     - minor
     - The specification states the offset and its reason.
     - top sign-off, clocks
   * - The trunk's stage fit missed the 160 um point and the forwarded
       clock's unshared path was taken as 135 ps.
     - minor
     - Refitted through both points (141 um, 0.45 ps/um); the forwarded
       clock's figures corrected.
     - specification, section Core clock budget

Cases found during closure and release
--------------------------------------

These cases came from the CI run, the closure runs on the top and the
readings of the documents against the layout scripts that went with the
hand-off. Runs are those of the top's closure records (``top_closure_2``
to ``top_closure_6``) and the release runs (``release_1`` to ``release_5``).

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The floorplan check still held the partition's clock pins between
       the sequencer and reset groups after the pin plan had moved them to
       the middle of the north edge, so CI's floorplan step failed.
     - serious
     - The check now finds both clock pins within 2 um of the edge's
       middle, and its bad case moves ``clk_core`` to the edge's end.
     - ``make part-check``, ``make part-check-test``
   * - A tap's delay buffer drives the wire to the first level of its tree,
       where a ``BUFx2`` gave about 60 ps at 155 ps of slew; the ECO could
       only add buffers, which its timer then read behind the long wire's
       parasitics. The decoder's port registers, on a stream stage's tap,
       came 58 ps after the mean.
     - serious
     - The decoder has its own tap; delay buffers are resized, not added,
       on global routes and in the ECO.
     - ``slack_taps_1``; ``release_1``, clocks
   * - The flow's final report and the ECO took the port budgets'
       reference register before reading the extracted wires, and read
       setup 13 ps worse than the sign-off on one layout and 10 ps better
       on another.
     - serious
     - Both read the wires first.
     - ``slack_skew_2``, ``slack_ref_3``
   * - Hold cells for the controller's data sat between a write stage's
       input mux and its register, where they also delayed the partition's
       ready by 50 ps.
     - serious
     - The ECO moves them onto the mux inputs that come from input ports.
     - ``slack_mux_6``; ``release_1``, slack
   * - The flow extracted the routed top in the router and the sign-off in
       the open timer. Their RC networks differ on the long clock trunk
       nets, where the partitions' scan clock pins came 37 ps earlier at FF
       in the flow's timer, so its taps, hold repair and figures rested on
       arrivals that the sign-off does not see.
     - serious
     - The ECO and the top's final reports extract as the sign-off does
       (``flow/common/extract.tcl``), and the ECO measures the taps again
       after sizing them. The partition's flat-timing SPEF is still the
       router's, and is listed in the README.
     - ``slack_wires_1``; ``top_closure_3``
   * - On the routed top, setup repair was taken back whole on every
       layout, and hold repair padded with ``HB1xp67`` and ``HB4xp67``,
       which slow down 2.2 times from FF to SS, so the padding took setup
       at SS on the same port paths.
     - serious
     - The ECO swaps near-critical cells to their LVT twins, which keeps
       every wire, where hold at FF allows it, and sets the don't-use list
       before its hold repair.
     - ``slack_wires_4``, ``slack_wires_8``
   * - A tap balanced at SS behind a long wire comes late at FF, since wire
       delay hardly falls there. The decoder's registers came 35 ps after
       the port budgets' reference at FF, and hold padding on its inputs
       then broke setup at SS.
     - serious
     - The decoder's tap is fed from the north trunk's middle node above
       it and lengthened by cells. That overshot: in ``release_2`` its
       registers led the port mean by 44.2 ps at FF, failing port skew. It
       is now fed from the nearer first repeater of the north trunk, half
       wire and half cells. The scan trunk to the partitions had the first
       fault (shift hold at FF): see the next case.
     - ``slack_wires_9``, ``slack_wires_13``, ``release_2``,
       ``top_closure_4`` (layout 14)
   * - In shift the partitions' registers sit behind about 560 um of scan
       trunk wire and the top's behind cells, so the PHY read inputs met
       shift hold by 78.6 ps at SS and missed it by 24.5 ps at FF.
     - serious
     - Buffers on the root mux's scan input make the top's registers
       later in shift alone, inside the window that the partitions' inputs
       and outputs leave (specification, section Scan): three from layout
       15, two since the taps of ``top_closure_5`` moved the top's
       registers later.
     - ``top_closure_4`` (layout 15), ``top_closure_5`` (layout 29)
   * - The flow's final report, on the sign-off's wires, reads the
       controller and packet outputs up to 13.6 ps short of setup at SS
       where the sign-off finds them met. The router's timer reads a
       budget's reference pin like a capture clock (early arrival for
       setup, late for hold), the sign-off's timer the reverse; in the ECO
       that held hold repair in shift at -58.8 ps on outputs it cannot
       change.
     - serious
     - Flat timing and the final reports write the reference register's
       arrival into each budget as the sign-off counts it
       (``flow/common/reference_budgets.tcl``); the ECO leaves outputs out
       of hold repair in shift.
     - ``top_closure_3``, ``top_closure_4`` (layouts 16 to 19)
   * - The ECO read the constraints before resizing the taps, so the port
       budgets' reference register was no longer at the mean. It read the
       controller inputs into write stages 2 and 3 short of setup, left
       their hold misses at FF open (-5.7 ps in shift) and padded other
       inputs with RVT buffers, which are 2.3 times as slow at SS as at FF.
     - serious
     - The ECO reads the constraints again once the taps are set, bars RVT
       buffers in its repairs, keeps 10 ps of setup in hand in hold
       repair, and buffers register inputs left under the hold margin,
       before and after its last routing.
     - ``top_closure_4`` (layouts 17 to 22)
   * - The SRAMs' clock buffers hung two tree levels above the nearest
       leaf, so the pattern store's SRAM came 42 ps ahead of its own tap,
       and its pair with a packet decoder register that writes it set the
       worst timed-pair skew, 179.8 ps at SS against 120 ps.
     - serious
     - Each SRAM's clock buffer hangs on the net that feeds the nearest
       leaf buffer; its inputs had 108 ps of hold and 250 ps of setup to
       spare.
     - ``make clock-tree-report``, ``top_closure_5`` (layout 24)
   * - The tree builder, left to choose, built the taps' trees of
       regular-threshold buffers, which slow down at SS more than the
       trunks and the partitions' trees; taps balanced at SS led the
       partitions' registers by 12 to 51 ps more at FF. On extracted wires
       the taps also came 10 to 47 ps early, more than the ECO's resize
       could make up.
     - serious
     - Low-threshold tap trees; the ECO adds a delay buffer per 25 ps to a
       tap more than 12 ps early, routes and extracts, then resizes.
     - ``make clock-tree-report`` at FF, ``top_closure_5`` (layout 24)
   * - The controller inputs' window, setup at SS against hold at FF, is
       a few ps wide once the taps are tight, and the ECO's last route
       moved ends by a few ps after its swaps and pads (-2.7 ps of setup
       at SS, -1.6 ps of shift hold at FF on layout 24).
     - serious
     - After its last route the ECO swaps regular-threshold cells to
       low-threshold ones on paths short of setup, and the reverse on ends
       short of hold, each kept only while the other check keeps 2 ps; no
       wire changes. Hold pads go where 20 ps of setup stay.
     - top sign-off, slack; ``make flat-timing``; ``top_closure_5``
       (layouts 25 to 29)
   * - The sign-off counts each SRAM at 7.2 mW, the 3 mW of the limits on
       top of the 4.2 mW of the SRAM's view, where the requirements count
       3 mW.
     - minor
     - None: it only makes the drop figures pessimistic. The specification
       and the integration notes say so.
     - ``release_1``, ir and power
   * - The kit has one set of extraction rules, so the hand-off's SPEF at
       SS, TT and FF are one extraction, and its SRAMs are empty cells in
       the merged GDS.
     - minor
     - Stated in the hand-off manifest and the integration notes.
     - ``make handoff``
   * - The constraints take the port budgets' reference from a procedure
       of the sign-off installation (``at_mean_arrival``), which a chip
       flow must provide too.
     - minor
     - Stated in the integration notes, section Port budgets.
     - ``make handoff``
   * - The cut pitch of 0.114 um between M8 and M9 is a margin over the
       0.097 um that the rules need, not a rule.
     - minor
     - The specification says so.
     - ``release_1``, drc
   * - The partition's views, flat timing and lane skew read the router's
       extraction, on which the arc from ``clk_core`` to ``ctl_wr_ready``
       was 6.7 ps slower at SS than on the sign-off's wires, so the top read
       hold on the partition's outputs better than it is.
     - serious
     - The partition's final layout is extracted as the sign-off extracts
       it (the same SPEF), and its views, reports, flat timing and lane
       skew read that file.
     - ``release_5``; ``make flat-timing``, ``make lane-skew``
   * - On the new views the sweep sequencer's counter registers, 5 um apart
       at the die's middle, hung on two taps and lost the derates on about
       450 ps of trunk each: setup missed by 21.4 ps.
     - serious
     - Registers tied by paths within 120 ps of setup at placement share
       one tap while they lie within 40 um of each other.
     - ``top_closure_6``; sign-off, slack
   * - The tree builder left two leaves behind an eye writer's tap 40 ps
       ahead of the tap's mean, and the timed-pair skew reached 121.1 ps.
     - serious
     - The ECO gives a leaf more than 15 ps early a delay buffer for each
       25 ps.
     - ``make clock-tree-report``
   * - Both modes hold ``scan_en`` constant, so the flow's repair sized the
       scan-enable tree's buffers down unseen, and 28 pins broke the 320 ps
       slew limit at the sign-off.
     - serious
     - The ECO lifts the case analysis and sizes up each buffer whose loads
       see more than 250 ps at SS.
     - ``release_5``, electrical

Review of the launch clock change
---------------------------------

The launch clock pins of release 1.1 were reviewed before the layout, and the
changed specification, constraints and scripts once more by a reader who had
no part in them, against the first layouts of both levels. The first five
cases are the plan's; the rest came from that reading and from the layouts.
Runs are those of ``runs/part_launch_1.rst`` and ``runs/top_launch_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The top's ``clk_tsv<p>`` has no register of its own. Were the
       partition's three pins its sinks, the launch pins would pull the
       mean arrival about 30 ps off the command registers, and a budget
       counted from a launch pin would give the commands time that the
       PHY does not give.
     - serious
     - The ``phy*_cmd*`` budgets take ``u_part_<p>/phy_tsv_clk`` as
       their reference pin. The sign-off's clocks check counts no partition
       pin as a register at the top, so no timing offset is listed.
     - top sign-off, clocks; ``make output-groups`` (PHY commands)
   * - A view written with the launch clocks' source latency counts the
       top's feed into every arc, and 29 - 0.15 A then leaves less window
       than release 1.0.
     - serious
     - The views' constraints drop the source latency and the driving
       cells, and each corner is written in a session of its own. The arcs
       start at their pin (163 to 176 ps at SS, against 188 to 207 ps).
     - ``make part-abstract``, ``make write-window``
   * - One source latency cannot serve both corners: with the SS feed,
       hold repair at FF would see the launch flops later than they are
       and pad the paths into them.
     - minor
     - Each corner's timing takes its own figure (42, 37 and 32 ps), the
       flow's repair the fast one. No hold cell stands ahead of a launch
       flop, as in ``release_5``; the partition holds 5,912 hold cells
       against 5,697 there.
     - ``part_launch_12``, hold cell count
   * - In shift the launch trees' scan clock passes only the pin's mux and
       a segment and leads the TSV tree, so a chain step from a launch
       flop into a TSV flop would miss hold.
     - minor
     - Each group's 65 flops form one segment of one chain, entered and
       left through a lockup latch.
     - partition sign-off, shift hold at FF; ``make scan-shift-part``
   * - A spare flop kept from repair stops the tree builder.
     - minor
     - Only the combinational spares and their ties are kept; the spare
       flops hang on the core clock's root as ordinary sinks.
     - both levels' clock tree stage; sign-off placement and clocks
   * - A chain reaches the first launch flop through a lockup latch on
       ``clk_core``, and that scan wire was timed in functional mode as a
       synchronous path into ``clk_tsv_w0``: -155.9 ps at SS.
     - serious
     - The crossing bounds between the core, TSV and strobe clocks take in
       the launch clocks.
     - ``part_launch_5``
   * - The latch that leaves a launch segment stayed on the launch mux's
       output, 42 ps ahead of the group's flops, and made a timed pair
       71 ps apart against the 60 ps limit.
     - serious
     - The flow moves any other load of the launch mux to its nearest
       segment.
     - ``part_launch_9``; ``make clock-tree-report``
   * - The top's floorplan placed each PHY port under every partition pin
       of its net, so ``phy<p>_tsv_clk`` ended under the group 1 launch
       pin, 41 um from its own pin, and group 0's feed ran 78 um of wire.
     - serious
     - A port goes only under the pin of its own name. ``make
       top-phy-ports`` checks every PHY port against its pin, and fails on
       the floorplan that had the fault.
     - ``make top-phy-ports``, ``make top-phy-ports-test``
   * - The hand-off's PHY pin table could not read a reference pin in the
       top's constraints, so ``make handoff`` failed.
     - serious
     - The generator reads ``get_pins`` and names the pin as reference.
     - ``make handoff``, ``make handoff-test``
   * - The reset-bypass bench's port table had no row for the launch clock
       pins, so ``make xcheck-part`` failed.
     - serious
     - A row gives them the TSV clock's period and phase.
     - ``make xcheck-part``
   * - A chain of cells slows by about twice from FF to SS while the feed
       that the partition needs slows by 1.4, so one feed cannot match
       both corners. With two cells a pin the launch flops came 8 ps ahead
       of the other TSV registers at SS and 15 ps at FF, and a timed pair
       into a launch flop stood 62.7 ps apart (derates and uncertainty
       included) against 60 ps. A third cell in the floorplan moved the
       whole placement, and core setup then missed by 9.2 ps.
     - moderate
     - The ECO adds the third cell beside each launch pin. Flat, the launch
       flops come 9.7 ps after the other TSV registers at SS and 5.6 ps
       before them at FF, and the worst pair is 47.4 and 51.6 ps. The
       constraints state the measured feed at SS and TT (62 and 45 ps) and
       keep 32 ps at FF, against 34 to 36 ps measured, since the flow's
       layout follows that figure.
     - ``make clock-tree-report``; ``top_launch_1`` layout 7
   * - The write items still miss at SS through the views: the arcs are
       166 to 176 ps, and 0.15 A takes about 26 of the 28 ps.
     - serious
     - Open under the 'tool:' rows with this change's figures. Moving the
       group's mux out of the partition would take about 60 ps from both
       arcs, and needs an RTL change that the plan does not make.
     - top sign-off, output_setup and output_hold; ``make write-window``

Cases found after release 1.1
-----------------------------

These cases came from reports against release 1.1 and from the layout runs
of release 1.2 (``runs/release_8.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - One group can take a read half whose partner the other group
       refused or had not yet taken, after a drop, a PHY reset or a core
       reset, since each group starts on its own strobe edge. The join
       discarded an unpaired head only while it held the groups, so with
       no more reads the half stayed, the read path never emptied and the
       next ``DRAIN`` waited for good, holding the whole sweep.
     - serious
     - In the drain's last state, after ``DRAIN_WAIT``, a head whose
       partner FIFO has stayed empty for three core cycles is discarded
       and counted as a join loss.
     - testbench runs ``drain`` and ``reset_traffic``
   * - At ``ERR_LIMIT`` 255 a lane with an error in all 256 beats failed,
       although its count saturates at 255. The error budget failed a lane
       on the error that found it empty, which equals the saturating count
       for every other limit.
     - moderate
     - At 255 no lane fails on its budget. The reference model saturates
       its count too.
     - testbench run ``drain``
   * - The first layout after these changes padded each PHY read input
       with three hold buffers, and the top missed shift hold at FF by
       35.6 ps on partitions 4 and 5, whose registers come up to 57 ps
       after the top's mean arrival there.
     - serious
     - The partition's shift constraints let these inputs change 50 ps
       ahead of its mean arrival (specification, section Scan).
     - top's final report in shift at FF; sign-off slack
   * - The ECO padded register inputs that met hold but not its 8 ps margin
       where their setup at SS kept 14 ps, and a pad costs 20 to 25 ps there.
       On paths of low-threshold cells alone the last swaps could not give
       it back, and clk_core ended 6.1 ps short of setup at SS.
     - serious
     - A pad on an input that met hold is taken out again where it leaves
       setup under the last swaps' margin.
     - top's final report; sign-off slack
   * - The write groups' pending rows matched every output item of the top
       at every corner, and the rows on the flow's final slack matched every
       clock, so a miss elsewhere would have stood under their reason.
     - serious
     - The rows name the SS items and the forwarded clocks alone. ``make
       output-groups`` fails on any other negative slack, and CI's flow
       check on any clock that no row names.
     - ``make output-groups-test``, ``make top-ci-slack-test``
   * - CI ran no mutants at the top and held the top's layout to no
       floorplan target but the macros' placement.
     - moderate
     - CI runs the top's mutants, and the floorplan check at the top.
     - ``make ci``; ``make top-check-test``

Cases found after release 1.2
-----------------------------

These cases came from the sign-off of release 1.2 and from the runs that led
to release 1.3 (``runs/write_cells_1.rst``, ``runs/port_skew_1.rst``,
``runs/release_11.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Release 1.2's partition left one write group's forward cell 4.4 um
       from its pin, with its pads apart, and the top's write hold through
       the views fell from -2.6 to -5.1 ps at SS.
     - serious
     - The forward cells and pads stand fixed at the pin, and each lane's
       port buffer and inverter under its launch flop, before the tree.
     - ``make output-groups`` against the pending rows' figures; top
       sign-off, output_hold
   * - On the new partition layout eight PHY read inputs missed shift hold
       at FF by 4.7 ps after routing, their repair one buffer short.
     - serious
     - An ECO stage on the routed partition gives such inputs delay cells
       in place of buffers of the same footprint.
     - partition sign-off slack
   * - The top's taps are balanced at SS alone; on the layout after the new
       partition views, port registers lay 34.2 ps from their mean at SS
       and 34.9 ps at FF, against 33.3 ps.
     - serious
     - The top's ECO measures each leaf at SS and FF against the mean, and
       delays the leaves ahead of it or sizes the branch above those behind.
     - top sign-off, clocks port_skew; ``make clock-tree-report``
   * - The ECO read a controller input's shift hold at FF as +0.2 ps where
       the sign-off read -0.16 ps, with only regular-threshold cells on its
       path left to swap.
     - moderate
     - An input still short of the ECO's 2 ps margin takes the drive
       strength of its scan register that holds it best, within the setup
       guards.
     - top sign-off slack, hold/shift/FF
