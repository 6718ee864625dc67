read_db $::env(NETLIST_DB)

# Taps, fillers and decaps stay in, as the layout holds them.
write_verilog $::env(NETLIST_OUT)
