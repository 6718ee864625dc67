.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-picture top-power-sources top-early

# TOP SOURCES
TOP_SHARED_RTL := $(filter-out rtl/tcal_pkg.sv rtl/tcal_part.sv rtl/tcal_top.sv,$(sort $(wildcard rtl/tcal_*.sv)))
TOP_RTL := rtl/tcal_pkg.sv $(TOP_SHARED_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/tcal_top.sv
TOP_SDC := constraints/tcal_top.func.sdc
TOP_SHIFT_SDC := constraints/tcal_top.shift.sdc

# PARTITION VIEWS
# The partition's routed views when they exist, else the abstract from its clock tree stage; until
# either exists, placeholder views of the planned size in the build folder stand in.
TOP_PART_VIEWS ?= $(patsubst %/,%,$(dir $(firstword $(wildcard $(PART_BUILD)/views/tcal_part.lef $(PART_BUILD)/abstract/tcal_part.lef))))
TOP_PART_STANDIN := $(BUILD)/top_shell
TOP_PART_DIR := $(if $(wildcard $(TOP_PART_VIEWS)/tcal_part.lef),$(TOP_PART_VIEWS),$(TOP_PART_STANDIN))
TOP_PART_LEF := $(TOP_PART_DIR)/tcal_part.lef
TOP_PART_SLOW_LIB := $(TOP_PART_DIR)/tcal_part_slow.lib
TOP_PART_FAST_LIB := $(TOP_PART_DIR)/tcal_part_fast.lib
TOP_PART_GDS := $(PART_BUILD)/final/tcal_part.gds
# The partition's own core clock insertion at SS, the mean of its final layout's figures, to which the
# top's register taps are lengthened
TOP_PART_GROUPS := $(PART_REPORTS)/6_final_groups_slow.txt
# Driven by the top's trunk, whose slew at the pin is larger than the partition's own constraints give,
# the partition's registers come TOP_PART_PIN_SLEW_DELAY ps later (flat timing of release_3 at SS:
# 179.9 ps from pin to registers, mean of all eight, against 173.0 alone).
TOP_PART_PIN_SLEW_DELAY ?= 7
TOP_PART_CORE_INSERTION = $(shell awk '$$1 == "clk_core" { print ($$3 + $$4) / 2 + $(TOP_PART_PIN_SLEW_DELAY) }' $(TOP_PART_GROUPS) 2>/dev/null)
TOP_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# LIBRARIES
TOP_SLOW_LIBS := $(foreach vt,LVT RVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
TOP_FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))))
TOP_MACRO_SLOW_LIBS := $(TOP_SRAM_LIB) $(TOP_PART_SLOW_LIB)
TOP_MACRO_FAST_LIBS := $(TOP_SRAM_LIB) $(TOP_PART_FAST_LIB)
TOP_DONT_USE := $(PART_DONT_USE)
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*
TOP_ECO_HOLD_MARGIN ?= 8
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_SWAP_HOLD_GUARD ?= 10
# A register input short of hold at FF is padded where its setup at SS keeps this much: at 25, trial
# layout 26 left five controller inputs up to 1.1 ps short of shift hold at FF with 19.8 to 25.8 ps of
# setup at SS, and at 20 the first layout with launch clock pins left one 3.5 ps short with 16.8 ps;
# the last swaps in the ECO give back setup that the pads take.
TOP_ECO_MEND_SETUP_GUARD ?= 14
TOP_ECO_SETUP_KEEP ?= 10
TOP_ECO_LATE_SWAP_MARGIN ?= 5
TOP_ECO_MEND_CELL ?= BUFx2_ASAP7_75t_L
# Buffers on the root mux's scan input, which make the top's registers later in shift alone
# (pre_cts.tcl; the count is derived in the specification)
TOP_SHIFT_DELAY_CELL ?= BUFx4f_ASAP7_75t_L
TOP_SHIFT_DELAY_COUNT ?= 2
# The buffers of the register trees behind the taps (config.mk)
TOP_CTS_BUFFERS ?= BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Clock tree: registers tied by paths within this setup slack (ps, ideal clocks at placement), and
# lying within this span (um), share one tap (pre_cts.tcl)
TOP_CLUSTER_SLACK ?= 120
TOP_CLUSTER_SPAN ?= 40
# ECO: a tap more than TOP_ECO_TAP_ADD ps early on extracted wires takes one delay buffer for each
# TOP_ECO_TAP_STEP ps before its last one is sized
TOP_ECO_TAP_ADD ?= 12
TOP_ECO_TAP_STEP ?= 25
# ECO: a leaf of a tap's tree whose registers come more than this (ps) ahead of the tap's mean takes
# one delay buffer for each TOP_ECO_TAP_STEP ps
TOP_ECO_LEAF_ADD ?= 15
# ECO: a leaf whose registers lead or lag the mean of all the taps' registers by more than this (ps)
# at SS or FF takes a delay buffer, or the branch above it one of these sizes (eco.tcl)
TOP_ECO_PORT_SPREAD ?= 20
TOP_ECO_PORT_SIZES ?= $(TOP_CTS_BUFFERS)
TOP_ECO_PORT_ROUNDS ?= 2
# ECO: scan-enable buffers whose loads see more slew than this (ps) in shift at SS are sized up
TOP_ECO_SCAN_SLEW ?= 250
# ECO: last swaps on paths short of this setup at SS, each kept while its path keeps this hold at FF.
# The ECO reads the controller inputs' budgets from the reference register as it stood before its last
# route: on trial layout 34 one input read +0.07 ps in the final report and -0.7 ps at the sign-off.
TOP_ECO_FINAL_SETUP_MARGIN ?= 4
TOP_ECO_FINAL_HOLD_MARGIN ?= 2
# ECO: cells added to each launch clock pin's feed (eco.tcl)
TOP_ECO_LAUNCH_FEED_ADD ?= 1
TOP_ECO_LAUNCH_FEED_CELL ?= BUFx4f_ASAP7_75t_L

