.PHONY: xcheck-part xcheck-top xcheck-test

XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_PART_NETLISTS := $(PART_FINAL_NETLIST)
XCHECK_TOP_NETLISTS := $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST) $(abspath model/fakeram_256x128.sv)

# RUNS
# Every run starts from X with all resets asserted. The core reset is released first by
# default, the PHY resets first when the core reset is held for 40 clocks, and the third run
# holds every ready input at 0 as well.
XCHECK_RUNS := core_first phy_first ready_low
xcheck_run_args = $(if $(filter phy_first,$(1)),+core_reset_clocks=40)$(if $(filter ready_low,$(1)),+ready_low)

# xcheck_bench level,folder,netlists
define xcheck_bench
	@for file in $(3); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	mkdir -p $(2)
	python3 scripts/xcheck_bench.py --level $(1) --platform $(PLATFORM_DIR) --out $(2) $(3)
endef

# xcheck_run folder,run: one simulation, its result kept for xcheck_judge
define xcheck_run
	rm -f $(1)/$(2).log $(1)/$(2).status
	$(call gate_sim,$(1)/files.f,xcheck_tb,$(1)/$(2).log,$(call xcheck_run_args,$(2))); echo $$? > $(1)/$(2).status
	@echo "$(2):"; grep -E '^(FAIL|resets|checked|xcheck)' $(1)/$(2).log || tail -5 $(1)/$(2).log

endef

# A run passes only with exit status 0 and its own closing line.
define xcheck_judge
	@failed=0; for run in $(XCHECK_RUNS); do \
		if test "$$(cat $(1)/$$run.status)" = 0 && grep -q '^xcheck passed' $(1)/$$run.log; then \
			echo "PASS $(notdir $(1)) $$run"; else echo "FAIL $(notdir $(1)) $$run (see $(1)/$$run.log)"; failed=1; fi; \
	done; exit $$failed
endef

# PARTITION
xcheck-part:
	$(call xcheck_bench,part,$(XCHECK_BUILD)/part,$(XCHECK_PART_NETLISTS))
	$(foreach run,$(XCHECK_RUNS),$(call xcheck_run,$(XCHECK_BUILD)/part,$(run)))
	$(call xcheck_judge,$(XCHECK_BUILD)/part)

# TOP
# The top runs at gate level with the partition's netlist in all eight places. On the top's
# netlist after global route this took about 11 s and 1.4 GB a run.
xcheck-top:
	$(call xcheck_bench,top,$(XCHECK_BUILD)/top,$(XCHECK_TOP_NETLISTS))
	$(foreach run,$(XCHECK_RUNS),$(call xcheck_run,$(XCHECK_BUILD)/top,$(run)))
	$(call xcheck_judge,$(XCHECK_BUILD)/top)

# BAD INPUT
# Two copies of the partition, each with one flop's core reset removed. The flop behind seq_ready
# holds its value when idle, so it stays X in the default run. The flop behind ctl_rd_valid
# unloads itself while ctl_rd_ready is 1, so its fault shows only in the run with the readies at
# 0. A flop that reloads from an idle input every cycle, such as the one behind cfg_rsp_valid,
# is known after one clock with or without its reset, and no run can tell.
XCHECK_TEST := $(XCHECK_BUILD)/test

# xcheck_unreset port,run
define xcheck_unreset
	python3 tests/cases/xcheck_drop_reset.py $(PART_FINAL_NETLIST) $(XCHECK_TEST)/$(1)/tcal_part.v \
		--port $(1) --reset u_rst_core_core
	$(call xcheck_bench,part,$(XCHECK_TEST)/$(1),$(XCHECK_TEST)/$(1)/tcal_part.v)
	$(call xcheck_run,$(XCHECK_TEST)/$(1),$(2))
	test "$$(cat $(XCHECK_TEST)/$(1)/$(2).status)" != 0
	grep -q '^FAIL $(1) (.*) unknown from' $(XCHECK_TEST)/$(1)/$(2).log
	grep -q ', 1 failing$$' $(XCHECK_TEST)/$(1)/$(2).log
	@echo "PASS the check fails on the partition with the flop behind $(1) left without reset"

endef

xcheck-test:
	@test -f $(PART_FINAL_NETLIST) || { echo "FAIL $(PART_FINAL_NETLIST) is missing"; exit 1; }
	mkdir -p $(XCHECK_TEST)/seq_ready $(XCHECK_TEST)/ctl_rd_valid
	$(call xcheck_unreset,seq_ready,core_first)
	$(call xcheck_unreset,ctl_rd_valid,ready_low)
