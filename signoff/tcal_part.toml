include = "signoff/tcal_part.limits.toml"
design = "designs/tcal_part.json"
# The top feeds both launch clock pins from the port of phy_tsv_clk, so the three clocks keep one phase.
related_clocks = [["clk_tsv", "clk_tsv_w0", "clk_tsv_w1"]]

[files]
synth = "build/part/synth/tcal_part.v"
def = "build/part/final/tcal_part.def"
gds = "build/part/final/tcal_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcal_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcal_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# PORT BUDGETS
# The partition's own budgets; the top's locked ones bind the controller and PHY ports at the
# top's pins, and the partition takes the same values at its own.
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# broadcast, configuration, records and sweep handshake face registers of the top
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "seq_*"
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4

# the PHY reset as synchronized into the core domain, for the top's stream stages
[[timing.port]]
name = "core_phy_rst_n"
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4

[[timing.port]]
name = "phy_cmd_*"
modes = ["func"]
output_ns = [0.0, 0.360]
load_ff = 4

# each write lane within 30 ps of its forwarded clock, multicycle 0 setup and -1 hold
[[timing.port]]
name = "phy_wdata*"
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"
load_ff = 4

[[timing.port]]
name = "phy_wvalid*"
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"
load_ff = 4

[[timing.port]]
name = "phy_wclk*"
modes = ["func"]
load_ff = 4

# read lanes valid 250 ps either side of the strobe edge
[[timing.port]]
name = "phy_rdata*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy_redge*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy_rvalid*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy_rseq*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "phy_rdie*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks
[[timing.port]]
name = "clk_core"
driver = "BUFx8_ASAP7_75t_R"

# the TSV clock and the two launch clocks
[[timing.port]]
name = "phy_tsv_clk*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "phy_rstrobe*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_R"

# resets, test controls and chain ends
[[timing.port]]
name = "rst_core_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# in shift mode every port is timed against the scan clock alone
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.calibration_lost", "u_arbiter.nudge0_ack", "u_arbiter.nudge1_ack", "u_cmd_queue.rd_gray", "u_cmd_queue.wr_gray", "u_discard_cross.src_gray", "u_drop0_cross.src_gray", "u_drop1_cross.src_gray", "u_join.hold", "u_nudge0_cross.src_gray", "u_nudge1_cross.src_gray", "u_nudge_drop_cross.src_gray", "u_pattern_fifo.rd_gray", "u_pattern_fifo.wr_gray", "u_read_fifo0.refuse", "u_read_fifo0.u_fifo.rd_gray", "u_read_fifo0.u_fifo.wr_gray", "u_read_fifo1.refuse", "u_read_fifo1.u_fifo.rd_gray", "u_read_fifo1.u_fifo.wr_gray", "u_stream_fifo.rd_gray", "u_stream_fifo.wr_gray", "u_sweep.stop_nudges", "u_sweep.sweep_mode", "u_sweep.track_run", "u_track_cfg0.ack", "u_track_cfg0.request", "u_track_cfg1.ack", "u_track_cfg1.request", "u_tracker0.nudge_request", "u_tracker1.nudge_request", "u_underflow_cross.src_gray", "u_write_cfg.ack", "u_write_cfg.request"]
reason = "Gray-coded FIFO pointers and event counts, request and acknowledge levels, and mode flags, each held steady in its own domain and taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n", "rst_core_n", "u_arbiter.ready"]
reason = "both resets reach the other domains only through reset synchronizers, and the TSV side's ready flag reaches the core domain through the two-flop synchronizer u_sweep.u_tsv_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stream_fifo.mem", "u_pattern_fifo.mem", "u_read_fifo0.u_fifo.mem", "u_read_fifo1.u_fifo.mem", "u_cmd_queue.mem"]
reason = "FIFO words are read only behind the synchronized write pointer of the same FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_write_cfg.held", "u_track_cfg0.held", "u_track_cfg1.held"]
reason = "register settings are held while their synchronized request is seen, and loaded only then"

[[crossing]]
scheme = "qualified"
from = ["u_tracker0.nudge_lane", "u_tracker1.nudge_lane", "u_tracker0.nudge_code", "u_tracker1.nudge_code"]
reason = "a nudge's lane and code are held from its request until the synchronized acknowledge returns"

