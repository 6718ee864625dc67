export PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PART_FLOW := $(PART_ROOT)/flow/part
export COMMON_FLOW := $(PART_ROOT)/flow/common

export DESIGN_NAME = tcal_part
export DESIGN_NICKNAME = tcal_part
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the synthesis step of the root Makefile and is copied into the
# results folder, so the stock synthesis never runs.
export VERILOG_FILES = $(PART_ROOT)/rtl/tcal_part.sv
export SYNTH_NETLIST_FILES = $(PART_ROOT)/build/part/synth/tcal_part.v
export SDC_FILE = $(PART_ROOT)/constraints/tcal_part.func.sdc
export SHIFT_SDC = $(PART_ROOT)/constraints/tcal_part.shift.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
# The core holds the 7,466 um2 of cells after the scan swap at 68%, as 272 rows of 2,760
# sites, and the 1.08 um margin makes the outline exactly 2:1.
export DIE_AREA ?= 0 0 151.200 75.600
export CORE_AREA ?= 1.080 1.080 150.120 74.520
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/keep_cells.tcl
export FOOTPRINT_TCL = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/floorplan.tcl
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PART_FLOW)/port_flops.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/stitch.tcl
export SCAN_CHAINS = 4
# Each write group's launch tree is one segment of a chain.
export SCAN_SEGMENT_MAX = 100

# SPARE CELLS
# Eight rows stay free at the south edge for the port flops and one at the north edge.
include $(PART_ROOT)/flow/common/spares.mk
export SPARE_EDGE_ROWS = 8 1

# REPAIR
# From the tree on, hold is repaired in shift mode too (common/shift_mode.tcl).
export SETUP_SLACK_MARGIN = 0
# The sign-off left shift hold on the read inputs 5.7 ps short at FF with a 10 ps margin (1.7 ps with
# 18), and with 25 the hold cells on the record port's input cost its setup 0.1 ps at SS. It also put
# seven loads of a repair inverter 57 ps over the 320 ps slew limit at SS, where the flow's timer saw
# 73 ps, so design repair keeps more in hand too.
export HOLD_SLACK_MARGIN = 22
export SLEW_MARGIN = 20
export CAP_MARGIN = 30
export TNS_END_PERCENT = 100
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/shift_mode.tcl

# CLOCK TREE
# The spines of the write and read groups are built ahead of the trees, which balance them as
# branches. PNR_CTS_ARGS holds the router's own options, such as its skew bound.
export PRE_CTS_TCL = $(PART_FLOW)/clock_spines.tcl
export CTS_ARGS = $(PNR_CTS_ARGS) -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export PORT_INPUT_BUFFER = BUFx4_ASAP7_75t_SL
export ROOT_MUX_CELL = AO22x2_ASAP7_75t_SL
export SPINE_BUFFER = BUFx12f_ASAP7_75t_SL
export SPINE_SEGMENTS = 4
export SEGMENT_BUFFER = BUFx8_ASAP7_75t_SL
# The launch clock pins' buffers drive only their mux, where a BUFx3 is 7 ps faster at SS than a BUFx4.
export LAUNCH_PORT_BUFFER = BUFx3_ASAP7_75t_SL
export WRITE_PORT_BUFFER = BUFx4f_ASAP7_75t_SL
export WRITE_LANE_INVERTER = INVx2_ASAP7_75t_SL
export WRITE_LAUNCH_FLOP = SDFHx4_ASAP7_75t_SL
export SCAN_ISOLATION_BUFFER = BUFx2_ASAP7_75t_R
# About 30 ps at FF and 60 at SS behind each scan input's port buffer.
export SCAN_IN_DELAY_CELL = HB3xp67_ASAP7_75t_R
# Cells of the forwarded clock between its spine and its forward cell, which takes the port
# buffer's master. Their delay matches clock to output and inverter of the launch flops.
export WRITE_CLOCK_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L
# The forward cells and their pads, and the lanes' port buffers and inverters, stand fixed in the
# lowest rows (clock_spines.tcl).
export WRITE_CELL_ROWS = 12
# The stock flow unsets SDC_FILE before the tree, so the constraints go under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)

# REPORTS
# The root clock muxes select the clock by a port ahead of the reference pin of the port
# budgets, and the stock metric reports then never finish.
export SKIP_REPORT_METRICS = 1
