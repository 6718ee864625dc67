source $::env(TOP_ROOT)/flow/common/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/scan_enable.tcl

# The stitch and the scan_en tree add cells after the grid connected the supplies.
global_connect
