Bryony-TCAL interface specification
===================================

Bryony-TCAL sits between eight HBM4 channel controllers and their TSV PHYs.
In traffic mode each partition passes 128-bit write and read streams between
its controller and its PHY, and a drift tracker keeps every read lane centred.
In sweep mode the top steps the PHY delay codes of the partitions in a
sweep-enable mask, checks what comes back in loopback, stores an eye record
for every lane and programs each lane to the centre of its eye.

This document states what is seen at the ports and in the registers of both
levels. The plan (floorplan, clocking, sizes) is in the Bryony-TCAL
specification. Every bit number below is exact, and every value not given is
zero.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk_core``
     - base-die PLL
     - 666.6 ps
     - top and the core half of every partition
   * - ``phy_tsv_clk`` (``phy<p>_tsv_clk``)
     - PHY p
     - 1000 ps
     - write launch, pattern play-out and PHY commands of partition p; inside
       the partition it also reaches the pins ``phy_tsv_clk_w0`` and
       ``phy_tsv_clk_w1``, which clock each write group's launch flops
   * - ``phy_rstrobe<g>`` (``phy<p>_rstrobe<g>``)
     - core dies, returned with read data
     - 1000 ps
     - read capture and drift tracker of group g. It runs without a break in
       ``func`` mode, because a beat enters its read FIFO only on the next
       rising edge after the one that captures it.
   * - ``scan_clk``
     - tester
     - 10 ns
     - every flop when ``scan_mode`` is 1

All functional clocks are asynchronous to each other. The pattern broadcast
rate assumes that ``clk_core`` and every ``phy<p>_tsv_clk`` come from one
reference in a 3:2 frequency ratio with unrelated phase. With any other ratio
the pattern FIFO can overflow or underflow, which marks the step invalid.

Both resets are active low and asynchronous in assertion. Every domain
releases them through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - the top, the core domain of every partition, and every asynchronous
       FIFO that has a core side
     - 16 ``clk_core`` cycles and 12 ns, with all clocks running
   * - ``phy<p>_rst_n`` (partition: ``phy_rst_n``)
     - the TSV and strobe domains of partition p, every asynchronous FIFO of
       partition p, and partition p's controller write stream stages at both levels
     - 16 ``phy<p>_tsv_clk`` cycles, with all clocks running

The minimum lengths cover the two-stage synchronizers in the slowest domain
that each reset reaches, and the pipelines of the stream stages and the
configuration bus, which all clear synchronously in their own domain.

While a reset is asserted, and until the logic behind a port is ready, no
port accepts a transfer:

* ``pkt_in_ready``, ``ctl<p>_wr_ready``, ``ctl<p>_rd_valid``,
  ``pkt_out_valid`` and ``seq_ready`` are 0 during ``rst_core_n``.
* ``phy<p>_cmd_valid`` is 0 during ``phy<p>_rst_n``, and
  ``phy<p>_wvalid<g>`` and ``phy<p>_wdata<g>`` are 0 during both
  ``phy<p>_rst_n`` and ``rst_core_n``. Under ``rst_core_n`` alone the lanes
  clear on the second TSV clock, because they follow the selector's
  register, which the reset clears on the first.
* ``ctl<p>_wr_ready`` is 0 from the assertion of ``phy<p>_rst_n`` until the
  TSV side of partition p has finished the work below and its ready flag has
  crossed into the core domain. Write beats held in the write stream stages
  of partition p at either level when ``phy<p>_rst_n`` is asserted are
  discarded. Read beats already joined and held in the read stages are kept
  and delivered, because a beat offered on ``ctl<p>_rd_valid`` is never
  withdrawn.

After its own reset the TSV side of a partition first sends a loopback-off
command (``LOOP`` with code 0) on ``phy_cmd_*``, then raises its ready flag.
When ``rst_core_n`` reaches the TSV side while its sweep-active flag is set,
the TSV side sends a loopback-off command, clears the flag, and sets its
calibration-lost flag. The TSV ready flag is 0 while the core reset, as
synchronized into the TSV domain, is asserted, and until that command has
been sent. The calibration-lost flag is also set by every ``phy_rst_n``,
since the PHY then holds codes that no sweep has checked.

