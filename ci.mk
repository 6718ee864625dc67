include tools/equiv.mk

.PHONY: ci ci-bench-part ci-bench-top part-ci top-ci part-ci-test part-ci-budget-test top-ci-slack-test top-check top-check-test part-early ci-top-early \
        part-equiv top-equiv bench-slices bench-four-state

CI_BUILD := $(BUILD)/ci

ci:
	bash scripts/ci.sh

# BENCH
# Coverage has joined since the RTL freeze; CI_COVERAGE= leaves it out of a trial run.
CI_COVERAGE ?= coverage
CI_PART_CHECKS := lock,design,bench,mutants$(if $(CI_COVERAGE),$(comma)$(CI_COVERAGE))
CI_TOP_CHECKS := lock,design,bench,mutants$(if $(CI_COVERAGE),$(comma)$(CI_COVERAGE))

ci-bench-part:
	signoff run -j $(NUM_CORES) signoff/tcal_part.toml --only $(CI_PART_CHECKS) --out $(CI_BUILD)/bench_part

ci-bench-top:
	signoff run -j $(NUM_CORES) signoff/tcal_top.toml --only $(CI_TOP_CHECKS) --out $(CI_BUILD)/bench_top

# FLOW AT FULL SIZE
# Both levels run to the final layout.
CI_PART_STAGE ?= final
CI_TOP_STAGE ?= final
ci_stage_file = $(patsubst floorplan,2_floorplan,$(patsubst place,3_place,$(patsubst cts,4_cts,$(patsubst route,5_route,$(patsubst final,6_final,$(1))))))

CI_PART_DB := $(PART_RESULTS)/$(call ci_stage_file,$(CI_PART_STAGE))
CI_TOP_DB := $(TOP_RESULTS)/$(call ci_stage_file,$(CI_TOP_STAGE))
CI_PART_TIMING ?= $(wildcard $(PART_REPORTS)/$(call ci_stage_file,$(CI_PART_STAGE))_timing_*.txt)
CI_TOP_TIMING ?= $(addprefix $(TOP_REPORTS)/$(call ci_stage_file,$(CI_TOP_STAGE)),_timing.txt \
	$(if $(filter final,$(CI_TOP_STAGE)),_fast_timing.txt _shift_timing.txt _shift_fast_timing.txt))
CI_ROUTED = $(if $(filter route final,$(1)),1,0)

# audit_layout level,database,libraries,functional constraints,shift constraints,stage,edit
define audit_layout
	mkdir -p $(CI_BUILD)
	AUDIT_LIBS='$(3)' AUDIT_DB=$(2).odb AUDIT_FUNC_SDC='$(4)' AUDIT_SHIFT_SDC='$(5)' AUDIT_ROUTED=$(call CI_ROUTED,$(6)) AUDIT_EDIT='$(7)' \
	$(PNR_EXE) -exit -threads $(NUM_CORES) scripts/audit_layout.tcl > $(CI_BUILD)/$(1)_audit.log 2>&1 \
		|| (tail -20 $(CI_BUILD)/$(1)_audit.log; exit 1)
endef

part-ci: part-$(CI_PART_STAGE)
	$(call audit_layout,part,$(CI_PART_DB),$(PART_SLOW_LIBS),$(abspath $(PART_SDC)),$(abspath $(PART_SHIFT_SDC)),$(CI_PART_STAGE))
	python3 scripts/check_flow.py --level part --stage $(CI_PART_STAGE) --audit $(CI_BUILD)/part_audit.log \
		--timing $(CI_PART_TIMING) --logs $(PART_BUILD)/logs/asap7/tcal_part/base \
		--reports $(wildcard $(PART_REPORTS)/$(call ci_stage_file,$(CI_PART_STAGE))_report_*.log)

top-ci: top-$(CI_TOP_STAGE) top-check
	$(call audit_layout,top,$(CI_TOP_DB),$(TOP_SLOW_LIBS) $(TOP_MACRO_SLOW_LIBS),$(abspath $(TOP_SDC)),$(abspath $(TOP_SHIFT_SDC)),$(CI_TOP_STAGE))
	python3 scripts/check_flow.py --level top --stage $(CI_TOP_STAGE) --audit $(CI_BUILD)/top_audit.log \
		--timing $(CI_TOP_TIMING) --logs $(TOP_LOGS) \
		--reports $(wildcard $(TOP_REPORTS)/$(call ci_stage_file,$(CI_TOP_STAGE))_timing_*.log)

