.PHONY: lane-skew lane-skew-part lane-skew-compare lane-skew-summary lane-skew-test lane-skew-group-test \
        lane-skew-summary-test

LANE_SKEW_BUILD := $(BUILD)/lane_skew
LANE_SKEW_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
LANE_SKEW_PART_NETLIST ?= $(PART_FINAL_NETLIST)
LANE_SKEW_TEST_LEVEL ?= part
FLAT_DEV_NO_TOP_SPEF ?= 0

lane_skew_libs = $(if $(filter top,$(1)),$(if $(filter fast,$(2)),$(FLAT_FAST_LIBS),$(FLAT_SLOW_LIBS)),$(if $(filter fast,$(2)),$(PART_FAST_LIBS),$(PART_SLOW_LIBS)))
lane_skew_sdc = $(abspath $(if $(filter top,$(1)),$(3)/lane_skew_top.sdc,$(PART_SDC)))

# lane_skew level,corner,output folder,edit: one timing session, then its table or why it stopped.
# Flat, the top's budgets on a partition pin are set as flat timing sets them (flat_reference.tcl).
define lane_skew
rm -f $(3)/lane_skew_$(1)_$(2).txt $(3)/lane_skew_$(1)_$(2).csv; \
sed 's#^source /opt/signoff/sdc.tcl$$#&\nsource $(abspath scripts/flat_reference.tcl)#' $(TOP_SDC) > $(3)/lane_skew_top.sdc; \
grep -q '^source .*flat_reference.tcl' $(3)/lane_skew_top.sdc || status=1; \
LANE_SKEW_LEVEL=$(1) LANE_SKEW_OUT=$(3) LANE_SKEW_EDIT='$(4)' \
FLAT_CORNER=$(2) FLAT_MODE=func FLAT_LIBS='$(call lane_skew_libs,$(1),$(2))' FLAT_LEFS='$(FLAT_LEFS)' \
FLAT_SDC=$(call lane_skew_sdc,$(1),$(2),$(3)) FLAT_DEV_NO_TOP_SPEF=$(FLAT_DEV_NO_TOP_SPEF) \
FLAT_PART_NETLIST=$(LANE_SKEW_PART_NETLIST) FLAT_PART_SPEF=$(call part_final_spef,$(2)) \
FLAT_TOP_NETLIST=$(LANE_SKEW_TOP_NETLIST) FLAT_TOP_SPEF=$(call top_final_spef,$(2)) \
$(PNR_EXE) -exit -threads $(NUM_CORES) scripts/lane_skew.tcl > $(3)/lane_skew_$(1)_$(2).log 2>&1 || status=1; \
cat $(3)/lane_skew_$(1)_$(2).txt 2>/dev/null || { grep -E '^(FAIL|Error)' $(3)/lane_skew_$(1)_$(2).log || tail -20 $(3)/lane_skew_$(1)_$(2).log; status=1; }
endef

# Both corners run even when the first fails, so that one call shows everything.
lane-skew:
	@mkdir -p $(LANE_SKEW_BUILD)
	@status=0; \
	$(call lane_skew,top,slow,$(LANE_SKEW_BUILD)); \
	$(call lane_skew,top,fast,$(LANE_SKEW_BUILD)); \
	exit $$status

lane-skew-part:
	@mkdir -p $(LANE_SKEW_BUILD)
	@status=0; \
	$(call lane_skew,part,slow,$(LANE_SKEW_BUILD)); \
	$(call lane_skew,part,fast,$(LANE_SKEW_BUILD)); \
	exit $$status

# Top less partition for every lane, from the tables that lane-skew and lane-skew-part left.
lane-skew-compare:
	@status=0; \
	$(foreach corner,slow fast,python3 scripts/lane_skew_compare.py --corner $(corner) \
		--top $(LANE_SKEW_BUILD)/lane_skew_top_$(corner).csv \
		--part $(LANE_SKEW_BUILD)/lane_skew_part_$(corner).csv || status=1;) \
	exit $$status