The sweep-active flag is set on the TSV clock on which any ``LOOP`` command
with code bit 0 set is sent on ``phy_cmd_*``, and cleared on the clock on
which any ``LOOP`` command with bit 0 clear is sent, whatever queued it.

A partition aborts its sweep when, at any time from the ``DRAIN`` command
reaching its pins until its ``SWEEP_END`` work is done, its PHY-side reset
as synchronized into the core domain is asserted or its TSV ready flag is 0.
It then sets ``STATUS.sweep_aborted`` and ``seq_abort``, leaves the sweep,
returns to traffic mode once its TSV side is ready, and ignores broadcast
commands until the next ``DRAIN``. An aborting partition may also set
``STATUS`` bits 3 and 9, because a pattern word or a command that meets the
PHY-side reset finds its FIFO in reset, and the reset sets bit 7 as always.
``seq_abort`` is a level, cleared by the next ``DRAIN`` or by
``rst_core_n``. The sequencer drops an aborting
partition from the sweep, releases its hold on that partition's
``ctl<p>_wr_ready`` at once, and carries on with the others.

After the release of ``phy<p>_rst_n`` the TSV ready flag (``STATUS[18]``)
rises within 5 TSV clocks and then 3 ``clk_core`` cycles, about 7 ns. The
TSV side takes two or three clocks in its reset synchronizer, one to send
the loopback-off command and one to set the flag, and the flag then
crosses a two-flop synchronizer into the core domain. A sweep started after
software has read ``STATUS[18]`` as 1 does not abort that partition.

A register write is never lost to a PHY-side reset. A ``PHY_CMD`` write whose
command cannot be queued because the TSV side is in reset or not ready is
dropped, and ``STATUS.cmd_dropped`` is set. Commands that are queued but not
yet sent when ``phy_rst_n`` is asserted are lost with the queue, and
``STATUS.cmd_dropped`` is set too.

Outputs come from flops with synchronous resets, so a port reaches its reset
value on the first rising edge of its clock after the reset is asserted, and
a transfer on that edge may still complete. A reset asserted in the same
instant as a clock edge takes effect on the next edge.

Modes
-----

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1, a clock mux at the root of every domain selects ``scan_clk``, and the
scan chains shift from ``scan_in`` to ``scan_out``. The partition has four
chains and the top 36, of which 32 pass through the partitions. The RTL ties
``scan_out`` to 0, and the chains are stitched after placement.

Partition ports
---------------

Directions are those of ``tcal_part``. Every output is driven by a flop of
its own domain, except ``phy_wclk<g>``, which is the forwarded TSV clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``scan_clk``
     - chain ends
   * - ``ctl_wr_valid``, ``ctl_wr_ready``, ``ctl_wr_data``
     - in, out, in
     - 1, 1, 128
     - core
     - write stream from the controller. Bits 63:0 go to group 0.
   * - ``ctl_rd_valid``, ``ctl_rd_ready``, ``ctl_rd_data``
     - out, in, out
     - 1, 1, 128
     - core
     - read stream to the controller. Bits 63:0 come from group 0.
   * - ``bc_w_valid``, ``bc_w_data``
     - in
     - 1, 128
     - core
     - broadcast write-pattern word
   * - ``bc_e_valid``, ``bc_e_data``
     - in
     - 1, 128
     - core
     - broadcast expected word
   * - ``bc_op``, ``bc_arg``
     - in
     - 4, 16
     - core
     - broadcast sweep command (table below); 0 is none
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``,
       ``cfg_req_wdata``
     - in
     - 1, 1, 12, 32
     - core
     - register request, one cycle long
   * - ``cfg_rsp_valid``, ``cfg_rsp_rdata``
     - out
     - 1, 32
     - core
     - register response
   * - ``rec_valid``, ``rec_ready``, ``rec_addr``, ``rec_data``
     - out, in, out, out
     - 1, 1, 10, 32
     - core
     - eye records, ``rec_addr`` = {die[2:0], lane[6:0]}
   * - ``seq_ready``
     - out
     - 1
     - core
     - drained, or pass-end work done (sweep section)
   * - ``seq_abort``
     - out
     - 1
     - core
     - a PHY reset has taken this partition out of the sweep
   * - ``core_phy_rst_n``
     - out
     - 1
     - core
     - ``phy_rst_n`` through the partition's core-domain synchronizer; it
       resets the top's stream stages of this partition
   * - ``phy_tsv_clk``, ``phy_rst_n``
     - in
     - 1
     -
     - TSV clock and PHY-side reset
   * - ``phy_tsv_clk_w<g>``
     - in
     - 1
     -
     - launch clock of write group g; the top feeds it from
       ``phy<p>_tsv_clk``, so it keeps one phase with ``phy_tsv_clk``
   * - ``phy_wclk<g>``
     - out
     - 1
     -
     - forwarded write clock of group g
   * - ``phy_wdata<g>``, ``phy_wvalid<g>``
     - out
     - 64, 1
     - ``phy_wclk<g>``
     - write lanes, and 1 on a traffic or pattern beat
   * - ``phy_rstrobe<g>``
     - in
     - 1
     -
     - read strobe of group g
   * - ``phy_rdata<g>``, ``phy_redge<g>``
     - in
     - 64, 64
     - ``phy_rstrobe<g>``
     - read lanes, and each lane's edge sample (1 is late)
   * - ``phy_rvalid<g>``, ``phy_rseq<g>``, ``phy_rdie<g>``
     - in
     - 1, 4, 3
     - ``phy_rstrobe<g>``
     - beat valid, the PHY's beat number, the die that was read
   * - ``phy_cmd_valid``, ``phy_cmd_op``, ``phy_cmd_lane``, ``phy_cmd_code``
     - out
     - 1, 3, 8, 8
     - TSV
     - PHY command, one a TSV clock at most

