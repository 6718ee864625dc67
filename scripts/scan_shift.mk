# SCAN SHIFT
.PHONY: scan-shift-part scan-shift-top scan-shift-test

SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_SHIFT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_SRAM_MODEL := model/fakeram_256x128.sv

# scan_shift folder,top,netlists,shift_sdc,chains,macro_models: trace, simulate and compare; the
# verdict is left in folder/check.rc
define scan_shift
	rm -f $(1)/sim.log $(1)/sim.rc $(1)/check.rc $(1)/result.txt
	$(SCAN_SHIFT) prepare --out $(1) --top $(2) $(addprefix --netlist ,$(3)) --sdc $(4) --chains $(5) \
		$(addprefix --macro ,$(6)) --models $(SCAN_SHIFT_MODELS)
	$(call gate_sim,$(1)/files.f,scan_shift_tb,$(1)/sim.log,+stimulus=$(1)/stimulus.mem +response=$(1)/response.txt); echo $$? > $(1)/sim.rc
	$(SCAN_SHIFT) check --out $(1) --log $(1)/sim.log --status $(1)/sim.rc > $(1)/result.txt; echo $$? > $(1)/check.rc
	cat $(1)/result.txt
endef

scan-shift-part:
	$(call scan_shift,$(SCAN_SHIFT_DIR)/part,tcal_part,$(PART_FINAL_NETLIST),$(PART_SHIFT_SDC),4)
	test "$$(cat $(SCAN_SHIFT_DIR)/part/check.rc)" = 0

scan-shift-top:
	$(call scan_shift,$(SCAN_SHIFT_DIR)/top,tcal_top,$(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST),$(TOP_SHIFT_SDC),36,$(SCAN_SHIFT_SRAM_MODEL))
	test "$$(cat $(SCAN_SHIFT_DIR)/top/check.rc)" = 0

# BROKEN CHAINS
# Each edit must change exactly one line of the partition, and the check must then fail on one
# chain alone. A cut scan input must show in the trace and in simulation. A stopped clock leaves
# the trace intact and must show in simulation alone.
SCAN_SHIFT_BROKEN := $(SCAN_SHIFT_DIR)/broken

# scan_shift_broken name,edit: the partition edited by a sed script and checked, expecting one failed chain
define scan_shift_broken
	mkdir -p $(SCAN_SHIFT_BROKEN)/$(1)
	sed -f $(2) $(PART_FINAL_NETLIST) > $(SCAN_SHIFT_BROKEN)/$(1)/tcal_part.v
	test "$$(diff $(PART_FINAL_NETLIST) $(SCAN_SHIFT_BROKEN)/$(1)/tcal_part.v | grep -c '^>')" = 1
	$(call scan_shift,$(SCAN_SHIFT_BROKEN)/$(1),tcal_part,$(SCAN_SHIFT_BROKEN)/$(1)/tcal_part.v,$(PART_SHIFT_SDC),4)
	test "$$(cat $(SCAN_SHIFT_BROKEN)/$(1)/check.rc)" = 1
	test "$$(grep -c '^PASS scan_in' $(SCAN_SHIFT_BROKEN)/$(1)/result.txt)" = 3
	grep -q -F 'summary: tcal_part: 3 of 4 chains pass' $(SCAN_SHIFT_BROKEN)/$(1)/result.txt
endef

scan-shift-test:
	test -f $(PART_FINAL_NETLIST) || { echo "FAIL $(PART_FINAL_NETLIST) is missing"; exit 1; }
	$(call scan_shift_broken,cut,tests/cases/scan_broken_chain.sed)
	grep '^FAIL scan_in' $(SCAN_SHIFT_BROKEN)/cut/result.txt | grep -F 'trace: SI of' | grep -F 'u_compare.err[23]' \
		| grep -F 'unknown bits' | grep -q -F 'follows the pattern at no delay'
	$(call scan_shift_broken,clock,tests/cases/scan_broken_chain.clock.sed)
	grep '^FAIL scan_in' $(SCAN_SHIFT_BROKEN)/clock/result.txt | grep -v -F 'trace:' | grep -q -F 'unknown bits'
	@echo "scan-shift-test: the check fails on both broken chains as it must"
