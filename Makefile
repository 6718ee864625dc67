FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := $(abspath build)

include tools/tools.mk

.PHONY: all part part-synth part-floorplan part-place part-cts part-grt part-route part-eco part-final part-abstract \
        part-check part-check-test part-picture FORCE
all: part

# PARTITION SOURCES
PART_SHARED_RTL := $(filter-out rtl/tcal_pkg.sv rtl/tcal_part.sv rtl/tcal_top.sv rtl/tcal_sram_%.sv,$(sort $(wildcard rtl/tcal_*.sv)))
PART_RTL := rtl/tcal_pkg.sv $(PART_SHARED_RTL) $(sort $(wildcard rtl/part/*.sv)) rtl/tcal_part.sv
PART_SDC := constraints/tcal_part.func.sdc
PART_SHIFT_SDC := constraints/tcal_part.shift.sdc
PART_VIEWS_SDC := constraints/tcal_part.views.sdc

# LIBRARIES
# The fast corner leaves out the newer SIMPLE library, which repeats the cells of the older one.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
PART_SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
PART_FAST_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))))
PART_TYPICAL_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))))
PART_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells without a scan twin (DFFHQx4, DFFLQx4), clock gates, and the smallest cells, which
# crowd the pins. Synthesis also leaves the scan flops to the scan swap.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
PART_SYNTH_DONT_USE := $(PART_DONT_USE) SDF*
# Layout repairs also leave the two smallest inverters alone: as repair inverters driving about 24 fF,
# an INVx1 reached 385 ps of slew at SS in the sign-off's timing and an INVx2 328 ps, against a limit
# of 320 ps, while the router's timer saw 73 ps.
PART_FLOW_DONT_USE := $(PART_DONT_USE) INVx1_ASAP7_75t_* INVx2_ASAP7_75t_*

# BUILD FOLDERS
PART_BUILD := $(BUILD)/part
PART_RESULTS := $(PART_BUILD)/results/asap7/tcal_part/base
PART_REPORTS := $(PART_BUILD)/reports/asap7/tcal_part/base
PART_STAMPS := $(PART_BUILD)/stamps
PART_NETLIST := $(PART_BUILD)/synth/tcal_part.v

PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/part/config.mk) WORK_HOME=$(PART_BUILD) \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) PNR_CTS_ARGS='$(PNR_CTS_ARGS)' \
	DONT_USE_CELLS='$(PART_FLOW_DONT_USE)' \
	-o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc


# EXTRACTION
# The routed partition is extracted as the sign-off does (flow/common/extract.tcl: the open timer,
# the kit's rules and the cut resistances), from the final DEF. Its final reports, its views, flat
# timing and lane skew read that one SPEF; the kit has one set of rules, so it serves every corner.
PART_EXTRACT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL SRAM,asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeram_256x128.lef)
PART_FINAL_SPEF = $(PART_REPORTS)/6_final_extracted.spef

# part_report stage,corner,libraries: timing by clock at one corner, and a DEF of the stage
define part_report
	RESULTS_DIR=$(PART_RESULTS) REPORTS_DIR=$(PART_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(1) STAGE_SPEF=$(PART_FINAL_SPEF) \
	STAGE_SDC=$(abspath $(PART_SDC)) CORNER_NAME=$(2) CORNER_LIBS='$(3)' STAGE_REPORT_TCL=flow/part/report_groups.tcl \
	$(PNR_EXE) -exit -threads $(NUM_CORES) flow/common/report_placed.tcl > $(PART_REPORTS)/$(1)_report_$(2).log 2>&1 \
		|| (tail -20 $(PART_REPORTS)/$(1)_report_$(2).log; exit 1)
	cat $(PART_REPORTS)/$(1)_timing_$(2).txt $(PART_REPORTS)/$(1)_groups_$(2).txt
endef

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates. Each hash takes
# in the one of the stage before, so a change reruns every later stage.
define stage_hash
$(PART_STAMPS)/$(1).sha: $(filter %.sha,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_hash,synth,$(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk,$(PART_RTL) $(PART_SYNTH_DONT_USE) $(PART_SLOW_LIBS) $(SYNTH_EFFORT)))
$(eval $(call stage_hash,floorplan,$(PART_STAMPS)/synth.sha flow/part/config.mk flow/part/pins.tcl \
	flow/part/floorplan.tcl flow/part/pdn.tcl flow/part/port_flops.tcl flow/part/keep_cells.tcl flow/part/lanes.tcl \
	flow/common/scan_swap.tcl,$(PART_FLOW_DONT_USE)))
$(eval $(call stage_hash,place,$(PART_STAMPS)/floorplan.sha flow/part/stitch.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/spares.mk))
$(eval $(call stage_hash,cts,$(PART_STAMPS)/place.sha flow/part/clock_spines.tcl flow/common/post_cts.tcl \
	flow/common/shift_mode.tcl $(PART_SHIFT_SDC)))
$(eval $(call stage_hash,grt,$(PART_STAMPS)/cts.sha))
$(eval $(call stage_hash,route,$(PART_STAMPS)/grt.sha))
$(eval $(call stage_hash,eco,$(PART_STAMPS)/route.sha flow/part/eco.tcl flow/common/eco.tcl flow/common/extract.tcl \
	$(PART_SDC) $(PART_SHIFT_SDC),$(PART_ECO_HOLD_MARGIN) $(PART_ECO_SETUP_GUARD) $(PART_ECO_DELAY_TWINS)))
$(eval $(call stage_hash,final,$(PART_STAMPS)/eco.sha flow/common/report_placed.tcl flow/part/report_groups.tcl \
	flow/common/extract.tcl))

# SYNTHESIS
part-synth: $(PART_STAMPS)/synth.done

$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.sha
	$(call synthesize,$(PART_NETLIST),$(PART_BUILD)/synth,tcal_part,$(abspath $(PART_RTL)),$(PART_SLOW_LIBS),$(PART_SYNTH_DONT_USE),$(abspath $(PART_SDC)))
	mkdir -p $(PART_RESULTS)
	cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	python3 scripts/count_cells.py $(PART_NETLIST) | tee $(PART_BUILD)/synth/cell_count.txt
	touch $@

# LAYOUT
part-floorplan: $(PART_STAMPS)/floorplan.done
part-place: $(PART_STAMPS)/place.done
part-cts: $(PART_STAMPS)/cts.done
part-grt: $(PART_STAMPS)/grt.done
part-route: $(PART_STAMPS)/route.done
part-final: $(PART_STAMPS)/final.done

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.sha | $(PART_STAMPS)/synth.done
	$(PART_FLOW) do-1_synth do-floorplan
	$(call part_report,2_floorplan,slow,$(PART_SLOW_LIBS))
	touch $@

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.sha | $(PART_STAMPS)/floorplan.done
	$(PART_FLOW) do-place
	$(call part_report,3_place,slow,$(PART_SLOW_LIBS))
	touch $@

$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.sha | $(PART_STAMPS)/place.done
	$(PART_FLOW) do-cts
	$(call part_report,4_cts,slow,$(PART_SLOW_LIBS))
	$(call part_report,4_cts,fast,$(PART_FAST_LIBS))
	touch $@

# Global routing is judged, at both corners, before the detailed router runs.
$(PART_STAMPS)/grt.done: $(PART_STAMPS)/grt.sha | $(PART_STAMPS)/cts.done
	$(PART_FLOW) do-5_1_grt
	$(call part_report,5_1_grt,slow,$(PART_SLOW_LIBS))
	$(call part_report,5_1_grt,fast,$(PART_FAST_LIBS))
	touch $@

$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.sha | $(PART_STAMPS)/grt.done
	$(PART_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route_routed.odb
	touch $@

# ECO ON THE ROUTED PARTITION
# PHY read inputs short of shift hold at FF on the extracted wires take delay cells in place of
# buffers of the same footprint (flow/part/eco.tcl). It reads the routed database and writes the one
# that the final stage takes.
PART_ECO_HOLD_MARGIN ?= 3
PART_ECO_SETUP_GUARD ?= 15
PART_ECO_DELAY_TWINS ?= BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx3_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
	BUFx4_ASAP7_75t_R HB4xp67_ASAP7_75t_R
part-eco: $(PART_STAMPS)/eco.done

$(PART_STAMPS)/eco.done: $(PART_STAMPS)/eco.sha | $(PART_STAMPS)/route.done
	RESULTS_DIR=$(PART_RESULTS) REPORTS_DIR=$(PART_REPORTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_SLOW_LIBS='$(PART_SLOW_LIBS)' ECO_FAST_LIBS='$(PART_FAST_LIBS)' ECO_SDC=$(abspath $(PART_SDC)) \
	ECO_SHIFT_SDC=$(abspath $(PART_SHIFT_SDC)) ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(PART_ECO_SETUP_GUARD) \
	ECO_DELAY_TWINS='$(PART_ECO_DELAY_TWINS)' NUM_CORES=$(NUM_CORES) EXTRACT_EXE=openroad \
	EXTRACT_LEFS='$(PART_EXTRACT_LEFS)' EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(PNR_EXE) -exit -threads $(NUM_CORES) flow/part/eco.tcl > $(PART_REPORTS)/5_4_eco.log 2>&1 \
		|| (tail -20 $(PART_REPORTS)/5_4_eco.log; exit 1)
	grep -E 'FLW-099[012]|Number of violations' $(PART_REPORTS)/5_4_eco.log | tail -16
	touch $@

# The sign-off reads the final layout as DEF and GDS at fixed paths.
$(PART_STAMPS)/final.done: $(PART_STAMPS)/final.sha | $(PART_STAMPS)/eco.done
	$(PART_FLOW) do-finish do-gds
	EXTRACT_LEFS='$(PART_EXTRACT_LEFS)' EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		EXTRACT_DEF=$(PART_RESULTS)/6_final.def EXTRACT_SPEF=$(PART_FINAL_SPEF) \
		openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/common/extract.tcl > $(PART_REPORTS)/6_final_extract.log 2>&1 \
		|| (tail -20 $(PART_REPORTS)/6_final_extract.log; exit 1)
	$(call part_report,6_final,slow,$(PART_SLOW_LIBS))
	$(call part_report,6_final,fast,$(PART_FAST_LIBS))
	mkdir -p $(PART_BUILD)/final
	cp $(PART_RESULTS)/6_final.def $(PART_BUILD)/final/tcal_part.def
	cp $(PART_RESULTS)/6_final.gds $(PART_BUILD)/final/tcal_part.gds
	touch $@

# VIEWS FOR THE TOP
# The views come from the routed partition, one session a corner, and from constraints
# without the driving cells, which the timing model would otherwise count into every arc.
# They serve the top's shift mode too, so the case analysis goes and the scan clock joins.
PART_ABSTRACT_SOURCE ?= 6_final
PART_VIEWS := $(PART_BUILD)/views
part_corner_libs = $(if $(filter slow,$(1)),$(PART_SLOW_LIBS),$(if $(filter fast,$(1)),$(PART_FAST_LIBS),$(PART_TYPICAL_LIBS)))

$(eval $(call stage_hash,abstract,$(PART_STAMPS)/final.sha flow/common/write_views.tcl $(PART_VIEWS_SDC),$(PART_ABSTRACT_SOURCE)))

part-abstract: $(PART_STAMPS)/abstract.done

$(PART_STAMPS)/abstract.done: $(PART_STAMPS)/abstract.sha | $(PART_STAMPS)/final.done
	mkdir -p $(PART_VIEWS)
	{ grep -v -e '^set_driving_cell' -e '^set_case_analysis' -e '^set_clock_latency' $(PART_SDC); cat $(PART_VIEWS_SDC); } > $(PART_VIEWS)/tcal_part.views.sdc
	$(foreach corner,slow typical fast,RESULTS_DIR=$(PART_RESULTS) VIEWS_DIR=$(PART_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
		STAGE=$(PART_ABSTRACT_SOURCE) CORNER_NAME=$(corner) VIEWS_SDC=$(PART_VIEWS)/tcal_part.views.sdc VIEWS_SPEF=$(PART_FINAL_SPEF) \
		CORNER_LIBS='$(call part_corner_libs,$(corner))' \
		$(PNR_EXE) -exit -threads $(NUM_CORES) flow/common/write_views.tcl > $(PART_VIEWS)/$(corner).log 2>&1 \
		|| (tail -20 $(PART_VIEWS)/$(corner).log; exit 1);)
	grep -c 'related_pin : "phy_tsv_clk"' $(PART_VIEWS)/tcal_part_slow.lib
	grep -c 'related_pin : "phy_tsv_clk_w0"' $(PART_VIEWS)/tcal_part_slow.lib
	grep -c 'related_pin : "phy_tsv_clk_w1"' $(PART_VIEWS)/tcal_part_slow.lib
	grep -c 'related_pin : "scan_clk"' $(PART_VIEWS)/tcal_part_slow.lib
	ls -l $(PART_VIEWS)
	touch $@

part: part-abstract

# FLOORPLAN CHECK
PART_CHECK = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEFS='$(PART_LEFS)' \
	CHECK_CONFIG=flow/part/config.mk openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

part-check: $(PART_STAMPS)/place.done
	CHECK_STAGE=floorplan CHECK_DEF=$(PART_RESULTS)/2_floorplan.def $(PART_CHECK)
	CHECK_STAGE=placed CHECK_DEF=$(PART_RESULTS)/3_place.def $(PART_CHECK)

# The check must fail on a placed partition with a swapped lane, a misplaced flop and a clock pin
# off the north edge's middle.
part-check-test: $(PART_STAMPS)/place.done
	CHECK_STAGE=placed CHECK_DEF=$(PART_RESULTS)/3_place.def CHECK_EDIT=tests/cases/bad_floorplan.tcl \
		$(PART_CHECK) > $(PART_REPORTS)/check_bad_case.log 2>&1; test $$? -ne 0
	grep -E '^(FAIL|PASS)' $(PART_REPORTS)/check_bad_case.log
	grep -q 'FAIL PHY pins in lane order' $(PART_REPORTS)/check_bad_case.log
	grep -q 'FAIL launch and capture flops' $(PART_REPORTS)/check_bad_case.log
	grep -q 'FAIL clock pins within 2 um' $(PART_REPORTS)/check_bad_case.log

# LAYOUT PICTURE
PART_DIE = $(shell sed -n 's/^export DIE_AREA ?= *//p' flow/part/config.mk)

# A save_image session once hung for half an hour, so it gets a time limit.
part-picture: $(PART_STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SC_LEFS='$(PART_LEFS)' \
	IMAGE_DEF=$(PART_BUILD)/final/tcal_part.def IMAGE_AREA='$(PART_DIE)' IMAGE_WIDTH=3000 \
	IMAGE_PNG=$(PART_REPORTS)/6_final_full.png timeout 900 openroad -exit -no_splash flow/common/save_image.tcl
	convert $(PART_REPORTS)/6_final_full.png -resize 760x -colors 32 PNG8:runs/part_routed.png

FORCE:

-include flow/top/top.mk
-include ci.mk

# FINAL LAYOUT INPUTS OF THE OWN CHECKS
# Both levels' final netlists and each corner's extracted wires, read flat by the checks in scripts/.
FLAT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PART_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
FLAT_SLOW_LIBS := $(PART_SLOW_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib
FLAT_FAST_LIBS := $(PART_FAST_LIBS) $(ASAP7_LIB)/fakeram_256x128.lib
PART_FINAL_NETLIST := $(PART_RESULTS)/6_final.v
TOP_FINAL_NETLIST := $(TOP_RESULTS)/6_final.v
part_final_spef = $(PART_FINAL_SPEF)
top_final_spef = $(TOP_REPORTS)/6_final$(if $(filter fast,$(1)),_fast).spef

-include $(sort $(wildcard scripts/*.mk))

# WHOLE SIGN-OFF
# Every level rebuilt to GDS, the sign-off command at each level, then the project's own checks.
.PHONY: signoff checks-test
signoff:
	bash scripts/signoff.sh

# Each own check on its bad input, where it must fail
checks-test: scan-shift-test xcheck-test vt-share-test core-util-test flat-timing-test clock-tree-report-test lane-skew-test \
	write-window-test top-power-sources-test handoff-test output-groups-test spare-list-test top-phy-ports-test
