set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

set scan_period 10000.0

# CLOCKS
create_clock -name clk_scan -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Shift mode: every root clock mux selects scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# The functional clocks are held low while shifting. Left free, they would be timed as data
# against scan_clk at the root muxes, as inferred clock gating checks.
set_case_analysis 0 [get_ports {clk_core phy_tsv_clk phy_tsv_clk_w0 phy_tsv_clk_w1 phy_rstrobe0 phy_rstrobe1}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports scan_clk]
set_load 4 [all_outputs]

# SCAN CHAINS
# As in functional mode, the tester's edge is taken at the mean clock arrival of the
# registers, which in shift lie behind all four trees.
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out[*]]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the functional outputs while shifting.
# They keep a fifth of the scan period each way, so that no port is left untimed.
# The forwarded clock ports carry the scan clock as data.
set functional_inputs [get_ports {ctl_wr_valid ctl_wr_data[*] ctl_rd_ready bc_* cfg_req_* rec_ready phy_rdata* phy_redge* phy_rvalid* phy_rseq* phy_rdie*}]
set functional_outputs [get_ports {ctl_wr_ready ctl_rd_valid ctl_rd_data[*] cfg_rsp_* rec_valid rec_addr[*] rec_data[*] seq_ready seq_abort core_phy_rst_n phy_wclk* phy_wdata* phy_wvalid* phy_cmd_*}]
set_input_delay {*}$scan_outside -max 2000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 2000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# PHY READ INPUTS
# At the top these pass only their port buffer, and the top times them in shift from its own
# registers' mean arrival, which at FF comes up to 57 ps ahead of a middle partition's. They hold
# here against data 50 ps ahead of this partition's mean arrival, which with the flow's 22 ps hold
# margin covers it. More costs their functional setup at SS, where a hold buffer is 2.5 times slower.
set_input_delay {*}$scan_outside -min -50 [get_ports {phy_rdata* phy_redge* phy_rvalid* phy_rseq* phy_rdie*}]

# RESETS
# The resets are held released while shifting and reach only synchronizers, so they are
# bounded by the scan period instead of its edges.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports {rst_core_n phy_rst_n}]
# The synchronizers absorb any arrival time, so the resets have no removal or hold check.
set_false_path -hold -from [get_ports {rst_core_n phy_rst_n}]
