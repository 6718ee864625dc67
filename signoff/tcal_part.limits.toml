kind = "block"
kit = "asap7"
cells = 72000                      # ceiling: twice the 36,000-cell estimate with four slices

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop a rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# OUTLINE
# 2:1 at 68% utilization of the frozen RTL's cells: 151.2 x 75.6 um
[[goal]]
figure = "die_area_um2"
max = 11431

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