The top has the same PHY ports with the prefix ``phy<p>_`` (for example
``phy3_wdata1[63:0]``), the controller ports with the prefix ``ctl<p>_``, the
packet ports below, and ``scan_in[35:0]`` and ``scan_out[35:0]``.

Write path
----------

A beat of the write stream is accepted on a ``clk_core`` edge with
``ctl_wr_valid`` and ``ctl_wr_ready`` both 1. Accepted beats leave on the
write lanes in order, bits 63:0 on group 0 and 127:64 on group 1, each with
``phy_wvalid<g>`` 1 for exactly one TSV clock. A TSV clock with no beat has
``phy_wvalid<g>`` 0 and the lanes at their last value, except that
``phy_rst_n`` and ``rst_core_n`` clear the lanes to 0. The PHY captures a
beat on the rising edge of ``phy_wclk<g>`` that follows its launch.

``WSEL`` chooses for each group what it sends in traffic mode: the write
stream (0), the pattern stream (1), or a fixed level (2) on every lane with
``phy_wvalid<g>`` 0. In a sweep both groups send the pattern stream whatever
``WSEL`` holds. ``WINV`` inverts single lanes in all three cases, and does
not act on the read data on ``ctl_rd_data``. The pattern stream carries
words only during a sweep. A write-stream beat is
consumed for both groups at once, so a group that is not set to traffic
discards its half, and with neither group set to traffic every beat is
accepted and discarded. ``WSEL`` source 3 acts as 2.

Read path
---------

A beat is a strobe edge with ``phy_rvalid<g>`` 1. The PHY numbers its beats
in ``phy_rseq<g>``, modulo 16, with the same number for the two halves of one
128-bit read, and counts every beat whether or not it is accepted. Each group
writes its beats into its own 8-entry read FIFO. The join pops the two FIFO
heads together when their numbers are equal. When they differ it discards
the older head, the one whose number is 1 to 7 behind the other, and counts
a join loss. A difference of 8 discards both. A head whose partner FIFO is
empty waits for its partner, except in the two cases below.

In the last state of a drain (after ``DRAIN_WAIT``, section Sweep), a head
whose partner FIFO has stayed empty for three core cycles is discarded and
counted as a join loss, so a drain always ends.

A beat that finds its FIFO full is dropped and counted. After any drop, both
groups refuse beats (counted as dropped too) until the join has emptied both
FIFOs, then both accept again. The two groups start and stop refusing on
their own strobe edges, so one group can take a half whose partner the other
group refused. While the join holds the groups after a drop, every half
without a partner is discarded at once. After the join has released them, a
half whose partner the other group still refused waits at its FIFO head
until a beat arrives on the other group, and is then discarded by the
beat-number rule. Both count as join losses. No word delivered on
``ctl_rd_data`` ever holds halves with different beat numbers.

