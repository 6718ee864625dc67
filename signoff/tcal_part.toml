include = "signoff/tcal_part.limits.toml"
design = "designs/tcal_part.json"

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

[[timing.port]]
name = "phy_tsv_clk"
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
