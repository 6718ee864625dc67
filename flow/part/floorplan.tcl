source $::env(COMMON_FLOW)/scan_swap.tcl
