.PHONY: vt-share vt-share-test core-util core-util-test

VT_UTIL_BUILD := $(BUILD)/vt_util
VT_PART_DESIGN ?= $(PART_RESULTS)/6_final.odb
VT_TOP_DESIGN ?= $(TOP_RESULTS)/6_final.odb
UTIL_FLOORPLAN_DESIGN ?= $(PART_RESULTS)/2_floorplan.odb
UTIL_FINAL_DESIGN ?= $(PART_RESULTS)/6_final.odb

# vt_util_report script,log,settings: the script's own report is printed, and its exit status kept
define vt_util_report
	rm -f $(2).txt $(2).status
	$(3) $(PNR_EXE) -exit -threads 1 $(1) > $(2).log 2>&1; echo $$? > $(2).status
	@cat $(2).txt 2>/dev/null || tail -5 $(2).log

endef

# vt_util_judge log...: every report must exist and end with status 0
define vt_util_judge
	@failed=0; for log in $(1); do \
		if test "$$(cat $$log.status)" != 0 || ! grep -q '^PASS' $$log.txt; then echo "FAIL $$(basename $$log) (see $$log.log)"; failed=1; fi; \
	done; exit $$failed
endef

# SLVT SHARE
# The partition runs first and leaves its counts for the whole-design figure of the top's run.
vt-share:
	mkdir -p $(VT_UTIL_BUILD)
	rm -f $(VT_UTIL_BUILD)/part.counts
	$(call vt_util_report,scripts/vt_share.tcl,$(VT_UTIL_BUILD)/vt_part,VT_LEVEL=part VT_DESIGN=$(VT_PART_DESIGN) \
		VT_COUNTS=$(VT_UTIL_BUILD)/part.counts VT_REPORT=$(VT_UTIL_BUILD)/vt_part.txt)
	$(call vt_util_report,scripts/vt_share.tcl,$(VT_UTIL_BUILD)/vt_top,VT_LEVEL=top VT_DESIGN=$(VT_TOP_DESIGN) \
		VT_PART_COUNTS=$(VT_UTIL_BUILD)/part.counts VT_REPORT=$(VT_UTIL_BUILD)/vt_top.txt)
	$(call vt_util_judge,$(VT_UTIL_BUILD)/vt_part $(VT_UTIL_BUILD)/vt_top)

# A small layout with 4 SLVT cells among 10, and SLVT taps, fillers, decaps and an SRAM that must
# not count.
vt-share-test:
	mkdir -p $(VT_UTIL_BUILD)
	$(call vt_util_report,scripts/vt_share.tcl,$(VT_UTIL_BUILD)/vt_bad,VT_LEVEL=part \
		VT_DESIGN=$(abspath tests/cases/vt_over_limit.def) VT_LEFS='$(FLAT_LEFS)' VT_REPORT=$(VT_UTIL_BUILD)/vt_bad.txt)
	test "$$(cat $(VT_UTIL_BUILD)/vt_bad.status)" = 1
	grep -q '^FAIL vt_over_limit own cells: SLVT 40.0% is above 32%' $(VT_UTIL_BUILD)/vt_bad.txt
	grep -q '^excluded physical cells: 2 taps, 2 fillers, 2 decaps, 0 other' $(VT_UTIL_BUILD)/vt_bad.txt
	@echo "PASS the SLVT check fails on a layout with 40% SLVT cells"

# PARTITION UTILIZATION
core-util:
	mkdir -p $(VT_UTIL_BUILD)
	$(call vt_util_report,scripts/core_util.tcl,$(VT_UTIL_BUILD)/util_floorplan,UTIL_STAGE=floorplan \
		UTIL_DESIGN=$(UTIL_FLOORPLAN_DESIGN) UTIL_REPORT=$(VT_UTIL_BUILD)/util_floorplan.txt)
	$(call vt_util_report,scripts/core_util.tcl,$(VT_UTIL_BUILD)/util_final,UTIL_STAGE=final \
		UTIL_DESIGN=$(UTIL_FINAL_DESIGN) UTIL_REPORT=$(VT_UTIL_BUILD)/util_final.txt)
	$(call vt_util_judge,$(VT_UTIL_BUILD)/util_floorplan $(VT_UTIL_BUILD)/util_final)

# Two rows filled to 83.8% by logic cells, with taps and fillers beside them.
core-util-test:
	mkdir -p $(VT_UTIL_BUILD)
	$(foreach stage,floorplan final,$(call vt_util_report,scripts/core_util.tcl,$(VT_UTIL_BUILD)/util_bad_$(stage),UTIL_STAGE=$(stage) \
		UTIL_DESIGN=$(abspath tests/cases/util_over_limit.def) UTIL_LEFS='$(FLAT_LEFS)' UTIL_REPORT=$(VT_UTIL_BUILD)/util_bad_$(stage).txt))
	test "$$(cat $(VT_UTIL_BUILD)/util_bad_floorplan.status)" = 1
	test "$$(cat $(VT_UTIL_BUILD)/util_bad_final.status)" = 1
	grep -q '^FAIL utilization at floorplan 83.8% is outside 68 +/- 2%' $(VT_UTIL_BUILD)/util_bad_floorplan.txt
	grep -q '^FAIL utilization at final 83.8% is above 80%' $(VT_UTIL_BUILD)/util_bad_final.txt
	@echo "PASS the utilization check fails at both stages on a core filled to 83.8%"
