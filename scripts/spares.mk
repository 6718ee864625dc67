.PHONY: spare-list spare-list-test

SPARE_LOGS := $(BUILD)/spares
SPARE_TEST := $(BUILD)/spares_test

# spare_list database,list,log: the list of a layout's spare cells, refused where one is unplaced or untied
define spare_list
	@mkdir -p $(dir $(2)) $(dir $(3))
	SPARE_DB=$(1) SPARE_CSV=$(2) $(PNR_EXE) -exit scripts/spare_list.tcl > $(3) 2>&1 || (tail -40 $(3); exit 1)
	grep '^PASS' $(3)
endef

# HAND-OFF LISTS
$(HANDOFF)/part/tcal_part_spares.csv: $(PART_STAMPS)/final.done scripts/spare_list.tcl
	$(call spare_list,$(PART_RESULTS)/6_final.odb,$@,$(SPARE_LOGS)/tcal_part_spares.log)

$(HANDOFF)/top/tcal_top_spares.csv: $(TOP_STAMPS)/final.done scripts/spare_list.tcl
	$(call spare_list,$(TOP_RESULTS)/6_final.odb,$@,$(SPARE_LOGS)/tcal_top_spares.log)

spare-list: $(HANDOFF)/part/tcal_part_spares.csv $(HANDOFF)/top/tcal_top_spares.csv

# TEST
# The test adds spares to the partition's placed layout with a group of its own, then takes the tie
# off one input and the place of one flop, and last removes every spare. The flow takes its settings
# from each level's config.mk.
SPARE_TEST_SETTINGS := SPARE_CELLS='NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R \
	AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R' SPARE_TIE_CELL=TIELOx1_ASAP7_75t_R SPARE_PERCENT=1 \
	SPARE_EDGE_ROWS='8 1' SPARE_CLOCK_PORT=clk_core

spare-list-test: $(PART_STAMPS)/place.done
	rm -rf $(SPARE_TEST)
	mkdir -p $(SPARE_TEST)
	$(SPARE_TEST_SETTINGS) SPARE_SOURCE_DB=$(PART_RESULTS)/3_place.odb SPARE_TEST_DIR=$(SPARE_TEST) \
		$(PNR_EXE) -exit tests/cases/spare_list_bad.tcl > $(SPARE_TEST)/cases.log 2>&1 \
		|| (tail -20 $(SPARE_TEST)/cases.log; exit 1)
	grep 'FLW-0994' $(SPARE_TEST)/cases.log
	$(call spare_list,$(SPARE_TEST)/good.odb,$(SPARE_TEST)/good.csv,$(SPARE_TEST)/good.log)
	SPARE_DB=$(SPARE_TEST)/bad.odb SPARE_CSV=$(SPARE_TEST)/bad.csv $(PNR_EXE) -exit scripts/spare_list.tcl \
		> $(SPARE_TEST)/bad.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(SPARE_TEST)/bad.log
	grep -qx 'FAIL spare_0_NAND2x1 pin A: not tied' $(SPARE_TEST)/bad.log
	grep -qx 'FAIL spare_1_SDFHx1 (SDFHx1_ASAP7_75t_R): unplaced' $(SPARE_TEST)/bad.log
	test ! -e $(SPARE_TEST)/bad.csv
	SPARE_DB=$(SPARE_TEST)/none.odb SPARE_CSV=$(SPARE_TEST)/none.csv $(PNR_EXE) -exit scripts/spare_list.tcl \
		> $(SPARE_TEST)/none.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(SPARE_TEST)/none.log
	grep -qx 'FAIL tcal_part: no spare cells (no instance named spare_\*)' $(SPARE_TEST)/none.log
	test ! -e $(SPARE_TEST)/none.csv
	@echo "PASS spare-list-test: the list refuses an untied input, an unplaced spare and a layout without spares"