In traffic mode, joined beats go to ``ctl_rd_*`` in order through a
two-entry stage. With beats arriving on both groups at one a nanosecond, and
the two halves of each read arriving within 1,000 ps of each other, the
controller may hold ``ctl_rd_ready`` at 0 for up to 6 ``clk_core`` cycles at
a time (``ctl<p>_rd_ready`` at the top), with at least 18 cycles of 1
between stalls, and no beat is lost. Join losses are counted whatever their
cause, including halves left unpaired when one strobe domain leaves reset a
beat before the other, which are discarded in the same way.

Drift tracking
--------------

In traffic mode each group's tracker follows one die at a time, starting at
die 0. For each valid beat whose ``phy_rdie<g>`` equals that die it adds 1
to a lane's vote count where ``phy_redge<g>`` is 1 (late) and subtracts 1
where it is 0 (early). A count that reaches ``+TRACK.threshold`` asks for an
``INC`` nudge on that lane and die, and one that reaches ``-threshold`` asks
for a ``DEC``. The count returns to 0 when its nudge is taken by the PHY
command arbiter, and holds at the threshold while another nudge of its group
is waiting. The lowest such lane goes first. After ``TRACK.dwell`` valid
beats of any die, the tracker clears all counts, withdraws a nudge that is
still waiting, and moves to the next die, wrapping from 7 to 0. ``DRAIN``
clears all counts too.

``TRACK.threshold`` is legal from 3 to 63. A count restarts at 0 when its
nudge is taken, but it can still receive one vote from a beat that the PHY
returned before it applied the nudge. From 3 up, that vote and the late and
early votes of a lane that has reached its target keep the count below the
threshold, so a lane is nudged once for each crossing. At 2 the stale vote
and one more vote in the same direction reach the threshold again, and at 1,
or 0, which acts as 1, the stale vote alone does, so a lane can be nudged
twice for one crossing. The design takes any value; a threshold below 3 is
illegal programming.

A nudge waits for a TSV clock on which the arbiter has no other command. The
drain reaches the TSV side through a two-flop synchronizer, and a nudge not
sent by the TSV clock on which the drain has passed that synchronizer is
dropped and counted (``LOSSES[31:16]``), one a clock. The votes then build
up again after the sweep. Trackers stop counting from ``DRAIN`` until the
end of the sweep, and when ``CTRL.track`` is 0.

PHY commands
------------

.. list-table::
   :header-rows: 1

   * - ``phy_cmd_op``
     - name
     - lane
     - code
     - PHY action
   * - 0
     - ``SET_ALL_W``
     - 0
     - code
     - all write-lane codes of the selected die; in loopback, the sweep code
       of the write lanes
   * - 1
     - ``SET_ALL_R``
     - 0
     - code
     - all read-lane codes of the selected die; in loopback, the sweep code
       of the read lanes
   * - 2
     - ``SET_LANE``
     - [7] write lane, [6:0] lane
     - code
     - one lane's code in the selected die's table
   * - 3
     - ``NUDGE``
     - [7] 0, [6:0] read lane
     - [7:5] die, [0] 1 up, 0 down
     - one read lane's code in that die's table, by one, between beats
   * - 4
     - ``DIE``
     - 0
     - [2:0] die
     - selects the table that later commands write and the die that
       loopback uses
   * - 5
     - ``LOOP``
     - 0
     - [0] on, [1] read eye
     - loopback on or off. Off restores every lane to its table code.
   * - 6
     - ``FRAME``
     - 0
     - 0
     - the beat launched on this TSV clock is beat 0 of a step
   * - 7
     -
     -
     -
     - not used

Lane numbers count across both groups: lanes 0 to 63 are group 0 and 64 to
127 group 1. Priority on ``phy_cmd_*``, highest first: the loopback-off
command after a reset, ``FRAME``, commands queued by the core side (sweep
commands, centre codes and ``PHY_CMD`` writes, in the order queued), and
nudges (group 0 before group 1).

