.PHONY: output-groups output-groups-test output-groups-slack-test

OUTPUT_GROUPS_SIGNOFF ?= $(BUILD)/signoff/tcal_top
OUTPUT_GROUPS_BUILD := $(BUILD)/output_groups

# Worst slack of each group of the top's outputs by mode and corner, read from the top's sign-off run,
# since a pending row on an output item (the write groups' rows at func SS) covers every output of the
# top at that mode and corner. Negative slack fails, but in the write groups at func SS while their rows stand
# and list figures that the slack, to 0.1 ps, does not fall below.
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

# Own tables in which the write groups miss at func SS, as far as own pending rows list, must pass with
# those misses printed; ctl0_rd_valid 20 ps short of setup and hold at every corner must fail, and so must
# the write groups short at TT, which no row covers. Tables at release 1.2's worst figures must fail
# against rows that list release 1.1's, on the data lanes' hold and write valid's, and rows that list
# no figures must fail.
OUTPUT_GROUPS_TEST = python3 scripts/output_groups.py --pending tests/cases/output_groups_pending
output-groups-slack-test:
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_pass,tests/cases/output_groups_write_miss.sed,)
	$(OUTPUT_GROUPS_TEST) --signoff $(OUTPUT_GROUPS_BUILD)/slack_pass > $(OUTPUT_GROUPS_BUILD)/slack_pass.log 2>&1 \
		|| (cat $(OUTPUT_GROUPS_BUILD)/slack_pass.log; exit 1)
	grep -E '^(OPEN|FAIL|output groups)' $(OUTPUT_GROUPS_BUILD)/slack_pass.log
	grep -q '^OPEN PHY write data func SS setup -1.9 ps' $(OUTPUT_GROUPS_BUILD)/slack_pass.log
	grep -q '^OPEN PHY write valid func SS hold -2.6 ps' $(OUTPUT_GROUPS_BUILD)/slack_pass.log
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_ctl,tests/cases/output_groups_write_miss.sed tests/cases/output_groups_ctl_miss.sed,tests/cases/output_groups_ctl_miss.sed)
	$(OUTPUT_GROUPS_TEST) --signoff $(OUTPUT_GROUPS_BUILD)/slack_ctl > $(OUTPUT_GROUPS_BUILD)/slack_ctl.log 2>&1; test $$? -eq 1
	grep -E '^(OPEN|FAIL|output groups)|^controller' $(OUTPUT_GROUPS_BUILD)/slack_ctl.log
	for corner in SS TT FF; do for kind in setup hold; do \
		grep -q "^FAIL controller func $$corner $$kind -20.0 ps" $(OUTPUT_GROUPS_BUILD)/slack_ctl.log || exit 1; done; done
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_tt,tests/cases/output_groups_write_miss.sed,)
	sed -f tests/cases/output_groups_write_miss.sed tests/cases/output_groups_func.tsv > $(OUTPUT_GROUPS_BUILD)/slack_tt/timing/func/TT/sta.tsv
	$(OUTPUT_GROUPS_TEST) --signoff $(OUTPUT_GROUPS_BUILD)/slack_tt > $(OUTPUT_GROUPS_BUILD)/slack_tt.log 2>&1; test $$? -eq 1
	grep -E '^(OPEN|FAIL|output groups)' $(OUTPUT_GROUPS_BUILD)/slack_tt.log
	grep -q '^FAIL PHY write data func TT setup -1.9 ps' $(OUTPUT_GROUPS_BUILD)/slack_tt.log
	$(call output_groups_tables,$(OUTPUT_GROUPS_BUILD)/slack_1_2,tests/cases/output_groups_release_1_2.sed,)
	python3 scripts/output_groups.py --pending tests/cases/output_groups_pending_1_1 --signoff $(OUTPUT_GROUPS_BUILD)/slack_1_2 \
		> $(OUTPUT_GROUPS_BUILD)/slack_1_2.log 2>&1; test $$? -eq 1
	grep -E '^(OPEN|FAIL|output groups)' $(OUTPUT_GROUPS_BUILD)/slack_1_2.log
	grep -q '^OPEN PHY write data func SS setup -1.4 ps, listed -1.9 ps' $(OUTPUT_GROUPS_BUILD)/slack_1_2.log
	grep -q '^FAIL PHY write data func SS hold -5.1 ps, worse than the -2.6 ps' $(OUTPUT_GROUPS_BUILD)/slack_1_2.log
	grep -q '^FAIL PHY write valid func SS hold -4.4 ps, worse than the -0.6 ps' $(OUTPUT_GROUPS_BUILD)/slack_1_2.log
	grep -q '^output groups: 2 failed' $(OUTPUT_GROUPS_BUILD)/slack_1_2.log
	python3 scripts/output_groups.py --pending tests/cases/output_groups_pending_no_figures --signoff $(OUTPUT_GROUPS_BUILD)/slack_pass \
		> $(OUTPUT_GROUPS_BUILD)/slack_no_figures.log 2>&1; test $$? -eq 1
	grep -E '^(OPEN|FAIL|output groups)' $(OUTPUT_GROUPS_BUILD)/slack_no_figures.log
	grep -q '^FAIL PHY write data func SS setup -1.9 ps: the pending row tcal_top:slack:output_setup/func/SS lists no figures' \
		$(OUTPUT_GROUPS_BUILD)/slack_no_figures.log
	@echo "PASS output-groups-slack-test: negative slack outside the write groups at func SS fails the table, and so does slack there below the pending rows' figures or rows without figures"