# FLOORPLAN CHECK OF THE TOP
# The placed top, and the routed one when CI runs that far, against the floorplan's targets and the flow's
# settings (scripts/check_floorplan.tcl, CHECK_LEVEL=top): layers, outline, partitions and channels, keep-out,
# SRAM pairs and their orientation, pin sides and windows, chains; routed, the signal wires' layers too.
TOP_CHECK = CHECK_LEVEL=top CHECK_CONFIG=flow/top/config.mk $(PNR_EXE) -exit scripts/check_floorplan.tcl

# top_check stage,database,log[,edit]
define top_check
	mkdir -p $(CI_BUILD)
	CHECK_STAGE=$(1) CHECK_DB=$(2) CHECK_EDIT='$(4)' $(TOP_CHECK) > $(3) 2>&1; status=$$?; \
		grep -E '^(FAIL|PASS|INFO)|checks failed|ERROR' $(3); exit $$status
endef

top-check: top-$(CI_TOP_STAGE)
	$(call top_check,placed,$(TOP_RESULTS)/3_place.odb,$(CI_BUILD)/top_check_placed.log)
	$(if $(filter route final,$(CI_TOP_STAGE)),$(call top_check,routed,$(CI_TOP_DB).odb,$(CI_BUILD)/top_check_$(CI_TOP_STAGE).log))

# The check must fail on a placed top with partitions 0 and 1 swapped, a channel of 15.5 um, a west SRAM
# not mirrored, a cell and an M5 strap in the keep-out, and the core clock's port on the south edge.
top-check-test: top-place
	mkdir -p $(CI_BUILD)
	CHECK_STAGE=placed CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_EDIT=tests/cases/bad_floorplan_top.tcl \
		$(TOP_CHECK) > $(CI_BUILD)/top_check_bad_case.log 2>&1; test $$? -eq 1
	grep -E '^(FAIL|PASS)' $(CI_BUILD)/top_check_bad_case.log
	grep -q '^FAIL partitions as drawn (R0) .*u_part_1 not east of the one before' $(CI_BUILD)/top_check_bad_case.log
	grep -q '^FAIL channels between partitions at most 10.0 um (.* 15.504 ' $(CI_BUILD)/top_check_bad_case.log
	grep -q '^FAIL west SRAM of each pair mirrored (MY).*u_eye_2.u_sram_0.u_ram R0' $(CI_BUILD)/top_check_bad_case.log
	grep -q '^FAIL no cell or macro in the keep-out (1 found' $(CI_BUILD)/top_check_bad_case.log
	grep -q '^FAIL no supply shape below M8 in the keep-out (1 found: {VDD M5})' $(CI_BUILD)/top_check_bad_case.log
	grep -q '^FAIL PHY ports on the south edge on M3, every other port on the north edge on M5 (1 off: {clk_core' $(CI_BUILD)/top_check_bad_case.log
	@echo "PASS top-check-test: the top's floorplan check fails on each edit of the bad case"

# The check must fail on a placed partition with an open supply, a cell off its row, a constraint
# that matches nothing, an unconstrained output and negative slack, with nothing pending.
part-ci-test: part-place
	$(call audit_layout,part_bad,$(PART_RESULTS)/3_place,$(PART_SLOW_LIBS),$(abspath $(PART_SDC)) $(abspath tests/cases/bad_constraints.sdc),$(abspath $(PART_SHIFT_SDC)),place,tests/cases/bad_layout.tcl)
	python3 scripts/check_flow.py --level part --stage place --audit $(CI_BUILD)/part_bad_audit.log \
		--timing tests/cases/bad_timing.txt --logs $(PART_BUILD)/logs/asap7/tcal_part/base \
		--pending /dev/null > $(CI_BUILD)/part_bad_check.log; test $$? -eq 1
	cat $(CI_BUILD)/part_bad_check.log
	grep -A3 '^FAIL part_place_supply' $(CI_BUILD)/part_bad_check.log | grep -q 'DFF_[^ ]* VDD'
	grep -q '^FAIL part_place_placement' $(CI_BUILD)/part_bad_check.log
	grep -A3 '^FAIL part_place_constraints' $(CI_BUILD)/part_bad_check.log | grep -q phy_no_such_lane
	grep -A1 '^FAIL part_place_unconstrained' $(CI_BUILD)/part_bad_check.log | grep -q ci_bad_out
	grep -A1 '^FAIL part_place_slack' $(CI_BUILD)/part_bad_check.log | grep -q 'clk_core setup -12.5'

