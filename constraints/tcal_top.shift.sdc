# SCAN CLOCK
create_clock -name clk_scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view alone, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode: every clock mux passes scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while shifting. Left free, they would be timed as data against
# scan_clk at the root clock muxes, as inferred clock gating checks.
set_case_analysis 0 [get_ports {clk_core phy*_tsv_clk phy*_rstrobe*}]

# PORT ELECTRICS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# CHAIN ENDS
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival clk_scan]
set_input_delay {*}$scan_edge -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds them still while shifting and ignores what they show, but the top's stream and packet
# registers still drive them from the shift clock, so they get the same budget as the chain ends.
set data_inputs [get_ports -filter "direction == input" {ctl* pkt* phy*_rdata* phy*_redge* phy*_rvalid* phy*_rseq* phy*_rdie*}]
set data_outputs [get_ports -filter "direction == output" {ctl* pkt* phy*_cmd* phy*_wdata* phy*_wvalid* phy*_wclk*}]
set_input_delay {*}$scan_edge -max 2000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 2000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# RESETS
# The resets are held inactive while shifting. They still reach the synchronizers asynchronously, so
# their wires keep the functional bounds and have no hold check.
set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# phy<p>_rst_n keeps its functional bound of one TSV period, still without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports phy*_rst_n]
set_false_path -hold -from [get_ports phy*_rst_n]
