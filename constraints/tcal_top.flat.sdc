# CLOCK DOMAIN CROSSINGS INSIDE THE PARTITIONS
# Read after the functional constraints when both levels are timed flat. The partitions' own
# crossing rules, at the top's clock names: every crossing between the core, TSV and strobe
# clocks of a partition ends in a synchronizer or on a Gray-coded FIFO pointer, is bounded by
# the shorter period of its two clocks, and has no hold check.
foreach p {0 1 2 3 4 5 6 7} {
  set partition_clocks [get_clocks "clk_tsv$p clk_rstb${p}_0 clk_rstb${p}_1"]
  set strobes [get_clocks "clk_rstb${p}_0 clk_rstb${p}_1"]

  # Core to TSV and strobe domains, and back
  set_max_delay 666.6 -ignore_clock_latency -from [get_clocks clk_core] -to $partition_clocks
  set_max_delay 666.6 -ignore_clock_latency -from $partition_clocks -to [get_clocks clk_core]

  # Strobe domains to TSV, and back
  set_max_delay 1000 -ignore_clock_latency -from $strobes -to [get_clocks clk_tsv$p]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tsv$p] -to $strobes

  # The synchronizer or FIFO tolerates any early arrival.
  set_false_path -hold -from [get_clocks clk_core] -to $partition_clocks
  set_false_path -hold -from $partition_clocks -to [get_clocks clk_core]
  set_false_path -hold -from $strobes -to [get_clocks clk_tsv$p]
  set_false_path -hold -from [get_clocks clk_tsv$p] -to $strobes
}