# EXTRACTION
# The ECO and the final reports extract as the sign-off does, in the open timer, from the same LEFs.
TOP_EXTRACT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef $(foreach vt,L R SL SRAM,asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	fakeram_256x128.lef) $(TOP_PART_LEF)
TOP_EXTRACT = EXTRACT_EXE=openroad EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
TOP_FILL_CELLS := $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# BUILD FOLDERS
TOP_BUILD := $(BUILD)/top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/tcal_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/tcal_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/tcal_top/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_NETLIST := $(TOP_BUILD)/synth/tcal_top.v

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) PNR_TOP_CTS_ARGS='$(PNR_TOP_CTS_ARGS)' $(PNR_TOP_SETTINGS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_GDS=$(TOP_PART_GDS) TOP_PART_SLOW_LIB=$(TOP_PART_SLOW_LIB) TOP_PART_FAST_LIB=$(TOP_PART_FAST_LIB) \
	TOP_PART_CORE_INSERTION=$(TOP_PART_CORE_INSERTION) \
	TOP_SHIFT_DELAY_CELL=$(TOP_SHIFT_DELAY_CELL) TOP_SHIFT_DELAY_COUNT=$(TOP_SHIFT_DELAY_COUNT) \
	TOP_CTS_BUFFERS='$(TOP_CTS_BUFFERS)' TOP_CLUSTER_SLACK=$(TOP_CLUSTER_SLACK) TOP_CLUSTER_SPAN=$(TOP_CLUSTER_SPAN) $(TOP_FLOW_OVERRIDES) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# CONTENT STAMPS
# As for the partition: a stage reruns when the hash of its inputs, and of the stage before, changes.
define top_stage_hash
$(TOP_STAMPS)/$(1).sha: $(filter %.sha,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stage_hash,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_PART_SLOW_LIB) tools/synth_top.tcl tools/tools.mk,$(TOP_SYNTH_DONT_USE) $(TOP_SLOW_LIBS) $(SYNTH_EFFORT)))
$(eval $(call top_stage_hash,floorplan,$(TOP_STAMPS)/synth.sha $(TOP_PART_LEF) $(TOP_PART_FAST_LIB) flow/top/config.mk \
	flow/top/plan.tcl flow/top/die.tcl flow/top/floorplan.tcl flow/top/port_buffers.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl flow/top/repair_scope.sdc,$(TOP_DONT_USE) $(TOP_FLOW_OVERRIDES)))
$(eval $(call top_stage_hash,place,$(TOP_STAMPS)/floorplan.sha flow/top/report_placed.tcl flow/common/reference_budgets.tcl flow/top/stitch.tcl \
	flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spares.mk flow/top/scan_enable.tcl flow/top/cells.tcl $(TOP_SHIFT_SDC)))
