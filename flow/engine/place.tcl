source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/place.tcl
