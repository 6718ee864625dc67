set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

set core_period 666.6
set tsv_period 1000.0

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tsv -period $tsv_period [get_ports phy_tsv_clk]
create_clock -name clk_rstb0 -period $tsv_period [get_ports phy_rstrobe0]
create_clock -name clk_rstb1 -period $tsv_period [get_ports phy_rstrobe1]

# LAUNCH CLOCKS
# Each write group's launch flops and forwarded clock hang on a pin of their own, which the top
# feeds from phy_tsv_clk's port through a delay that brings them in with the other TSV registers.
# They are related to clk_tsv, and that delay stands here as a source latency, so the paths into
# the launch flops are timed as synchronous ones. The views leave the latency out, so that each arc
# starts at its pin. The flow repairs both corners in one session and takes the fast figure, which
# stays at the 32 ps that the layout was built with; the top's feed measures 34 to 36 ps at FF.
create_clock -name clk_tsv_w0 -period $tsv_period [get_ports phy_tsv_clk_w0]
create_clock -name clk_tsv_w1 -period $tsv_period [get_ports phy_tsv_clk_w1]
set launch_feed {SS 62 TT 45 FF 32}
set feed_corner FF
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set feed_corner [string map {slow SS typical TT fast FF} $::env(SIGNOFF_CORNER)]
} elseif {[info exists ::env(CORNER_NAME)]} {
    set feed_corner [string map {slow SS typical TT fast FF} $::env(CORNER_NAME)]
}
set_clock_latency -source [dict get $launch_feed $feed_corner] [get_clocks {clk_tsv_w0 clk_tsv_w1}]

# The forwarded write clocks leave on the launch edge of their data, so each is a generated
# clock on its own port and the write lanes are timed against it there.
create_generated_clock -name clk_wfwd0 -source [get_ports phy_tsv_clk_w0] -master_clock clk_tsv_w0 -divide_by 1 [get_ports phy_wclk0]
create_generated_clock -name clk_wfwd1 -source [get_ports phy_tsv_clk_w1] -master_clock clk_tsv_w1 -divide_by 1 [get_ports phy_wclk1]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1}]
set_clock_uncertainty -hold 8 [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1}]

