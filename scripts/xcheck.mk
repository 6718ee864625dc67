.PHONY: xcheck-part xcheck-top xcheck-test

XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_PART_NETLISTS := $(PART_FINAL_NETLIST)
XCHECK_TOP_NETLISTS := $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST) $(abspath model/fakeram_256x128.sv)

# RESET ORDERS
# Every run starts from X with all resets asserted. The core reset is released first by
# default, and the PHY resets first when the core reset is held for 40 clocks.
XCHECK_ORDERS := core_first phy_first
xcheck_order_args = $(if $(filter phy_first,$(1)),+core_reset_clocks=40)

# xcheck_bench level,folder,netlists
define xcheck_bench
	@for file in $(3); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	mkdir -p $(2)
	python3 scripts/xcheck_bench.py --level $(1) --platform $(PLATFORM_DIR) --out $(2) $(3)
endef

# xcheck_run folder,order: one simulation, its result kept for xcheck_judge
define xcheck_run
	rm -f $(1)/$(2).log $(1)/$(2).status
	$(call gate_sim,$(1)/files.f,xcheck_tb,$(1)/$(2).log,$(call xcheck_order_args,$(2))); echo $$? > $(1)/$(2).status
	@echo "$(2):"; grep -E '^(FAIL|resets|checked|xcheck)' $(1)/$(2).log || tail -5 $(1)/$(2).log

endef

# A run passes only with exit status 0 and its own closing line.
define xcheck_judge
	@failed=0; for order in $(XCHECK_ORDERS); do \
		if test "$$(cat $(1)/$$order.status)" = 0 && grep -q '^xcheck passed' $(1)/$$order.log; then \
			echo "PASS $(notdir $(1)) $$order"; else echo "FAIL $(notdir $(1)) $$order (see $(1)/$$order.log)"; failed=1; fi; \
	done; exit $$failed
endef

# PARTITION
xcheck-part:
	$(call xcheck_bench,part,$(XCHECK_BUILD)/part,$(XCHECK_PART_NETLISTS))
	$(foreach order,$(XCHECK_ORDERS),$(call xcheck_run,$(XCHECK_BUILD)/part,$(order)))
	$(call xcheck_judge,$(XCHECK_BUILD)/part)

# TOP
# The top runs at gate level with the partition's netlist in all eight places. On the top's
# netlist after global route this took about 11 s and 1.4 GB a run.
xcheck-top:
	$(call xcheck_bench,top,$(XCHECK_BUILD)/top,$(XCHECK_TOP_NETLISTS))
	$(foreach order,$(XCHECK_ORDERS),$(call xcheck_run,$(XCHECK_BUILD)/top,$(order)))
	$(call xcheck_judge,$(XCHECK_BUILD)/top)

# BAD INPUT
# A copy of the partition in which the flop behind seq_ready has lost its core reset. That flop
# holds its value when idle, so it stays X. Flops that reload every cycle, such as the one
# behind ctl_rd_valid, clear themselves from idle inputs and would not show the fault.
XCHECK_TEST := $(XCHECK_BUILD)/test

xcheck-test:
	@test -f $(PART_FINAL_NETLIST) || { echo "FAIL $(PART_FINAL_NETLIST) is missing"; exit 1; }
	mkdir -p $(XCHECK_TEST)
	python3 tests/cases/xcheck_drop_reset.py $(PART_FINAL_NETLIST) $(XCHECK_TEST)/tcal_part_unreset.v \
		--port seq_ready --reset u_rst_core_core
	$(call xcheck_bench,part,$(XCHECK_TEST),$(XCHECK_TEST)/tcal_part_unreset.v)
	$(call xcheck_run,$(XCHECK_TEST),core_first)
	test "$$(cat $(XCHECK_TEST)/core_first.status)" != 0
	grep -q '^FAIL seq_ready (handshake) unknown from' $(XCHECK_TEST)/core_first.log
	grep -q ', 1 failing$$' $(XCHECK_TEST)/core_first.log
	@echo "PASS the check fails on the partition with seq_ready's flop left without reset"
