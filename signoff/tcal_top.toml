include = ["signoff/tcal_top.limits.toml", "flow/top/power_sources.toml"]
design = "designs/tcal_top.json"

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
