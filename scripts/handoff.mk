.PHONY: handoff handoff-test

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TEST := $(BUILD)/handoff_test
HANDOFF_FILES :=

# Every extraction reads the kit's one rule file, which has no corners.
HANDOFF_SAME_RC := (parasitics equal at every corner)

# handoff_file path,source,stage,prerequisites: a file of the folder copied from its source
define handoff_file
HANDOFF_FILES += $(1)
HANDOFF_SOURCE_$(1) := $(strip $(2))
HANDOFF_STAGE_$(1) := $(3)
$(HANDOFF)/$(1): $(4)
	@mkdir -p $$(@D)
	cp $(strip $(2)) $$@
endef

# handoff_made path,source,stage: a file of the folder that a rule below writes, or a log of one
define handoff_made
HANDOFF_FILES += $(1)
HANDOFF_SOURCE_$(1) := $(strip $(2))
HANDOFF_STAGE_$(1) := $(3)
endef

# PARTITION
$(eval $(call handoff_file,part/tcal_part.odb,$(PART_RESULTS)/6_final.odb,part 6_final,$(PART_STAMPS)/final.done))
$(eval $(call handoff_file,part/tcal_part.gds,$(PART_BUILD)/final/tcal_part.gds,part 6_final,$(PART_STAMPS)/final.done))
$(eval $(call handoff_file,part/tcal_part.def,$(PART_BUILD)/final/tcal_part.def,part 6_final,$(PART_STAMPS)/final.done))
$(eval $(call handoff_file,part/tcal_part.v,$(PART_FINAL_NETLIST),part 6_final,$(PART_STAMPS)/final.done))
$(eval $(call handoff_made,part/tcal_part_phys.v,$(PART_RESULTS)/6_final.odb,part 6_final with physical cells))
$(eval $(call handoff_file,part/tcal_part.lef,$(PART_VIEWS)/tcal_part.lef,part abstract slow,$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part_ss.lib,$(PART_VIEWS)/tcal_part_slow.lib,part abstract slow,$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part_tt.lib,$(PART_VIEWS)/tcal_part_typical.lib,part abstract typical,$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part_ff.lib,$(PART_VIEWS)/tcal_part_fast.lib,part abstract fast,$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part_ss.spef,$(PART_VIEWS)/tcal_part_slow.spef,part abstract slow $(HANDOFF_SAME_RC),$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part_tt.spef,$(PART_VIEWS)/tcal_part_typical.spef,part abstract typical $(HANDOFF_SAME_RC),$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part_ff.spef,$(PART_VIEWS)/tcal_part_fast.spef,part abstract fast $(HANDOFF_SAME_RC),$(PART_STAMPS)/abstract.done))
$(eval $(call handoff_file,part/tcal_part.func.sdc,$(PART_SDC),repository,$(PART_SDC)))
$(eval $(call handoff_file,part/tcal_part.shift.sdc,$(PART_SHIFT_SDC),repository,$(PART_SHIFT_SDC)))

# TOP
$(eval $(call handoff_file,top/tcal_top.odb,$(TOP_RESULTS)/6_final.odb,top 6_final,$(TOP_STAMPS)/final.done))
$(eval $(call handoff_file,top/tcal_top.gds,$(TOP_BUILD)/final/tcal_top.gds,top 6_final with the partition merged (SRAMs as empty cells),$(TOP_STAMPS)/final.done))
$(eval $(call handoff_file,top/tcal_top.def,$(TOP_BUILD)/final/tcal_top.def,top 6_final,$(TOP_STAMPS)/final.done))
$(eval $(call handoff_file,top/tcal_top.v,$(TOP_FINAL_NETLIST),top 6_final,$(TOP_STAMPS)/final.done))
$(eval $(call handoff_made,top/tcal_top_phys.v,$(TOP_RESULTS)/6_final.odb,top 6_final with physical cells))
$(eval $(call handoff_file,top/tcal_top_ss.spef,$(call top_final_spef,slow),top 6_final slow $(HANDOFF_SAME_RC),$(TOP_STAMPS)/final.done))
$(eval $(call handoff_file,top/tcal_top_tt.spef,$(call top_final_spef,slow),top 6_final typical $(HANDOFF_SAME_RC),$(TOP_STAMPS)/final.done))
$(eval $(call handoff_file,top/tcal_top_ff.spef,$(call top_final_spef,fast),top 6_final fast $(HANDOFF_SAME_RC),$(TOP_STAMPS)/final.done))
$(eval $(call handoff_file,top/tcal_top.func.sdc,$(TOP_SDC),repository,$(TOP_SDC)))
$(eval $(call handoff_file,top/tcal_top.shift.sdc,$(TOP_SHIFT_SDC),repository,$(TOP_SHIFT_SDC)))

