.PHONY: output-groups output-groups-test

OUTPUT_GROUPS_SIGNOFF ?= $(BUILD)/signoff/tcal_top
OUTPUT_GROUPS_BUILD := $(BUILD)/output_groups

# Worst slack of each group of the top's outputs by mode and corner, read from the top's sign-off run,
# since the pending rows on the write groups' output items cover every output of the top
output-groups:
	mkdir -p $(OUTPUT_GROUPS_BUILD)
	python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_SIGNOFF) > $(OUTPUT_GROUPS_BUILD)/output_groups.txt; \
		status=$$?; cat $(OUTPUT_GROUPS_BUILD)/output_groups.txt; exit $$status

# The table must refuse a slack line that it does not understand.
output-groups-test:
	test -f $(OUTPUT_GROUPS_SIGNOFF)/timing/func/SS/sta.tsv
	mkdir -p $(OUTPUT_GROUPS_BUILD)/test/timing/func/SS
	sed -f tests/cases/output_groups_bad.sed $(OUTPUT_GROUPS_SIGNOFF)/timing/func/SS/sta.tsv \
		> $(OUTPUT_GROUPS_BUILD)/test/timing/func/SS/sta.tsv
	! python3 scripts/output_groups.py --signoff $(OUTPUT_GROUPS_BUILD)/test > $(OUTPUT_GROUPS_BUILD)/test.log 2>&1
	cat $(OUTPUT_GROUPS_BUILD)/test.log
	grep -q "slack line not understood" $(OUTPUT_GROUPS_BUILD)/test.log
	@echo "PASS output-groups-test: a slack line of an unknown kind fails the table"
