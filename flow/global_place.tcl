# After global placement

source $::env(FLOW_DIR)/sram_registers.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/spares.tcl