# Worst lane of every group at both corners, from the tables that lane-skew left. The run's
# name is given, for example LANE_SKEW_RUN=lane_skew_2.
LANE_SKEW_RUN ?=
LANE_SKEW_SUMMARY := $(LANE_SKEW_BUILD)/lane_skew_summary.rst

lane-skew-summary:
	$(if $(LANE_SKEW_RUN),,$(error LANE_SKEW_RUN must name the run))
	python3 scripts/lane_skew_summary.py --run $(LANE_SKEW_RUN) \
		--slow $(LANE_SKEW_BUILD)/lane_skew_top_slow.csv --fast $(LANE_SKEW_BUILD)/lane_skew_top_fast.csv \
		--out $(LANE_SKEW_SUMMARY)

# The check must fail on a write lane and a read lane behind a slow buffer, and on a lane
# that is left untimed.
LANE_SKEW_TEST := $(LANE_SKEW_BUILD)/test
LANE_SKEW_TEST_CSV := $(LANE_SKEW_TEST)/lane_skew_$(LANE_SKEW_TEST_LEVEL)_slow.csv

lane-skew-test: lane-skew-group-test lane-skew-summary-test
	@mkdir -p $(LANE_SKEW_TEST)
	@status=0; \
	$(call lane_skew,$(LANE_SKEW_TEST_LEVEL),slow,$(LANE_SKEW_TEST),$(abspath tests/cases/lane_skew_bad.tcl)); \
	test $$status -ne 0
	grep -q '^edited by ' $(LANE_SKEW_TEST)/lane_skew_$(LANE_SKEW_TEST_LEVEL)_slow.log
	grep -E 'write0,(phy|phy6)_wdata0\[5\],.*,FAIL,' $(LANE_SKEW_TEST_CSV)
	grep -E 'read1,(phy|phy6)_rdata1\[3\],.*,FAIL,' $(LANE_SKEW_TEST_CSV)
	grep -E 'write1,(phy|phy6)_wdata1\[7\],.*,UNMEASURED,' $(LANE_SKEW_TEST_CSV)
	grep -E 'read0,(phy|phy6)_rseq0\[2\],.*,UNMEASURED,' $(LANE_SKEW_TEST_CSV)
	grep -q '^FAIL lane skew' $(LANE_SKEW_TEST)/lane_skew_$(LANE_SKEW_TEST_LEVEL)_slow.txt

# It must also fail on a read group whose ports are all gone (partition 3's read group 1 at the
# top) and on a write group with one lane more than its bus (partition 5's write group 0).
LANE_SKEW_GROUP_TEST := $(LANE_SKEW_BUILD)/group_test
LANE_SKEW_GROUP_TEST_TXT := $(LANE_SKEW_GROUP_TEST)/lane_skew_$(LANE_SKEW_TEST_LEVEL)_slow.txt

lane-skew-group-test:
	@mkdir -p $(LANE_SKEW_GROUP_TEST)
	@status=0; \
	$(call lane_skew,$(LANE_SKEW_TEST_LEVEL),slow,$(LANE_SKEW_GROUP_TEST),$(abspath tests/cases/lane_skew_group_bad.tcl)); \
	test $$status -ne 0
	grep -q '^edited by ' $(LANE_SKEW_GROUP_TEST)/lane_skew_$(LANE_SKEW_TEST_LEVEL)_slow.log
	grep -E '^FAIL group (phy3\.)?read1 is missing: 0 of its 136 lanes found' $(LANE_SKEW_GROUP_TEST_TXT)
	grep -E '^FAIL group (phy5\.)?write0 has 66 lanes, expected 65, not expected: (phy|phy5)_wdata0\[64\]$$' $(LANE_SKEW_GROUP_TEST_TXT)
	grep -E 'write0,(phy|phy5)_wdata0\[64\],.*,PASS,' $(LANE_SKEW_GROUP_TEST)/lane_skew_$(LANE_SKEW_TEST_LEVEL)_slow.csv
	grep -E '^FAIL lane skew .*missing (phy3\.)?read1, lane count off in (phy5\.)?write0$$' $(LANE_SKEW_GROUP_TEST_TXT)