$(eval $(call top_stage_hash,cts,$(TOP_STAMPS)/place.sha flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/taps.tcl flow/common/post_cts.tcl,$(PNR_TOP_CTS_ARGS) $(TOP_PART_CORE_INSERTION) $(TOP_SHIFT_DELAY_CELL) $(TOP_SHIFT_DELAY_COUNT) $(TOP_CTS_BUFFERS) $(TOP_CLUSTER_SLACK) $(TOP_CLUSTER_SPAN)))
$(eval $(call top_stage_hash,route,$(TOP_STAMPS)/cts.sha))
$(eval $(call top_stage_hash,eco,$(TOP_STAMPS)/route.sha flow/top/eco.tcl flow/common/eco.tcl flow/top/taps.tcl flow/top/cells.tcl \
	flow/common/extract.tcl $(TOP_SHIFT_SDC),$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SWAP_HOLD_GUARD) $(TOP_ECO_MEND_SETUP_GUARD) $(TOP_ECO_MEND_CELL) $(TOP_ECO_SETUP_KEEP) $(TOP_ECO_LATE_SWAP_MARGIN) $(TOP_PART_CORE_INSERTION) $(TOP_ECO_TAP_ADD) $(TOP_ECO_TAP_STEP) $(TOP_ECO_LEAF_ADD) $(TOP_ECO_PORT_SPREAD) $(TOP_ECO_PORT_SIZES) $(TOP_ECO_PORT_ROUNDS) $(TOP_ECO_SCAN_SLEW) $(TOP_ECO_FINAL_SETUP_MARGIN) $(TOP_ECO_FINAL_HOLD_MARGIN) $(TOP_ECO_LAUNCH_FEED_ADD) $(TOP_ECO_LAUNCH_FEED_CELL)))
$(eval $(call top_stage_hash,final,$(TOP_STAMPS)/eco.sha flow/top/final_report.tcl $(TOP_PART_GDS)))

# top_report stage,mode,sdc[,fast]: timing by clock at SS, or at FF, and in the functional mode at SS a
# DEF of the stage
define top_report
	RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) STAGE=$(1) TIMING_MODE=$(2) STAGE_SDC=$(3) \
	CORNER_NAME=$(if $(4),fast,slow) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	NUM_CORES=$(NUM_CORES) TOP_ROOT=$(abspath .) $(TOP_EXTRACT) \
	CORNER_LIBS='$(if $(4),$(TOP_FAST_LIBS) $(TOP_MACRO_FAST_LIBS),$(TOP_SLOW_LIBS) $(TOP_MACRO_SLOW_LIBS))' \
	$(PNR_EXE) -exit -threads $(NUM_CORES) flow/top/report_placed.tcl > $(TOP_REPORTS)/$(1)_timing_$(2)$(4).log 2>&1 \
		|| (tail -20 $(TOP_REPORTS)/$(1)_timing_$(2)$(4).log; exit 1)
endef

# SYNTHESIS
top-synth: $(TOP_STAMPS)/synth.done

$(TOP_STAMPS)/synth.done: SYNTH_SCRIPT := $(abspath tools/synth_top.tcl)
$(TOP_STAMPS)/synth.done: export SYNTH_MACRO_LIBS := $(TOP_MACRO_SLOW_LIBS)
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha
	$(call synthesize,$(TOP_NETLIST),$(TOP_BUILD)/synth,tcal_top,$(abspath $(TOP_RTL)),$(TOP_SLOW_LIBS),$(TOP_SYNTH_DONT_USE),$(abspath $(TOP_SDC)))
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	python3 scripts/count_cells.py $(TOP_NETLIST) | tee $(TOP_BUILD)/synth/cell_count.txt
	touch $@

# LAYOUT
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha | $(TOP_STAMPS)/synth.done
	cat $(TOP_SDC) flow/top/repair_scope.sdc > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