# The audit must fail on an endpoint that neither mode times: seq_abort, whose output budget the
# bad case takes away in both modes.
part-ci-budget-test: part-$(CI_PART_STAGE)
	$(call audit_layout,part_budget,$(CI_PART_DB),$(PART_SLOW_LIBS),$(abspath $(PART_SDC) tests/cases/drop_budget.sdc),$(abspath $(PART_SHIFT_SDC) tests/cases/drop_budget.sdc),$(CI_PART_STAGE))
	python3 scripts/check_flow.py --level part --stage $(CI_PART_STAGE) --audit $(CI_BUILD)/part_budget_audit.log \
		--timing $(CI_PART_TIMING) --logs $(PART_BUILD)/logs/asap7/tcal_part/base > $(CI_BUILD)/part_budget_check.log; test $$? -eq 1
	grep -A1 '^FAIL part_$(CI_PART_STAGE)_unconstrained' $(CI_BUILD)/part_budget_check.log
	grep -A1 '^FAIL part_$(CI_PART_STAGE)_unconstrained' $(CI_BUILD)/part_budget_check.log | grep -q ' 1 unconstrained endpoints: seq_abort$$'

# The top's pending rows on slack and hold are keyed by clock (top_final_slack:clk_wfwd*), so a final summary
# in which clk_core misses 25.0 ps of setup and 12.0 ps of hold must fail both, beside the write groups'
# forwarded clocks, which stay open; with those alone short, the check passes.
CI_SLACK_TEST := $(CI_BUILD)/slack_test
top-ci-slack-test:
	rm -rf $(CI_SLACK_TEST)
	mkdir -p $(CI_SLACK_TEST)/open $(CI_SLACK_TEST)/bad $(CI_SLACK_TEST)/logs
	cp tests/cases/top_final_route_clean.log $(CI_SLACK_TEST)/logs/5_2_route.log
	cp tests/cases/top_final_timing_open.txt $(CI_SLACK_TEST)/open/6_final_timing.txt
	cp tests/cases/top_final_timing_bad.txt $(CI_SLACK_TEST)/bad/6_final_timing.txt
	python3 scripts/check_flow.py --level top --stage final --audit tests/cases/top_final_audit_clean.log \
		--timing $(CI_SLACK_TEST)/open/6_final_timing.txt --logs $(CI_SLACK_TEST)/logs > $(CI_SLACK_TEST)/open.log \
		|| (cat $(CI_SLACK_TEST)/open.log; exit 1)
	cat $(CI_SLACK_TEST)/open.log
	grep -A1 '^OPEN top_final_slack$$' $(CI_SLACK_TEST)/open.log | grep -q 'clk_wfwd5_1 setup -1.9 ps (slow)  (pending: top_final_slack:clk_wfwd\*)'
	grep -q '^OPEN top_final_hold$$' $(CI_SLACK_TEST)/open.log
	python3 scripts/check_flow.py --level top --stage final --audit tests/cases/top_final_audit_clean.log \
		--timing $(CI_SLACK_TEST)/bad/6_final_timing.txt --logs $(CI_SLACK_TEST)/logs > $(CI_SLACK_TEST)/bad.log; test $$? -eq 1
	cat $(CI_SLACK_TEST)/bad.log
	grep -A1 '^FAIL top_final_slack$$' $(CI_SLACK_TEST)/bad.log | grep -q '^     clk_core setup -25.0 ps (slow)$$'
	grep -A1 '^FAIL top_final_hold$$' $(CI_SLACK_TEST)/bad.log | grep -q '^     clk_core hold -12.0 ps (slow)$$'
	grep -q '^top at final: 2 failed$$' $(CI_SLACK_TEST)/bad.log
	@echo "PASS top-ci-slack-test: clk_core short at the top fails beside the forwarded clocks' pending rows"

# EARLY SIGN-OFF
# The top's own target writes elsewhere; CI keeps both levels' runs under its folder.
part-early: part-$(CI_PART_STAGE)
	signoff run -j $(NUM_CORES) signoff/tcal_part.toml --early $(CI_PART_DB).def --out $(CI_BUILD)/early_part

ci-top-early: top-$(CI_TOP_STAGE)
	signoff run -j $(NUM_CORES) signoff/tcal_top.toml --early $(CI_TOP_DB).def --out $(CI_BUILD)/early_top

# EQUIVALENCE
# The last netlist of the flow, with the scan chains stitched, against the RTL. The RTL ties the
# scan outputs off, so they leave both sides, and scan_en is held low.
CI_PART_EQUIV := $(CI_BUILD)/equiv_part
CI_TOP_EQUIV := $(CI_BUILD)/equiv_top
PART_CLOCKS := clk_core phy_tsv_clk phy_tsv_clk_w0 phy_tsv_clk_w1 phy_rstrobe0 phy_rstrobe1 scan_clk