# The summary must fail on a missing table, a row it cannot parse, a missing group, a group with
# a lane too few and a row from a run without the top's wires, and then leave no summary behind.
# A lane out of budget fails its group's row.
LANE_SKEW_SUMMARY_TEST := $(LANE_SKEW_BUILD)/summary_test

lane-skew-summary-test:
	@rm -rf $(LANE_SKEW_SUMMARY_TEST); mkdir -p $(LANE_SKEW_SUMMARY_TEST)
	python3 tests/cases/lane_skew_summary_bad.py $(LANE_SKEW_SUMMARY_TEST)
	touch $(LANE_SKEW_SUMMARY_TEST)/summary.rst
	python3 scripts/lane_skew_summary.py --run summary_test --slow $(LANE_SKEW_SUMMARY_TEST)/lane_skew_top_slow.csv \
		--fast $(LANE_SKEW_SUMMARY_TEST)/lane_skew_top_fast.csv --out $(LANE_SKEW_SUMMARY_TEST)/summary.rst \
		> $(LANE_SKEW_SUMMARY_TEST)/summary.log 2>&1; test $$? -eq 1
	cat $(LANE_SKEW_SUMMARY_TEST)/summary.log
	test ! -e $(LANE_SKEW_SUMMARY_TEST)/summary.rst
	grep -q '^FAIL .*lane_skew_top_slow.csv line 3: cannot parse' $(LANE_SKEW_SUMMARY_TEST)/summary.log
	grep -q '^FAIL group phy3.read1 is missing at SS: no lane in the table' $(LANE_SKEW_SUMMARY_TEST)/summary.log
	grep -q '^FAIL group phy5.write0 has 64 lanes at FF, expected 65' $(LANE_SKEW_SUMMARY_TEST)/summary.log
	grep -q '^FAIL .*lane_skew_top_fast.csv: 1 row is not a result (top parasitics not read)' $(LANE_SKEW_SUMMARY_TEST)/summary.log
	python3 scripts/lane_skew_summary.py --run summary_test --slow $(LANE_SKEW_SUMMARY_TEST)/lane_skew_top_slow.csv \
		--fast $(LANE_SKEW_SUMMARY_TEST)/no_such.csv --out $(LANE_SKEW_SUMMARY_TEST)/summary.rst \
		> $(LANE_SKEW_SUMMARY_TEST)/summary_missing.log 2>&1; test $$? -eq 1
	grep -q '^FAIL .*no_such.csv: No such file' $(LANE_SKEW_SUMMARY_TEST)/summary_missing.log
	python3 scripts/lane_skew_summary.py --run summary_test --slow $(LANE_SKEW_SUMMARY_TEST)/budget/lane_skew_top_slow.csv \
		--fast $(LANE_SKEW_SUMMARY_TEST)/budget/lane_skew_top_fast.csv --out $(LANE_SKEW_SUMMARY_TEST)/budget/summary.rst \
		> $(LANE_SKEW_SUMMARY_TEST)/summary_budget.log 2>&1; test $$? -eq 1
	tail -1 $(LANE_SKEW_SUMMARY_TEST)/summary_budget.log
	grep -qE '^6  +0  +read  .* phy6_rdata0\[9\] +41.5 +40 +FAIL$$' $(LANE_SKEW_SUMMARY_TEST)/budget/summary.rst
	grep -q '^FAIL lane skew summary of run summary_test: 1 of 32 groups failing: phy6.read0$$' $(LANE_SKEW_SUMMARY_TEST)/summary_budget.log
