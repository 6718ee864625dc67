# The repair after global route would otherwise buffer every net into or over a partition for crosstalk,
# which no limit asks for.
set_signoff_parts -noise_cures 0

# The core clock's trunk keeps to M6 and M7, where its non-default rule widens the wire.
set_net_routing -layers M6-M7 [get_nets {clk_trunk_* clk_column_*}]
