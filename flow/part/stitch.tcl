source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/spares.tcl