# Setup is repaired right after detailed placement, and the repaired database becomes the placed
# one, so that placement is judged on repaired paths.
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha | $(TOP_STAMPS)/floorplan.done
	$(TOP_FLOW) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call top_report,3_place,func,$(abspath $(TOP_SDC)))
	$(call top_report,3_place,shift,$(abspath $(TOP_SHIFT_SDC)))
	cat $(TOP_REPORTS)/3_place_timing.txt $(TOP_REPORTS)/3_place_shift_timing.txt
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha | $(TOP_STAMPS)/place.done
	@test -n "$(TOP_PART_CORE_INSERTION)" || (echo "No clk_core insertion in $(TOP_PART_GROUPS)"; exit 1)
	$(TOP_FLOW) do-cts
	$(call top_report,4_cts,func,$(abspath $(TOP_SDC)))
	$(call top_report,4_cts,func,$(abspath $(TOP_SDC)),_fast)
	cat $(TOP_REPORTS)/4_cts_timing.txt $(TOP_REPORTS)/4_cts_fast_timing.txt
	touch $@

# Global route alone, judged for overflow and timing before the detailed route
top-grt: $(TOP_STAMPS)/grt.done

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/route.sha | $(TOP_STAMPS)/cts.done
	$(TOP_FLOW) do-5_1_grt
	$(call top_report,5_1_grt,func,$(abspath $(TOP_SDC)))
	$(call top_report,5_1_grt,func,$(abspath $(TOP_SDC)),_fast)
	cat $(TOP_REPORTS)/5_1_grt_timing.txt $(TOP_REPORTS)/5_1_grt_fast_timing.txt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha | $(TOP_STAMPS)/grt.done
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	touch $@

# ECO ON THE ROUTED TOP
# Hold repair at both corners, and setup repair, on extracted wires, then an incremental route. It
# reads the routed database and writes the one that the final stage takes.
top-eco: $(TOP_STAMPS)/eco.done

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha | $(TOP_STAMPS)/route.done
	RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	ECO_SLOW_LIBS='$(TOP_SLOW_LIBS) $(TOP_MACRO_SLOW_LIBS)' ECO_FAST_LIBS='$(TOP_FAST_LIBS) $(TOP_MACRO_FAST_LIBS)' \
	ECO_SDC=$(TOP_RESULTS)/1_2_yosys.sdc ECO_SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SWAP_HOLD_GUARD=$(TOP_ECO_SWAP_HOLD_GUARD) \
	ECO_MEND_SETUP_GUARD=$(TOP_ECO_MEND_SETUP_GUARD) ECO_MEND_CELL=$(TOP_ECO_MEND_CELL) ECO_SETUP_KEEP=$(TOP_ECO_SETUP_KEEP) ECO_LATE_SWAP_MARGIN=$(TOP_ECO_LATE_SWAP_MARGIN) \
	ECO_TAP_ADD=$(TOP_ECO_TAP_ADD) ECO_TAP_STEP=$(TOP_ECO_TAP_STEP) ECO_LEAF_ADD=$(TOP_ECO_LEAF_ADD) \
	ECO_PORT_SPREAD=$(TOP_ECO_PORT_SPREAD) ECO_PORT_SIZES='$(TOP_ECO_PORT_SIZES)' ECO_PORT_ROUNDS=$(TOP_ECO_PORT_ROUNDS) ECO_SCAN_SLEW=$(TOP_ECO_SCAN_SLEW) \
	ECO_FINAL_SETUP_MARGIN=$(TOP_ECO_FINAL_SETUP_MARGIN) ECO_FINAL_HOLD_MARGIN=$(TOP_ECO_FINAL_HOLD_MARGIN) \
	ECO_LAUNCH_FEED_ADD=$(TOP_ECO_LAUNCH_FEED_ADD) ECO_LAUNCH_FEED_CELL=$(TOP_ECO_LAUNCH_FEED_CELL) \
	FILL_CELLS='$(TOP_FILL_CELLS)' ECO_DONT_USE='$(TOP_DONT_USE)' NUM_CORES=$(NUM_CORES) TOP_ROOT=$(abspath .) $(TOP_EXTRACT) \
	TOP_FLOW_DIR=$(abspath flow/top) TOP_PART_CORE_INSERTION=$(TOP_PART_CORE_INSERTION) \
	$(PNR_EXE) -exit -threads $(NUM_CORES) flow/top/eco.tcl > $(TOP_LOGS)/5_4_eco.log 2>&1 \
		|| (tail -20 $(TOP_LOGS)/5_4_eco.log; exit 1)
	grep -E 'FLW-096[015]|Number of violations' $(TOP_LOGS)/5_4_eco.log | tail -6
	touch $@