# SRAM
$(eval $(call handoff_file,sram/fakeram_256x128.lef,$(PLATFORM_DIR)/lef/fakeram_256x128.lef,kit,$(PLATFORM_DIR)/lef/fakeram_256x128.lef))
$(eval $(call handoff_file,sram/fakeram_256x128.lib,$(TOP_SRAM_LIB),kit,$(TOP_SRAM_LIB)))
$(eval $(call handoff_file,sram/model/fakeram_256x128.sv,model/fakeram_256x128.sv,repository,model/fakeram_256x128.sv))
$(eval $(call handoff_file,sram/rtl/tcal_sram_256x128.sv,rtl/tcal_sram_256x128.sv,repository,rtl/tcal_sram_256x128.sv))

# PHY
$(eval $(call handoff_file,phy/tb/tcal_phy_model.sv,tb/tcal_phy_model.sv,repository,tb/tcal_phy_model.sv))
$(eval $(call handoff_made,phy/phy_pin_timing.txt,$(TOP_SDC),generated from the top func SDC))

# LANE SKEW
# make lane-skew runs again with its tables and logs in the folder, and the tables are copied beside.
HANDOFF_LANE_SKEW := $(HANDOFF_LOGS)/lane_skew
# The run also writes the top SDC that it times with (budgets on the partitions' pins).
HANDOFF_LANE_SKEW_RUN := $(foreach corner,slow fast,$(foreach type,csv txt log,$(HANDOFF_LANE_SKEW)/lane_skew_top_$(corner).$(type))) \
	$(HANDOFF_LANE_SKEW)/lane_skew_top.sdc
$(foreach table,slow.csv slow.txt fast.csv fast.txt,$(eval $(call handoff_file,lane_skew/lane_skew_top_$(table),\
$(HANDOFF_LANE_SKEW)/lane_skew_top_$(table),top lane skew $(basename $(table)),$(HANDOFF_LANE_SKEW)/lane_skew_top_$(table))))
$(foreach file,$(HANDOFF_LANE_SKEW_RUN),$(eval $(call handoff_made,logs/lane_skew/$(notdir $(file)),make lane-skew,top lane skew)))

# SPARE CELLS
# Written by scripts/spares.mk from each final layout.
$(eval $(call handoff_made,part/tcal_part_spares.csv,$(PART_RESULTS)/6_final.odb,part 6_final spare cells))
$(eval $(call handoff_made,top/tcal_top_spares.csv,$(TOP_RESULTS)/6_final.odb,top 6_final spare cells))

# LOGS
$(eval $(call handoff_made,logs/tcal_part_phys.log,scripts/write_phys_netlist.tcl,log))
$(eval $(call handoff_made,logs/tcal_top_phys.log,scripts/write_phys_netlist.tcl,log))

# WRITTEN VIEWS
$(HANDOFF)/part/tcal_part_phys.v: $(PART_STAMPS)/final.done scripts/write_phys_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	NETLIST_DB=$(PART_RESULTS)/6_final.odb NETLIST_OUT=$@ \
	$(PNR_EXE) -exit scripts/write_phys_netlist.tcl > $(HANDOFF_LOGS)/tcal_part_phys.log 2>&1 \
		|| (rm -f $@; tail -20 $(HANDOFF_LOGS)/tcal_part_phys.log; exit 1)

