# SCAN CLOCK
# The views serve both modes of the top, so they are written with scan_mode, scan_en and the
# clocks left free, and the scan clock beside the functional ones. The tester never runs the
# two kinds together, so no path between them is timed.
create_clock -name clk_scan -period 10000.0 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group clk_scan -group {clk_core clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1 clk_wfwd0 clk_wfwd1}
