.PHONY: output-groups output-groups-test output-groups-slack-test

OUTPUT_GROUPS_SIGNOFF ?= $(BUILD)/signoff/tcal_top
OUTPUT_GROUPS_BUILD := $(BUILD)/output_groups

# Worst slack of each group of the top's outputs by mode and corner, read from the top's sign-off run,
# since a pending row on an output item (the write groups' rows at func SS) covers every output of the
# top at that mode and corner. Negative slack fails, but in the write groups at func SS while their rows stand.
output-groups:
	mkdir -p $(OUTPUT_GROUPS_BUILD)
	python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_SIGNOFF) > $(OUTPUT_GROUPS_BUILD)/output_groups.txt; \
		status=$$?; cat $(OUTPUT_GROUPS_BUILD)/output_groups.txt; exit $$status

# The table must refuse a slack line that it does not understand.
output-groups-test: output-groups-slack-test
	test -f $(OUTPUT_GROUPS_SIGNOFF)/timing/func/SS/sta.tsv
	mkdir -p $(OUTPUT_GROUPS_BUILD)/test/timing/func/SS
	sed -f tests/cases/output_groups_bad.sed $(OUTPUT_GROUPS_SIGNOFF)/timing/func/SS/sta.tsv \
		> $(OUTPUT_GROUPS_BUILD)/test/timing/func/SS/sta.tsv
	! python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_BUILD)/test > $(OUTPUT_GROUPS_BUILD)/test.log 2>&1
	cat $(OUTPUT_GROUPS_BUILD)/test.log
	grep -q "slack line not understood" $(OUTPUT_GROUPS_BUILD)/test.log
	@echo "PASS output-groups-test: a slack line of an unknown kind fails the table"

# output_groups_tables folder,sed scripts at func SS,sed scripts elsewhere: own test tables of every mode and
# corner, from tests/cases/output_groups_{func,shift}.tsv
define output_groups_tables
	rm -rf $(1)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,mkdir -p $(1)/timing/$(mode)/$(corner); \
		cat tests/cases/output_groups_$(mode).tsv $(foreach sed,$(if $(filter func/SS,$(mode)/$(corner)),$(2),$(3)),| sed -f $(sed)) \
		> $(1)/timing/$(mode)/$(corner)/sta.tsv;))
endef

# Own tables in which the write groups miss at func SS, as the pending rows say, must pass with those
# misses printed; ctl0_rd_valid 20 ps short of setup and hold at every corner must fail, and so must the
# write groups short at TT, which no row covers.
output-groups-slack-test:
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_pass,tests/cases/output_groups_write_miss.sed,)
	python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_BUILD)/slack_pass > $(OUTPUT_GROUPS_BUILD)/slack_pass.log 2>&1 \
		|| (cat $(OUTPUT_GROUPS_BUILD)/slack_pass.log; exit 1)
	grep -E '^(OPEN|FAIL|output groups)' $(OUTPUT_GROUPS_BUILD)/slack_pass.log
	grep -q '^OPEN PHY write data func SS setup -1.9 ps' $(OUTPUT_GROUPS_BUILD)/slack_pass.log
	grep -q '^OPEN PHY write valid func SS hold -2.6 ps' $(OUTPUT_GROUPS_BUILD)/slack_pass.log
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_ctl,tests/cases/output_groups_write_miss.sed tests/cases/output_groups_ctl_miss.sed,tests/cases/output_groups_ctl_miss.sed)
	python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_BUILD)/slack_ctl > $(OUTPUT_GROUPS_BUILD)/slack_ctl.log 2>&1; test $$? -eq 1
	grep -E '^(OPEN|FAIL|output groups)|^controller' $(OUTPUT_GROUPS_BUILD)/slack_ctl.log
	for corner in SS TT FF; do for kind in setup hold; do \
		grep -q "^FAIL controller func $$corner $$kind -20.0 ps" $(OUTPUT_GROUPS_BUILD)/slack_ctl.log || exit 1; done; done
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_tt,tests/cases/output_groups_write_miss.sed,)
	sed -f tests/cases/output_groups_write_miss.sed tests/cases/output_groups_func.tsv > $(OUTPUT_GROUPS_BUILD)/slack_tt/timing/func/TT/sta.tsv
	python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_BUILD)/slack_tt > $(OUTPUT_GROUPS_BUILD)/slack_tt.log 2>&1; test $$? -eq 1
	grep -E '^(OPEN|FAIL|output groups)' $(OUTPUT_GROUPS_BUILD)/slack_tt.log
	grep -q '^FAIL PHY write data func TT setup -1.9 ps' $(OUTPUT_GROUPS_BUILD)/slack_tt.log
	@echo "PASS output-groups-slack-test: negative slack outside the write groups at func SS fails the table"
