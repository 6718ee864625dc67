export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(TOP_ROOT)/flow/top

export DESIGN_NAME = tcal_top
export DESIGN_NICKNAME = tcal_top
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the synthesis step of the root Makefile and is copied into the
# results folder, so the stock synthesis never runs.
export VERILOG_FILES = $(TOP_ROOT)/rtl/tcal_top.sv
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(TOP_ROOT)/constraints/tcal_top.func.sdc
export TOP_SDC = $(SDC_FILE)

# MACROS
# The partition's views come from its own flow; TOP_PART_LEF and the two Liberty files are
# set by the root Makefile. The SRAM has a typical view alone, used at both corners.
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TOP_PART_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TOP_PART_SLOW_LIB)

# The partition's layout is merged into the top's GDS; the SRAM has an abstract alone.
export ADDITIONAL_GDS = $(TOP_PART_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TOP_PART_FAST_LIB)

# FLOORPLAN
# The die follows from the partition's LEF, so die.tcl sets DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
# One row stays free at each partition edge, where the top's rails would short the partition's own.
export MACRO_ROWS_HALO_Y = 0.27

# PORT BUFFERS
# After the taps, every port that reaches a partition pin or the root clock mux gets a buffer: the PHY
# ports in the band below their partition pins, the others in the rows under the north edge.
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export PORT_BUFFER = BUFx4f_ASAP7_75t_L
# The chains from each TSV clock port buffer to its partition's launch clock pins, 37 and 41 um away,
# whose delay brings the launch flops in with the partition's other TSV registers. The ECO adds one
# more cell to each (top.mk).
export LAUNCH_FEED_CELLS_0 = BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export LAUNCH_FEED_CELLS_1 = BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# SCAN
# The floorplan swaps the flops; the top's four chains (scan_in[35:32]) are stitched by location
# after global placement, where scan_en also gets its buffer tree.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32

# SPARE CELLS
# The port buffer band and the north port rows stay free.
include $(TOP_ROOT)/flow/common/spares.mk
export SPARE_EDGE_ROWS = 10 6
# The scan-enable tree is sized at placement for this slew (ps) at its loads, below the 320 ps limit,
# since placement wires read short against the routed ones.
export SCAN_ENABLE_SLEW = 200

# REPAIR
export SETUP_SLACK_MARGIN = 0
# The tree and global-route estimates hold 4 ps back; the ECO stage repairs the rest on extracted wires
# at both corners, where a wider margin here cost 25,000 hold cells.
export HOLD_SLACK_MARGIN = 4
export TNS_END_PERCENT = 100

# CLOCK TREE
# One tree behind the root clock mux feeds the registers and the partitions' clock pins, which are
# sinks with the insertion that their views give. PNR_TOP_CTS_ARGS holds the router's own options.
# The trees behind the taps take low-threshold buffers, as the trunks and delay buffers do: left to
# choose, the builder took regular-threshold ones, which slow down at SS more than the rest of the
# path, so that taps balanced at SS came 12 to 51 ps ahead of the partitions' registers at FF.
export CTS_ARGS = $(PNR_TOP_CTS_ARGS) -buf_list {$(TOP_CTS_BUFFERS)}

# Port budgets follow the tree, so the constraints are read again before repair, with the repair
# scope that the floorplan step appended.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export POST_CTS_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# REPORTS
# The root clock mux selects the clock by a port ahead of the reference pin of the port
# budgets, and the stock metric reports then never finish.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
