kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the top's own 28,000-cell estimate

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop a rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_tsv*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rstb*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# the forwarded write clocks leave on the same TSV edge as their data, so that
# edge's jitter is common to both and the 30 ps write-group window is the whole skew budget
[[timing.clock]]
name = "clk_wfwd*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.0, 0.0]

# the core clock's uncertainty, since shift runs through the same trees
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# CONTROLLER STREAMS
[[timing.port]]
name = "ctl*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

# CONFIGURATION PACKETS
[[timing.port]]
name = "pkt*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ABUTTING PHY
[[timing.port]]
name = "phy*_cmd*"
modes = ["func"]
output_ns = [0.0, 0.360]

# WRITE GROUPS
# each data pin within 30 ps of its forwarded clock, multicycle 0 setup and -1 hold
[[timing.port]]
name = "phy*_wdata*"
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"

# the beat valid travels with its group's lanes
[[timing.port]]
name = "phy*_wvalid*"
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"

# READ GROUPS
# data valid 250 ps either side of the strobe edge
[[timing.port]]
name = "phy*_rdata*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"

[[timing.port]]
name = "phy*_redge*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"

[[timing.port]]
name = "phy*_rvalid*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"

# beat number and die tag return with their group's lanes
[[timing.port]]
name = "phy*_rseq*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"

[[timing.port]]
name = "phy*_rdie*"
modes = ["func"]
input_ns = [0.250, 0.750]
against = "pin"

# SWEEP THROUGHPUT
# a step over 128 read lanes in 300 TSV clocks with four slices, proportionally longer with fewer
[[goal]]
figure = "sweep_step_slice_clocks"
value = "bench_sweep_step_tsv_clocks * bench_slices"
max = 1200

# OUTLINE
# the strip at the channel pitch: eight partitions, channels of at most 10 um, and a margin for
# the port buffers along the south edge
[[goal]]
figure = "die_area_um2"
max = 268000
