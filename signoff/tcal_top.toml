include = ["signoff/tcal_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/tcal_top.json"
# In release_7 the top's timing audit in func mode at SS reached its time-out of 60 minutes
# (patience 3), beside the other checks on every core of this machine, about half-way through
# the ports; 6 gives it 120 minutes.
patience = 6

[files]
synth = "build/top/synth/tcal_top.v"
def = "build/top/final/tcal_top.def"
gds = "build/top/final/tcal_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcal_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcal_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "tcal_part"
lef = "build/part/views/tcal_part.lef"
gds = "build/part/final/tcal_part.gds"
lib = { slow = "build/part/views/tcal_part_slow.lib", fast = "build/part/views/tcal_part_fast.lib", typical = "build/part/views/tcal_part_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# drivers and loads of every port, and the scan clock's budgets in shift mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "phy*_rst_n"]
to = ["u_part_*.rst_core_n", "u_part_*.phy_rst_n"]
reason = "inside each partition both resets reach only its reset synchronizers, as the partition's own sign-off proves"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "at the top the core reset reaches the central synchronizer and the regional reset stages, whose data is still 0 when it releases"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part_*.scan_in"]
modes = ["func"]
reason = "the partitions' scan inputs carry data only in shift mode, where the scan clock alone runs"

# MUTANTS
# Survivors of the draw that change nothing the ports can show:
# - u_part_6.u_records.state[0] stuck at 0 in 'state == WRITER_SEND' changes read_next only in
#   state 3, which the record writer never enters: it resets to IDLE and moves only among IDLE,
#   FETCH and SEND.
# - u_part_1.u_sweep.state without its reset still reaches TRAFFIC in every core reset of the
#   legal length. The core reset lowers the TSV side's ready flag on the next TSV edge, the flag
#   crosses back in two core edges, and leave then sends the state to TRAFFIC within about 3 ns
#   of a reset that lasts at least 12 ns with all clocks running. The broadcast input is held in
#   reset, so the state stays there, and every other register of the sweep control keeps its
#   reset.
# - u_part_6.u_arbiter with frame stuck at 0 in its priority condition still sends FRAME in a
#   frame cycle, since the output gives FRAME priority by itself, but it would take a queued
#   command or a nudge in that cycle and drop it. No frame cycle meets either. Frames come only
#   from pattern words written in the SWEEP state, while stop_nudges holds the drain input high,
#   so no nudge is taken, and a reset that ends a sweep clears sel_frame on the next TSV edge,
#   two TSV edges or more before the drain input can fall. In a step the queue holds only the
#   sweep's DIE, LOOP and CODE entries: the interface forbids PHY_CMD writes in a sweep, the
#   records' centre codes follow PASS_END, and the sequencer sends the next PASS only after the
#   partition has flushed its queue. With TIMING.settle at 0 the fourth pattern word of a step is
#   written five core cycles (3.3 ns) after its CODE. The CODE entry, behind a DIE and a LOOP
#   written two and three core cycles before it, crosses in two TSV edges and is taken at most
#   3 ns after it was written, while the frame cycle starts on the third TSV edge after the fourth
#   word, 5.3 ns or more after the CODE. A STATUS write that clears calibration_lost queues an
#   entry that is never sent. The mutant may take it in a frame cycle, which clears the flag one
#   TSV clock sooner, and the interface does not say how long that clear waits in the queue.
# - u_part_2.u_pattern_fifo with bit 4 of wr_bin_next stuck at 0 counts its write pointer modulo
#   16 against a read pointer modulo 32. The flags still agree while the FIFO holds 1 to 15
#   words, and when it is empty with the read pointer at 0 to 15 modulo 32. The read count differs
#   only when the write pointer is at 16 to 31, and it matters only when a frame starts. Every
#   step writes exactly 256 words, a multiple of 32, and every reset clears both pointers, so
#   between steps the FIFO is empty with both pointers at 0 modulo 32, and each frame starts with
#   4 to about 7 words written since. In the frame it is never empty or full: play-out starts on
#   four counted words and takes one a TSV clock, and at the 3:2 ratio of clk_core to the TSV
#   clock that the interface assumes, the sequencer writes two words in every three core cycles,
#   one a TSV period on average with no gap over 1.33 ns. Only an overflow, an underflow or a
#   discarded word could leave the pointers off a multiple of 32, and the interface leaves those
#   to other ratios.
# - u_part_3.u_join.out_valid stuck at 1 in 'out_valid <= pair' forces the value that the output
#   register holds when it is not free. That branch is taken only when out_free is 0, that is
#   with out_valid already 1 and out_ready 0, so the register holds 1 either way: the mutant is
#   equivalent in every state. The mutated netlist shows it as out_valid | mutant on the hold arm
#   of the out_free mux.
# - u_part_1.u_sweep.state with bit 3 of the DRAIN_READ branch's value stuck at 0: that branch
#   gives SWEEP (5) or holds DRAIN_READ (4), both with bit 3 at 0, and the mutated netlist uses
#   its value only when state == 4, so the mutant is equivalent in every state.
# Both arguments come from reading the mutated netlist at these nodes, not from a formal proof.
# The sign-off's own proof left them survivors in release_7; func_top_8, on the same RTL, did
# not list them.