# The sign-off reads the final layout as DEF and GDS at fixed paths.
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sha | $(TOP_STAMPS)/eco.done
	$(TOP_FLOW) do-finish do-gds
	$(call top_report,6_final,func,$(abspath $(TOP_SDC)))
	$(call top_report,6_final,func,$(abspath $(TOP_SDC)),_fast)
	$(call top_report,6_final,shift,$(abspath $(TOP_SHIFT_SDC)))
	$(call top_report,6_final,shift,$(abspath $(TOP_SHIFT_SDC)),_fast)
	cat $(TOP_REPORTS)/6_final_timing.txt $(TOP_REPORTS)/6_final_fast_timing.txt
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/tcal_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/tcal_top.gds
	touch $@

top: top-place

# PICTURE AND SUPPLY FEED POINTS
top-picture: $(TOP_STAMPS)/final.done
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_BUILD)/final/tcal_top.def TOP_IMAGE=$(TOP_REPORTS)/6_final_full.png \
	TOP_DETAIL_IMAGE=$(TOP_REPORTS)/6_final_detail.png \
	TOP_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TOP_PART_LEF)' \
	timeout 600 openroad -exit -no_splash -no_init flow/top/picture.tcl
	convert $(TOP_REPORTS)/6_final_full.png -colors 32 PNG8:runs/top_routed.png
	convert $(TOP_REPORTS)/6_final_detail.png -resize 800x -colors 64 PNG8:runs/top_routed_detail.png

top-power-sources: $(TOP_STAMPS)/floorplan.done
	RESULTS_DIR=$(TOP_RESULTS) $(PNR_EXE) -exit flow/top/power_sources.tcl > $(TOP_REPORTS)/power_sources.log 2>&1 \
		|| (tail -5 $(TOP_REPORTS)/power_sources.log; exit 1)
	grep -E '^(VDD|VSS):' $(TOP_REPORTS)/power_sources.log
	cp $(TOP_RESULTS)/power_sources.toml flow/top/power_sources.toml

# The generator must refuse a floorplan whose VSS strap has a gap under a bump row.
.PHONY: top-power-sources-test
top-power-sources-test: $(TOP_STAMPS)/floorplan.done
	RESULTS_DIR=$(TOP_RESULTS) POWER_SOURCES_OUT=$(TOP_REPORTS)/power_sources_bad.toml POWER_SOURCES_EDIT=tests/cases/power_sources_gap.tcl \
		$(PNR_EXE) -exit flow/top/power_sources.tcl > $(TOP_REPORTS)/power_sources_bad.log 2>&1; test $$? -ne 0
	grep -E 'bad case|FLW' $(TOP_REPORTS)/power_sources_bad.log
	grep -q 'ERROR FLW-0971\] VSS feed point .* falls off the rail' $(TOP_REPORTS)/power_sources_bad.log

# EARLY SIGN-OFF
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/tcal_top.toml --early $(TOP_RESULTS)/3_place.def --out $(BUILD)/signoff_early_top

# PHY PORTS
# Each PHY port right below the partition pin of its own name, on the floorplan.
.PHONY: top-phy-ports top-phy-ports-test
top-phy-ports: $(TOP_STAMPS)/floorplan.done
	PHY_PORTS_DB=$(TOP_RESULTS)/2_floorplan.odb $(PNR_EXE) -exit scripts/check_phy_ports.tcl

# The TSV clock's port moved under a launch pin must fail.
top-phy-ports-test: $(TOP_STAMPS)/floorplan.done
	mkdir -p $(TOP_BUILD)/phy_ports_test
	PHY_PORTS_DB=$(TOP_RESULTS)/2_floorplan.odb PHY_PORTS_EDIT=$(abspath tests/cases/phy_port_moved.tcl) \
		$(PNR_EXE) -exit scripts/check_phy_ports.tcl > $(TOP_BUILD)/phy_ports_test/check.log 2>&1; test $$? -eq 1
	cat $(TOP_BUILD)/phy_ports_test/check.log
	grep -q '^FAIL phy0_tsv_clk at x = ' $(TOP_BUILD)/phy_ports_test/check.log
	@echo "PASS top-phy-ports-test: a PHY port away from its pin fails"