$(HANDOFF)/top/tcal_top_phys.v: $(TOP_STAMPS)/final.done scripts/write_phys_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	NETLIST_DB=$(TOP_RESULTS)/6_final.odb NETLIST_OUT=$@ \
	$(PNR_EXE) -exit scripts/write_phys_netlist.tcl > $(HANDOFF_LOGS)/tcal_top_phys.log 2>&1 \
		|| (rm -f $@; tail -20 $(HANDOFF_LOGS)/tcal_top_phys.log; exit 1)

$(HANDOFF)/phy/phy_pin_timing.txt: $(TOP_SDC) $(TOP_STAMPS)/final.done scripts/phy_pin_timing.py
	@mkdir -p $(@D)
	python3 scripts/phy_pin_timing.py --sdc $(TOP_SDC) --netlist $(TOP_FINAL_NETLIST) --out $@

# A failed run leaves no table behind, or the next call would take it as made.
$(HANDOFF_LANE_SKEW_RUN) &: $(TOP_STAMPS)/final.done $(PART_STAMPS)/final.done scripts/lane_skew.mk scripts/lane_skew.tcl \
		scripts/flat_load.tcl $(TOP_SDC)
	$(MAKE) --no-print-directory lane-skew LANE_SKEW_BUILD=$(HANDOFF_LANE_SKEW) || (rm -f $(HANDOFF_LANE_SKEW_RUN); exit 1)

# FOLDER AND MANIFEST
handoff: part-abstract top-final $(addprefix $(HANDOFF)/,$(filter-out logs/%,$(HANDOFF_FILES)))
	@{ $(foreach file,$(HANDOFF_FILES),printf '%s\t%s\t%s\n' '$(file)' '$(HANDOFF_STAGE_$(file))' '$(HANDOFF_SOURCE_$(file))';) } \
		| python3 scripts/handoff_manifest.py --root $(HANDOFF)
	@head -4 $(HANDOFF)/MANIFEST.tsv

# The manifest must refuse a list naming a missing file, an empty file and a folder with a file
# nobody listed; the PHY table must refuse constraints that leave the read groups' die ports out.
handoff-test: $(TOP_STAMPS)/final.done
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)/folder/part $(HANDOFF_TEST)/folder/top
	echo 'VERSION 5.8 ;' > $(HANDOFF_TEST)/folder/part/tcal_part.lef
	touch $(HANDOFF_TEST)/folder/part/tcal_part.v
	echo 'stray' > $(HANDOFF_TEST)/folder/top/tcal_top_old.gds
	python3 scripts/handoff_manifest.py --root $(HANDOFF_TEST)/folder --list tests/cases/handoff_missing_file.tsv \
		> $(HANDOFF_TEST)/manifest.log 2>&1; test $$? -eq 1
	cat $(HANDOFF_TEST)/manifest.log
	grep -qx 'FAIL top/tcal_top.gds: missing' $(HANDOFF_TEST)/manifest.log
	grep -qx 'FAIL part/tcal_part.v: empty' $(HANDOFF_TEST)/manifest.log
	grep -qx 'FAIL top/tcal_top_old.gds: in the folder but not listed' $(HANDOFF_TEST)/manifest.log
	test ! -e $(HANDOFF_TEST)/folder/MANIFEST.tsv
	sed -f tests/cases/handoff_phy_no_delay.sed $(TOP_SDC) > $(HANDOFF_TEST)/no_die_delay.sdc
	python3 scripts/phy_pin_timing.py --sdc $(HANDOFF_TEST)/no_die_delay.sdc --netlist $(TOP_FINAL_NETLIST) \
		--out $(HANDOFF_TEST)/phy_pin_timing.txt > $(HANDOFF_TEST)/phy_pin_timing.log 2>&1; test $$? -eq 1
	cat $(HANDOFF_TEST)/phy_pin_timing.log
	test $$(grep -c '^FAIL phy[0-7]_rdie[01]\[2:0\] (input): no input delay' $(HANDOFF_TEST)/phy_pin_timing.log) -eq 16
	test ! -e $(HANDOFF_TEST)/phy_pin_timing.txt
	@echo "PASS handoff-test: the manifest and the PHY table refuse their bad inputs"
