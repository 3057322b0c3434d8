source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