# write_netlist database,folder,ports left out of the copy
define write_netlist
	mkdir -p $(2)
	NETLIST_DB=$(1).odb NETLIST_OUT=$(2)/full.v NETLIST_COPY=$(2)/net.v NETLIST_DROP_PORTS='$(3)' \
	$(PNR_EXE) -exit scripts/write_netlist.tcl > $(2)/netlist.log 2>&1 || (tail -20 $(2)/netlist.log; exit 1)
endef

part-equiv: part-$(CI_PART_STAGE)
	$(call write_netlist,$(CI_PART_DB),$(CI_PART_EQUIV),scan_out*)
	$(call equivalence,$(CI_PART_EQUIV),tcal_part,$(abspath $(PART_RTL)),$(PART_SLOW_LIBS),$(PART_CLOCKS),scan_en=0,scan_out,$(PART_BUILD)/synth/stages)

# At the top the partitions stand as cells of their own timing views and are compared at their pins.
TOP_CLOCKS := clk_core scan_clk $(foreach phy,0 1 2 3 4 5 6 7,phy$(phy)_tsv_clk phy$(phy)_rstrobe0 phy$(phy)_rstrobe1)

top-equiv: top-$(CI_TOP_STAGE)
	$(call write_netlist,$(CI_TOP_DB),$(CI_TOP_EQUIV),scan_out*)
	$(call equivalence,$(CI_TOP_EQUIV),tcal_top,$(abspath $(TOP_RTL)),$(TOP_SLOW_LIBS) $(TOP_MACRO_SLOW_LIBS),$(TOP_CLOCKS),scan_en=0,scan_out,$(TOP_BUILD)/synth/stages)

# BENCH AT OTHER SLICE COUNTS
# The package reads TCAL_SLICES, so one define rebuilds the whole design at another count.
SLICE_COUNTS ?= 2 4
SLICE_TESTS ?= workload write_capture drift
SLICE_PERIOD_NS := 0.6666
BENCH_FILES = $(shell python3 scripts/bench_files.py designs/tcal_top.json)
BENCH_TOP = $(shell python3 -c "import json; print(json.load(open('designs/tcal_top.json'))['bench']['top'])")
# Kit cells that the RTL instantiates come from the platform's own models.
BENCH_CELLS := $(addprefix -v ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

bench-slices:
	$(MAKE) --no-print-directory -k $(addprefix bench-slices-,$(SLICE_COUNTS))

bench-slices-%:
	rm -rf $(CI_BUILD)/slices_$*
	mkdir -p $(CI_BUILD)/slices_$*
	verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(BENCH_TOP) +define+TCAL_SLICES=$* --Mdir $(CI_BUILD)/slices_$* -o bench $(BENCH_CELLS) $(BENCH_FILES) \
		> $(CI_BUILD)/slices_$*/build.log 2>&1 || (tail -20 $(CI_BUILD)/slices_$*/build.log; exit 1)
	status=0; for test in $(SLICE_TESTS); do \
		$(CI_BUILD)/slices_$*/bench $$(python3 scripts/bench_files.py designs/tcal_top.json --plusargs $$test) \
			+period_ns=$(SLICE_PERIOD_NS) > $(CI_BUILD)/slices_$*/$$test.log 2>&1; \
		if grep -qx 'BENCH PASS' $(CI_BUILD)/slices_$*/$$test.log && ! grep -q 'BENCH FAIL' $(CI_BUILD)/slices_$*/$$test.log; \
		then echo "slices $*, $$test: pass"; else echo "slices $*, $$test: FAIL"; tail -5 $(CI_BUILD)/slices_$*/$$test.log; status=1; fi; \
	done; exit $$status

# BENCH IN FOUR STATES
# Sign-off runs the testbench two-state; the same ten runs go through the four-state simulator here.
BENCH_RUNS = $(shell python3 -c "import json; [print(p.split()[0][6:]) for p in json.load(open('designs/tcal_top.json'))['bench']['plusargs']]")

bench-four-state:
	rm -rf $(CI_BUILD)/four_state
	mkdir -p $(CI_BUILD)/four_state
	printf '%s\n' $(addprefix -v ,$(filter %INVBUF_RVT_TT_201020.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))) $(BENCH_FILES) \
		> $(CI_BUILD)/four_state/files.f
	status=0; for test in $(BENCH_RUNS); do \
		log=$(CI_BUILD)/four_state/$$test.log; \
		$(call rtl_sim,$(CI_BUILD)/four_state/files.f,$(BENCH_TOP),$$log,$$(python3 scripts/bench_files.py designs/tcal_top.json --plusargs $$test | sed 's/+verilator[^ ]*//g')); \
		if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
		then echo "four states, $$test: pass"; else echo "four states, $$test: FAIL"; tail -5 $$log; status=1; fi; \
	done; exit $$status