Loopback, as this design expects it of the PHY and as the testbench models
it: while loopback is on, each write beat on lane i returns on read lane i
of the same group after a fixed latency of at most 8 TSV clocks. The swept
lanes (write lanes for the write eye, read lanes for the read eye) use the
sweep code. Only the 256 beats that follow a ``FRAME`` command, counted by
``phy_wvalid<g>``, return with ``phy_rvalid<g>`` 1, and all 256 come back
with the selected die in ``phy_rdie<g>``. A ``FRAME`` command starts a new
frame whatever the last one received, and ``LOOP`` off ends any frame.
The PHY takes ``phy_rst_n`` too: it turns loopback off, ends any frame and
returns no looped beat after the reset. The
PHY needs 12 TSV clocks after a ``SET_ALL_W`` or ``SET_ALL_R`` before the
first beat that uses the new code.

Sweep
-----

The top's sequencer drives sweeps through the broadcast command port. All
commands reach the eight partitions on the same cycle, and the top sets
``bc_op``, ``bc_w_valid`` and ``bc_e_valid`` to 0 for a partition outside
the sweep-enable mask or dropped from the sweep. The pattern and
expected words travel on the same register tree and keep their cycle
alignment with ``bc_op``.

.. list-table::
   :header-rows: 1

   * - ``bc_op``
     - name
     - ``bc_arg``
     - partition action
   * - 1
     - ``DRAIN``
     -
     - drop ``ctl_wr_ready``, stop trackers, wait until the write path is
       empty, wait ``DRAIN_WAIT`` cycles, wait until the read FIFOs and the
       read stage are empty (section Read path), enter sweep mode and raise
       ``seq_ready``.
       Clear the trackers' counts.
   * - 2
     - ``DIE``
     - [2:0] die
     - queue ``DIE``; records of later passes carry this die
   * - 3
     - ``LOOP``
     - [0] read eye
     - queue ``LOOP`` on, set the sweep-active flag on the TSV side
   * - 4
     - ``PASS``
     - [1:0] window
     - select the lane window, clear the edge state of every slice
   * - 5
     - ``CODE``
     - [7:0] code
     - queue ``SET_ALL_W`` or ``SET_ALL_R`` with the code, by the eye
       direction
   * - 6
     - ``FRAME``
     -
     - comes with ``bc_w_valid``: that word is beat 0 of a step. Clear the
       expected FIFO and the beat count.
   * - 7
     - ``STEP_END``
     -
     - close the step and update every lane's edges
   * - 8
     - ``PASS_END``
     -
     - drop ``seq_ready``, send the window's records, queue a ``SET_LANE``
       with each lane's centre code, and raise ``seq_ready`` once the last
       record has been taken on ``rec_*`` and the last ``SET_LANE`` has been
       sent on ``phy_cmd_*``
   * - 9
     - ``SWEEP_END``
     -
     - queue ``LOOP`` off, clear the sweep-active flag, leave sweep mode
       once it has been sent; ``ctl_wr_ready`` rises and trackers restart

The sequencer's loop, for each partition in the mask:

#. It holds ``ctl<p>_wr_ready`` at 0 and waits until the top's write stage
   of partition p is empty, then sends ``DRAIN``.
#. It waits until every partition still in the sweep shows ``seq_ready`` and
   the top's read stage of that partition is empty.
#. For each die from ``SWEEP_DIES.first`` to ``last``: ``DIE``. For each
   direction set in ``SWEEP_DIRS``, the write eye first: ``LOOP``. For each
   pass of ``4 / SLICES`` (rounded up): ``PASS``. For each code from
   ``CODES.start`` while not above ``CODES.stop``, in ``CODES.step``:
   ``CODE``, ``TIMING.settle`` cycles, the 256 pattern words with ``FRAME``
   on the first, the 256 expected words, ``TIMING.tail`` cycles after the
   last expected word, and ``STEP_END``. After the last code, ``PASS_END``, and it waits for
   ``seq_ready`` as in step 2.
#. ``SWEEP_END``, and ``SWEEP_CTRL.done`` in the same cycle. ``done`` does not
   wait for the partitions' ``SWEEP_END`` work. A partition that aborts
   during that work sets ``STATUS.sweep_aborted`` and calibration-lost but
   is not in the aborted mask.