[[crossing]]
scheme = "other"
from = ["u_select.sel_data", "u_arbiter.phy_cmd_code"]
to = ["scan_out"]
modes = ["func"]
reason = "these TSV-domain flops end scan chains 0 to 3 as the stitch orders them; scan_out carries data only in shift mode, where the scan clock alone runs"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["bc_arg[8]", "bc_arg[9]", "bc_arg[10]", "bc_arg[11]", "bc_arg[12]", "bc_arg[13]", "bc_arg[14]", "bc_arg[15]"]
reason = "no broadcast command carries more than eight bits of argument; the upper byte of bc_arg is reserved"

# MUTANTS
# Five survivors of the whole run change nothing that the top's ports can be judged by, so
# no test is forced on them:
# - u_underflow_cross.src_bin[1] stuck at 1 counts pattern underflows as 3, 4, 7, 8 and so on.
#   Each underflow still moves the Gray count by one bit on the same TSV edge as in the design,
#   and the core clock (666.6 ps) samples faster than the TSV clock (1000 ps) can change it, so
#   every underflow shows alone as a delta of 3 or 1 where the design shows 1, never as 0. Only
#   "some underflow" (pattern_underflows != 0) reaches STATUS and the step result.
# - u_rst_core_rstb0.rst_out_n without its asynchronous reset falls on the first edge of
#   strobe 0 after rst_core_n falls instead of at once, and rises on the same edge as before,
#   since meta still clears at once. The flops behind it reset synchronously, so the strobe 0
#   side takes that first edge as an ordinary one and enters reset on the second. In that edge
#   read FIFO 0 can take one beat, u_drop0_cross can count one drop and u_track_cfg0 can load
#   one word. The second edge clears all three while the core side is held in reset for at
#   least 16 core cycles and 12 ns (the interface's minimum, with all clocks running), so no
#   beat or count reaches a port. Tracker 0 is reset by phy_rst_n alone and keeps running until
#   track_run, cleared on the first core edge of the reset, has passed its two-flop synchronizer,
#   which is the second or third strobe edge after the fall, depending on the phase of clk_core.
#   Because its TRACK word returns to the reset value one edge later (or after one word in
#   between), its counts and quiet time restart one edge later too, and it can raise a nudge on
#   the third strobe edge that the design does not raise. The interface does not say on which
#   edge a core reset stops drift tracking, so a nudge raised in that window is legal either way.
# - u_track_cfg1 handshaking while its word is unchanged (src_data != held stuck at 1) reloads
#   the same word over and over, which the tracker does not see, since only a changed threshold
#   clears its counts. A TRACK write can then find a handshake of the old word in flight and wait
#   for it: the request crosses in three strobe edges, the acknowledge in two core edges, and the
#   new word leaves on the next core edge. Without the mutant the word reaches tracker 1 on the
#   third strobe edge after the register changes, with it on the seventh at the latest, and the
#   tracker acts on it at the next edge. Both lie within the 8 clocks after the partition's
#   response in which the interface lets a TRACK write during traffic take effect, and no port
#   marks the beat on which the tracker takes the word, so no port sequence tells them apart.
# - The checker slice not refilling best_low[31] while the ring turns for the records (turns at
#   0) shifts lane 31's low edge into every entry over the writer's 32 turns. Lane k is read at
#   entry 0 after k turns, before anything stale reaches it, so the records of that pass are
#   right. The stale entries are never read again: PASS clears every best_length, the first
#   passing code after it makes better true (a run of 1 against 0) and writes the lane's low
#   edge, and a lane with no passing code reports 0 (read_none). The top's sequencer sends PASS
#   before the first CODE of every pass, and the partition starts its records only after
#   PASS_END, so no record follows these turns without a PASS in between.
# - u_sweep.stop_nudges stuck at 0 never raises the arbiter's drain input. track_run falls and
#   stop_nudges rises on the same core edge, when the partition leaves traffic, so the trackers
#   raise no request after the second strobe edge that follows it. The only nudges that the
#   mutant changes are those whose request reaches the arbiter after its two-flop copy of
#   stop_nudges has risen, that is, requests raised after the last TSV edge before that core
#   edge and by the second strobe edge after it: the design drops and counts such a nudge, the
#   mutant sends it on the third TSV edge after its request, at most about 5 ns after the core
#   edge. The interface says only that a nudge is dropped if the partition starts to drain
#   before it is sent, and no port shows the edge on which the drain reaches the TSV side, which
#   depends on the phases of three unrelated clocks. A nudge sent or dropped in that window is
#   therefore legal either way, and outside it the two agree.