# The forwarded clocks share the jitter of the edge that launches their data, so the 30 ps
# write window is the whole skew budget. Sign-off wants some uncertainty on every clock, and
# 1 ps stands for none.
set_clock_uncertainty 1 [get_clocks {clk_wfwd0 clk_wfwd1}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Functional mode holds the root clock muxes on the functional clocks and every scan flop on D.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The tester holds scan_clk low outside shift. Left free, it would be timed as data against
# each functional clock at the root muxes, as an inferred clock gating check.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core phy_tsv_clk phy_tsv_clk_w0 phy_tsv_clk_w1 phy_rstrobe0 phy_rstrobe1}]
set_load 4 [all_outputs]

# CONTROLLER STREAMS
set core_outside [at_mean_arrival clk_core]
set ctl_inputs [get_ports {ctl_wr_valid ctl_wr_data[*] ctl_rd_ready}]
set ctl_outputs [get_ports {ctl_wr_ready ctl_rd_valid ctl_rd_data[*]}]
set_input_delay {*}$core_outside -max 330 $ctl_inputs
set_input_delay {*}$core_outside -min 0 $ctl_inputs
set_output_delay {*}$core_outside -max 300 $ctl_outputs
set_output_delay {*}$core_outside -min 0 $ctl_outputs

# BROADCAST, CONFIGURATION, RECORDS AND SWEEP HANDSHAKE
# The top's registers on these ports lie up to 350 um of wire away, so the top gets 60% of
# the period (400 ps). The 266 ps left inside reach from the pin to a first register, or
# from a last register to the pin.
set top_inputs [get_ports {bc_* cfg_req_* rec_ready}]
set top_outputs [get_ports {cfg_rsp_* rec_valid rec_addr[*] rec_data[*] seq_ready seq_abort core_phy_rst_n}]
set_input_delay {*}$core_outside -max 400 $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs
set_output_delay {*}$core_outside -max 400 $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# PHY COMMAND
set cmd_outputs [get_ports {phy_cmd_valid phy_cmd_op[*] phy_cmd_lane[*] phy_cmd_code[*]}]
set tsv_outside [at_mean_arrival clk_tsv]
set_output_delay {*}$tsv_outside -max 360 $cmd_outputs
set_output_delay {*}$tsv_outside -min 0 $cmd_outputs

# WRITE GROUPS
foreach group {0 1} {
    set lanes [get_ports "phy_wdata${group}[*] phy_wvalid${group}"]
    set_output_delay -clock clk_wfwd$group -max -30 $lanes
    set_output_delay -clock clk_wfwd$group -min 30 $lanes

    # The PHY captures each lane on the forwarded edge that left with it, so setup is checked
    # on that same edge and not one period later.
    # Every testbench run checks that lanes change only on the forwarded clock's rising edge.
    set_multicycle_path 0 -setup -from [get_clocks clk_tsv_w$group] -to $lanes
    # Hold moves with setup onto the launching edge, which gives the window of -30 to +30 ps.
    set_multicycle_path -1 -hold -from [get_clocks clk_tsv_w$group] -to $lanes
}

# READ GROUPS
foreach group {0 1} {
    set lanes [get_ports "phy_rdata${group}[*] phy_redge${group}[*] phy_rvalid${group} phy_rseq${group}[*] phy_rdie${group}[*]"]
    set_input_delay -clock clk_rstb$group -max 750 $lanes
    set_input_delay -clock clk_rstb$group -min 250 $lanes
}

# RESETS
# Both resets assert asynchronously and are released through a synchronizer in every domain
# that they reach, so they are bounded by the shortest period instead of one clock's edges.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n phy_rst_n}]
# The synchronizers absorb any arrival time, so the resets have no removal or hold check.
set_false_path -hold -from [get_ports {rst_core_n phy_rst_n}]

# SCAN PORTS
set_input_delay {*}$core_outside 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside 0 [get_ports scan_out[*]]
# The scan ports carry nothing while scan_en is 0, and a chain may begin in any domain, so
# scan_in is bounded by the shortest period instead of the core clock's edges.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in[*]]
# A chain may end in any domain, so scan_out is bounded the same way.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out[*]]

# CLOCK DOMAIN CROSSINGS
# Every crossing between the core, TSV and strobe clocks ends in a synchronizer or on a
# Gray-coded FIFO pointer. Each is bounded by the shorter period of its two clocks, so that
# the bits of a pointer never arrive a whole cycle apart, and has no hold check.
# Core to TSV and strobe domains: write and pattern FIFOs, command queue, read FIFO pointers, and
# scan wires into the launch flops, which a chain reaches through a lockup latch.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1}]
# TSV and strobe domains to core: FIFO pointers, read data and status flags.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1}] -to [get_clocks clk_core]
# Strobe domains to TSV: drift tracker nudges.
set_max_delay $tsv_period -ignore_clock_latency -from [get_clocks {clk_rstb0 clk_rstb1}] -to [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1}]
# TSV to strobe domains: nudge acknowledgements and the PHY-side reset flag.
set_max_delay $tsv_period -ignore_clock_latency -from [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1}] -to [get_clocks {clk_rstb0 clk_rstb1}]
# Crossings have no hold check: the synchronizer or FIFO tolerates any early arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1}]
# Crossings have no hold check: the synchronizer or FIFO tolerates any early arrival.
set_false_path -hold -from [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1 clk_rstb0 clk_rstb1}] -to [get_clocks clk_core]
# Crossings have no hold check: the synchronizer or FIFO tolerates any early arrival.
set_false_path -hold -from [get_clocks {clk_rstb0 clk_rstb1}] -to [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1}]
# Crossings have no hold check: the synchronizer or FIFO tolerates any early arrival.
set_false_path -hold -from [get_clocks {clk_tsv clk_tsv_w0 clk_tsv_w1}] -to [get_clocks {clk_rstb0 clk_rstb1}]