Pattern and expected words go out at two words in three cycles. The
expected stream starts when ``READ_LAT[die] - 4`` pattern words have been
sent (or with the first, if that is not positive), so that a few expected
words wait in the partition when the first read beat returns.
``READ_LAT[die]`` is the round trip in TSV clocks from a pattern word
reaching the partition's pins to the pop of its read beat: the PHY's
loopback latency plus the partition's own share of 12 TSV clocks (play-out
fill, crossing, launch, capture and the return crossing), within 1 either
way.

``TIMING.tail`` is legal from 6 with ``READ_LAT`` set so. The last expected
word reaches the partition's pins 1.5 x (``READ_LAT`` - 4) cycles after the
last pattern word, rounded up (with it, if that is not positive), and
``STEP_END`` acts in the partition tail + 2 cycles after the last expected
word. The last read beat is joined within ``READ_LAT`` + 1 TSV clocks of
its pattern word reaching the pins and reaches the checker one cycle later,
which a tail of 6 covers at any ``READ_LAT``. This is a bound, and a shorter
round trip lets a smaller tail pass.

Codes count in a 9-bit loop variable from ``start`` while not above
``stop``, so a sweep never wraps, and ``SWEEP_DIES`` with first above last
covers no die. The sequencer looks at ``seq_ready`` no earlier than 12
cycles after it sends ``DRAIN`` or ``PASS_END``, and a partition drops
``seq_ready`` within 3 cycles of the command reaching its pins.
``seq_ready`` is 0 outside the sweep mode.

With the default ``TIMING`` and ``READ_LAT`` of 20 (a PHY latency of 8), the
sequencer's step is 12 + 407 + 12 cycles plus one cycle each for ``CODE``
and ``STEP_END``, 433 core cycles or 288.7 TSV clocks. The stream holds 256
pattern words and 16 words of expected-stream lag, and ends in its 407th
cycle with the last expected word, not on the idle third cycle of that
word's group. A step is one code of one pass, and ``STEPS`` counts them.
The throughput figure is the mean interval between consecutive ``FRAME``
commands within a pass, times the passes that 128 lanes need.

The pattern FIFO has 16 entries. The TSV side waits for a marked word at
its head, discarding any unmarked word (an overflow), and once its view of
the FIFO holds 4 words it plays out exactly 256 words, one a TSV clock,
sending ``FRAME`` on the clock on which the marked word is launched. A word
that is missing on its clock is an underflow: that clock carries
``phy_wvalid<g>`` 0 and the frame goes on.

The checker opens its window at ``FRAME`` and, during it, each joined read
beat pops one expected word. A lane's error count is the number of beats in
which its received bit, inverted where its ``WINV`` bit is 1, differs from
the expected bit, saturating at 255. The window closes at the 256th pop.
``STEP_END`` closes a window that is still open and marks the step invalid.
A read beat that arrives with the window closed sets
``STATUS.expected_underflow`` and marks the pass invalid. It does not set
``STATUS.invalid_step``. ``PASS`` clears the mark, so a beat joined after the
drain and before the cycle in which the first ``PASS`` reaches the partition
marks no pass invalid. A step is valid when its window closed on the 256th
pop and no pattern or expected FIFO overflowed or underflowed during it,
otherwise ``STATUS.invalid_step`` is set. When the window closes, a lane passes if the step is valid and its
count is at most ``ERR_LIMIT``.

Across the codes of a pass each lane keeps the widest run of passing codes,
the earliest on a tie. Its centre is the mean of the run's ends, rounded
down. A lane with no passing code keeps its table code and is not
programmed.

With SLICES slices, slice s covers lane ``32 * (SLICES * window + s) + i``
for ``i`` from 0 to 31, and lanes above 127 are not covered. A step over all
128 lanes takes ``4 / SLICES`` passes, and SLICES = 3 needs two.

Eye records
-----------

One 32-bit record per covered lane is sent on ``rec_*`` after each pass, in
lane order. ``rec_addr`` is {die, lane}.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - low edge, first code of the widest passing run
   * - 15:8
     - high edge, last code of that run
   * - 23:16
     - centre code
   * - 28
     - direction, 1 for the read eye
   * - 29
     - no passing code in the pass
   * - 30
     - some step of the pass was invalid
   * - 31
     - 1, the record is written

