.PHONY: write-window write-window-test

# The top's check of the write groups, foretold from the partition's views with 5% on each whole
# arc. The slew at phy_tsv_clk is the top's own at each corner (run signoff_top_1), and the load
# is the partition's budget for a write pin.
WRITE_WINDOW_VIEWS ?= $(PART_BUILD)/views
WRITE_WINDOW_LOAD ?= 4
WRITE_WINDOW_SLEW_slow ?= 14
WRITE_WINDOW_SLEW_fast ?= 7

write_window = python3 scripts/write_window.py --corner $(1) --slew $(WRITE_WINDOW_SLEW_$(1)) \
	--load $(WRITE_WINDOW_LOAD) $(WRITE_WINDOW_VIEWS)/tcal_part_$(1).lib

# Both corners run even when the first fails.
write-window:
	@status=0; \
	$(call write_window,slow) || status=1; \
	$(call write_window,fast) || status=1; \
	exit $$status

# The check must stop on a view whose lane has lost its early arc.
write-window-test:
	@mkdir -p $(BUILD)/write_window
	python3 scripts/write_window.py --corner slow --slew 14 --load 4 --groups 1 --lanes 2 \
		tests/cases/write_window_missing_arc.lib > $(BUILD)/write_window/test.log; test $$? -eq 2
	grep -x 'FAIL phy_wdata0\[1\]: no early arc from phy_tsv_clk_w0' $(BUILD)/write_window/test.log
