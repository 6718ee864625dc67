.PHONY: flat-timing flat-timing-test clock-tree-report clock-tree-report-test

FLAT_BUILD ?= $(BUILD)/flat_timing
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1200
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_SDC_func := constraints/tcal_top.func.sdc
FLAT_SDC_shift := constraints/tcal_top.shift.sdc
FLAT_CORNER_LIBS_slow = $(FLAT_SLOW_LIBS)
FLAT_CORNER_LIBS_fast = $(FLAT_FAST_LIBS)

# The partitions' crossing rules at the top's clock names, which a flat functional session needs
FLAT_SDC_ADD_func := constraints/tcal_top.flat.sdc
FLAT_SDC_ADD_shift :=

# Constraint files read after the mode's own, as for a test or an exception under trial
FLAT_SDC_EXTRA ?=

# INPUTS
# FLAT_DEV_NO_TOP_SPEF=1 times the frozen snapshot, whose top has no routed wires yet. Every
# session then ends in failure.
ifeq ($(FLAT_DEV_NO_TOP_SPEF),1)
FLAT_SNAPSHOT ?= $(BUILD)/snapshot
FLAT_PART_NETLIST ?= $(FLAT_SNAPSHOT)/part/6_final.v
FLAT_TOP_NETLIST ?= $(FLAT_SNAPSHOT)/top/tcal_top_grt.v
flat_part_spef = $(FLAT_SNAPSHOT)/part/tcal_part_$(1).spef
else
FLAT_PART_NETLIST ?= $(PART_FINAL_NETLIST)
FLAT_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
flat_part_spef = $(call part_final_spef,$(1))
endif

# CLOCK TREE TARGETS
# Pattern, insertion and global skew in ps; - reports only. The forwarded clocks follow the TSV tree.
CLOCK_TREE_LIMITS := clk_core 650 120 clk_tsv* 380 60 clk_rstb* 380 60 clk_wfwd* - - clk_scan - -
CLOCK_TREE_TARGETS ?= $(FLAT_BUILD)/clock_tree_targets.txt

# flat_session script,mode,corner,folder,extra constraints: one timing session, its exit status kept
define flat_session
	@mkdir -p $(4)
	@rm -f $(4)/status $(4)/summary.txt $(4)/clock_tree.txt
	cat $(FLAT_SDC_$(2)) $(FLAT_SDC_ADD_$(2)) $(5) \
		| sed 's#^source /opt/signoff/sdc.tcl$$#&\nsource $(abspath scripts/flat_reference.tcl)#' > $(4)/constraints.sdc
	grep -q '^source .*flat_reference.tcl' $(4)/constraints.sdc
	FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_LIBS='$(FLAT_CORNER_LIBS_$(3))' FLAT_LEFS='$(FLAT_LEFS)' \
	FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SDC=$(4)/constraints.sdc \
	FLAT_PART_SPEF=$(call flat_part_spef,$(3)) FLAT_TOP_SPEF=$(call top_final_spef,$(3)) \
	FLAT_DEV_NO_TOP_SPEF=$(FLAT_DEV_NO_TOP_SPEF) FLAT_OUT=$(4) CLOCK_TREE_TARGETS=$(abspath $(CLOCK_TREE_TARGETS)) \
	timeout $(FLAT_TIMEOUT) $(PNR_EXE) -exit -threads $(FLAT_THREADS) $(1) > $(4)/session.log 2>&1; \
	echo $$? > $(4)/status
endef

# flat_verdict folders,report,title: prints each report, or the log's end where none was written,
# and fails unless every session ended with 0 and a PASS line
define flat_verdict
	@failed=; for folder in $(1); do \
		cat $$folder/$(2) 2>/dev/null || tail -20 $$folder/session.log; \
		grep -qx 0 $$folder/status && grep -q '^PASS' $$folder/$(2) || failed="$$failed $$(basename $$folder)"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $(3):$$failed"; exit 1; fi; \
	echo "PASS $(3)"
endef

# FLAT TIMING
# Sessions run one after another, or side by side under make -j with FLAT_THREADS lowered to match.
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	$(call flat_session,scripts/flat_timing.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_BUILD)/$*,$(FLAT_SDC_EXTRA))

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	$(call flat_verdict,$(addprefix $(FLAT_BUILD)/,$(FLAT_SESSIONS)),summary.txt,flat timing)

# A clk_core tightened after the real constraints must fail on setup of clk_core.
flat-timing-test:
	$(call flat_session,scripts/flat_timing.tcl,func,slow,$(FLAT_BUILD)/test-func-slow,tests/cases/flat_tight_core.sdc)
	cat $(FLAT_BUILD)/test-func-slow/summary.txt
	! grep -qx 0 $(FLAT_BUILD)/test-func-slow/status
	grep -q '^FAIL setup of clk_core' $(FLAT_BUILD)/test-func-slow/summary.txt
	grep -q '^FAIL flat timing func slow' $(FLAT_BUILD)/test-func-slow/summary.txt
	@echo "PASS flat-timing-test: the tightened clk_core fails"

# CLOCK TREES
$(FLAT_BUILD)/clock_tree_targets.txt: FORCE
	@mkdir -p $(@D)
	printf '%s %s %s\n' $(foreach word,$(CLOCK_TREE_LIMITS),'$(word)') > $@

$(addprefix clock-tree-,$(FLAT_SESSIONS)): clock-tree-%: $(CLOCK_TREE_TARGETS)
	$(call flat_session,scripts/clock_tree_report.tcl,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_BUILD)/clock-$*,)

# Each corner's table, then the scan clock's from the shift session.
clock-tree-report: $(addprefix clock-tree-,$(FLAT_SESSIONS))
	$(call flat_verdict,$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_BUILD)/clock-$(mode)-$(corner))),clock_tree.txt,clock trees)

# A cases file with the TSV insertion target far below the real one must fail on it.
clock-tree-report-test: CLOCK_TREE_TARGETS := tests/cases/flat_clock_targets.txt
clock-tree-report-test:
	$(call flat_session,scripts/clock_tree_report.tcl,func,slow,$(FLAT_BUILD)/test-clock-func-slow,)
	cat $(FLAT_BUILD)/test-clock-func-slow/clock_tree.txt
	! grep -qx 0 $(FLAT_BUILD)/test-clock-func-slow/status
	grep -qE '^FAIL clk_tsv[0-7] insertion' $(FLAT_BUILD)/test-clock-func-slow/clock_tree.txt
	@echo "PASS clock-tree-report-test: the lowered TSV insertion target fails"