The top packs four records (lanes 4k to 4k+3) into one word of eye SRAM
``2p + g``, at word address {direction, die, lane[5:2]}, record ``lane[1:0]``
in bits ``32 * lane[1:0] + 31`` to ``32 * lane[1:0]``. A word is written when
its fourth record arrives.

Partition registers
-------------------

Addresses are byte addresses on ``cfg_req_addr``. A request is one cycle of
``cfg_req_valid``, and the partition answers every request, writes too, with
one cycle of ``cfg_rsp_valid`` exactly 2 cycles later. A read of an
unlisted address returns 0, and a write to it does nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``CAP``
     - RO
     - [2:0] SLICES, [6:4] passes, [31:16] 0x7CA1
   * - 0x004
     - ``CTRL``
     - RW
     - [0] track (1), [1] clear counters, reads 0
   * - 0x008
     - ``STATUS``
     - W1C, [18:16] RO
     - [0] drop in group 0, [1] drop in group 1, [2] join loss,
       [3] pattern FIFO overflow, [4] pattern FIFO underflow,
       [5] expected FIFO overflow, [6] expected FIFO underflow,
       [7] calibration lost, [8] sweep aborted, [9] command dropped,
       [10] invalid step; [16] sweep mode, [17] draining, [18] TSV ready
   * - 0x00C
     - ``DROPS``
     - RO
     - [15:0] group 0 beats dropped, [31:16] group 1, saturating
   * - 0x010
     - ``LOSSES``
     - RO
     - [15:0] join losses, [31:16] nudges dropped, saturating
   * - 0x014
     - ``NUDGES``
     - RO
     - [15:0] group 0 nudges sent by the tracker, [31:16] group 1,
       saturating. ``PHY_CMD`` commands are not counted.
   * - 0x018
     - ``WSEL``
     - RW
     - [1:0] group 0 source, [3:2] group 1 source, [4] group 0 level,
       [5] group 1 level
   * - 0x020 to 0x02C
     - ``WINV0`` to ``WINV3``
     - RW
     - inverts lanes 32k to 32k+31 (0)
   * - 0x030
     - ``TRACK``
     - RW
     - [5:0] threshold, legal 3 to 63 (16), [31:16] dwell (1024)
   * - 0x034
     - ``DRAIN_WAIT``
     - RW
     - [15:0] read-return wait in core cycles (64)
   * - 0x038
     - ``ERR_LIMIT``
     - RW
     - [7:0] largest passing error count (0)
   * - 0x03C
     - ``PHY_CMD``
     - WO
     - [2:0] op, [15:8] lane, [23:16] code: queues one PHY command

``STATUS.calibration_lost`` follows the TSV side's flag, which every
``phy_rst_n`` sets, so it reads 1 after power-up. Writing 1 to it clears
that flag through the command queue, and the write is dropped, with
``STATUS.cmd_dropped`` set, while the TSV side is not ready. A completed
``SWEEP_END`` clears it too. A ``PHY_CMD`` write always completes with
status 0. When a write and a hardware update meet on one register in one
cycle: a sticky ``STATUS`` bit that hardware sets stays 1, a counter cleared
by ``CTRL.clear`` in the cycle of an increment reads 0 afterwards, and a
``WSEL``, ``WINV`` or ``TRACK`` write during traffic takes effect on some
beat within 8 clocks, of the domain that uses it, after the response, the
order being free.

Packets and top registers
-------------------------

A packet is one 64-bit word on ``pkt_in_*``, taken when ``pkt_in_valid``
and ``pkt_in_ready`` are both 1. The decoder takes one packet at a time and
answers every packet with exactly one 64-bit response on ``pkt_out_*``, in
order, held until ``pkt_out_ready`` is 1.

.. list-table::
   :header-rows: 1

   * - bits
     - request
     - response
   * - 63:60
     - op
     - op
   * - 59:56
     - target
     - status: 0 done, 1 refused, 2 bad op, target or address, including an
       address with a bit set above its field (``REG`` [11:0], ``PAT`` and
       ``EYE`` [9:0])
   * - 55:48
     - tag
     - tag
   * - 47:32
     - address
     - address
   * - 31:0
     - write data
     - read data, 0 for a write or an error

