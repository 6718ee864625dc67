set partitions {0 1 2 3 4 5 6 7}
set groups {0 1}

# CORE CLOCK
create_clock -name clk_core -period 666.6 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TSV CLOCKS, READ STROBES AND FORWARDED WRITE CLOCKS
foreach p $partitions {
  create_clock -name clk_tsv$p -period 1000 [get_ports phy${p}_tsv_clk]
  set_clock_uncertainty -setup 30 [get_clocks clk_tsv$p]
  set_clock_uncertainty -hold 8 [get_clocks clk_tsv$p]

  foreach g $groups {
    create_clock -name clk_rstb${p}_$g -period 1000 [get_ports phy${p}_rstrobe$g]
    set_clock_uncertainty -setup 30 [get_clocks clk_rstb${p}_$g]
    set_clock_uncertainty -hold 8 [get_clocks clk_rstb${p}_$g]

    # The forwarded clock leaves the partition on the same TSV edge as its data, so that edge's jitter is
    # common to both and the 30 ps write window is the whole skew budget. Sign-off wants some uncertainty
    # on every clock, and 1 ps stands for none, as in the partition.
    create_generated_clock -name clk_wfwd${p}_$g -source [get_ports phy${p}_tsv_clk] -master_clock clk_tsv$p \
      -divide_by 1 [get_ports phy${p}_wclk$g]
    set_clock_uncertainty 1 [get_clocks clk_wfwd${p}_$g]
  }
}

# At the top these clocks reach their partition's pin alone, and the forwarded clocks come out of it,
# so they get no tree here and are timed propagated from the start.
set_propagated_clock [get_clocks {clk_tsv* clk_rstb* clk_wfwd*}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view alone, so their cells take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: every clock mux passes its functional clock and the scan flops take D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift. Left free, it would be timed as data against clk_core at
# the root clock muxes, as an inferred clock gating check.
set_case_analysis 0 [get_ports scan_clk]

# PORT ELECTRICS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# CONTROLLER STREAMS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set controller_inputs [get_ports -filter "direction == input" ctl*]
set controller_outputs [get_ports -filter "direction == output" ctl*]
set_input_delay {*}$core_edge -max 330 $controller_inputs
set_input_delay {*}$core_edge -min 0 $controller_inputs
set_output_delay {*}$core_edge -max 300 $controller_outputs
set_output_delay {*}$core_edge -min 0 $controller_outputs

# CONFIGURATION PACKETS
set packet_inputs [get_ports -filter "direction == input" pkt*]
set packet_outputs [get_ports -filter "direction == output" pkt*]
set_input_delay {*}$core_edge -max 300 $packet_inputs
set_input_delay {*}$core_edge -min 0 $packet_inputs
set_output_delay {*}$core_edge -max 300 $packet_outputs
set_output_delay {*}$core_edge -min 0 $packet_outputs

# PHY COMMANDS
# The commands leave the partition's TSV registers, which its phy_tsv_clk pin feeds, so that pin is the
# reference. The launch clock pins beside it come about 40 ps later at SS and launch no command.
foreach p $partitions {
  set commands [get_ports phy${p}_cmd*]
  set tsv_edge [list -clock clk_tsv$p -reference_pin [get_pins u_part_$p/phy_tsv_clk]]
  set_output_delay {*}$tsv_edge -max 360 $commands
  set_output_delay {*}$tsv_edge -min 0 $commands
}

# WRITE GROUPS
foreach p $partitions {
  foreach g $groups {
    set lanes [get_ports "phy${p}_wdata${g}* phy${p}_wvalid$g"]
    set_output_delay -clock clk_wfwd${p}_$g -max -30 $lanes
    set_output_delay -clock clk_wfwd${p}_$g -min 30 $lanes

    # Lanes and forwarded clock are launched by one TSV edge, so both checks compare them on that edge
    # and the output delays above become the 30 ps window.
    # Every testbench run checks that lanes change only on the forwarded clock's rising edge.
    set_multicycle_path 0 -setup -to $lanes
    set_multicycle_path -1 -hold -to $lanes
  }
}

# READ GROUPS
foreach p $partitions {
  foreach g $groups {
    set lanes [get_ports "phy${p}_rdata${g}* phy${p}_redge${g}* phy${p}_rvalid$g phy${p}_rseq${g}* phy${p}_rdie${g}*"]
    set_input_delay -clock clk_rstb${p}_$g -max 750 $lanes
    set_input_delay -clock clk_rstb${p}_$g -min 250 $lanes
  }
}

# RESETS
# rst_core_n is asserted asynchronously and released through a synchronizer in every core domain. The
# regional reset stages also clear on it, with their data still 0 when it releases, so only its wire is
# bounded, with no hold check. The release must reach every regional stage before the central
# synchronizer's output does, at the earliest two core periods after it, so the bound leaves 233 ps of
# that for the synchronizer's own wire, skew and recovery.
set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# phy<p>_rst_n reaches only partition p's synchronizers, so its wire is bounded to one TSV period, with
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports phy*_rst_n]
set_false_path -hold -from [get_ports phy*_rst_n]

# SCAN
# The chains carry nothing while scan_en is 0, and a partition's chain may begin or end in its TSV domain,
# so the chain ends are treated as asynchronous ports here: bounded to one TSV period, with no hold check.
# Shift mode times them against clk_scan.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
