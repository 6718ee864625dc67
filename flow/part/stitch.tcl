source $::env(COMMON_FLOW)/scan_stitch.tcl
