source $::env(FLOW_DIR)/cluster/open.tcl
source $::env(FLOW_DIR)/common/place.tcl
