source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/scan_enable.tcl
