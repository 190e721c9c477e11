# Before global routing

source $::env(FLOW_DIR)/route_layers.tcl

# Protect the SRAM pins, then legalize the new cells
source $::env(FLOW_DIR)/macro_diodes.tcl
::macro_diodes
detailed_placement
check_placement -verbose
global_connect
