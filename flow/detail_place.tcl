# After detailed placement

source $::env(FLOW_DIR)/spare_reach.tcl
source $::env(FLOW_DIR)/connect.tcl