.. list-table::
   :header-rows: 1

   * - op
     - name
     - target
     - address
   * - 0
     - ``REG_WR``
     - 0 to 7 partition, 8 top
     - [11:0] register
   * - 1
     - ``REG_RD``
     - 0 to 7 partition, 8 top
     - [11:0] register
   * - 2
     - ``PAT_WR``
     - 0 ``pat_w``, 1 ``pat_e``
     - [9:2] word, [1:0] 32-bit part
   * - 3
     - ``PAT_RD``
     - 0 ``pat_w``, 1 ``pat_e``
     - [9:2] word, [1:0] 32-bit part
   * - 4
     - ``EYE_RD``
     - eye SRAM 2p + g
     - [9:2] word, [1:0] record

``PAT_WR`` parts 0 to 2 are held in a staging register, and part 3 writes
{part 3, staged part 2, staged part 1, staged part 0} to its own word
address. The staging is not tied to a word: each part replaces the staged
one of its number. A
``PAT_WR`` or ``PAT_RD`` while a sweep is running is refused (status 1) and
changes nothing. An ``EYE_RD`` waits while records are being written into
that SRAM, and then returns the record as stored. A packet's register
access to a partition waits for that partition's response. After
``rst_core_n`` the top writes 0 to every eye SRAM word, which takes 256
cycles, and ``pkt_in_ready`` stays 0 until that is done. Words that no sweep
has written since then read as 0. The pattern SRAMs keep their words through
``rst_core_n``, but the reset clears the ``PAT_WR`` staging register. A
register read of an unlisted address returns status 0 and data 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``CAP``
     - RO
     - [2:0] SLICES, [11:8] 8 partitions, [31:16] 0x7CA0
   * - 0x004
     - ``SWEEP_CTRL``
     - W: [0] start; R: [0] busy, [1] done, [15:8] aborted partitions
     - start is ignored while busy; done and the aborted mask are cleared
       by the next start
   * - 0x008
     - ``SWEEP_MASK``
     - RW
     - [7:0] partitions in the sweep (0)
   * - 0x00C
     - ``SWEEP_DIES``
     - RW
     - [2:0] first die, [6:4] last die (0, 7)
   * - 0x010
     - ``SWEEP_DIRS``
     - RW
     - [0] write eye, [1] read eye (1, 1)
   * - 0x014
     - ``CODES``
     - RW
     - [7:0] start, [15:8] stop, [23:16] step (0, 255, 1). A step of 0 is
       stored, and reads back, as 1.
   * - 0x018
     - ``TIMING``
     - RW
     - [7:0] settle cycles (12), [15:8] tail cycles, legal from 6 (12)
   * - 0x020 to 0x03C
     - ``READ_LAT0`` to ``READ_LAT7``
     - RW
     - [7:0] round trip of die d in TSV clocks (20)
   * - 0x040
     - ``STEPS``
     - RO
     - steps completed by the last sweep

A register write to the top while a sweep is running takes effect at the
next sweep start, except ``SWEEP_CTRL``, and reads back as written. A sweep with an empty mask ends at
once with ``done`` set.

A packet during a reset: ``pkt_in_ready`` is 0 during ``rst_core_n`` and
for the cycles that the decoder needs after it. During ``phy<p>_rst_n`` alone
packets to partition p's registers complete as usual.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - packet write to a pattern SRAM during a sweep
     - refused with status 1, the SRAM unchanged
   * - packet read of an eye SRAM while records are written into it
     - the read waits until the record stream has no write for that SRAM
   * - sweep command against a drift nudge on ``phy_cmd_*``
     - the sweep command goes first, the nudge waits, and it is dropped if
       the partition starts to drain
   * - register write against a hardware update of that register
     - as stated under partition registers
   * - packet during ``rst_core_n`` or ``phy<p>_rst_n``
     - as stated under packets
   * - sweep start with traffic in flight
     - every write beat accepted before ``ctl<p>_wr_ready`` fell is
       launched before the first sweep command, and every read beat that
       returns within ``DRAIN_WAIT`` is delivered on ``ctl<p>_rd_*``
   * - ``PHY_CMD`` write during a sweep
     - queued in order among the sweep's commands; software must not do this
   * - two groups' nudges on one clock
     - group 0 first
