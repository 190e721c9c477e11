# Extraction of the routed database for the ECO, in a session of its own:
# extract_parasitics rewrites the routed wires, which the detailed router
# of the ECO session could not read again (DRT-1010)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(FLOW_DIR)/eco_common.tcl
define_process_corner -ext_model_index 0 X
::eco_extract before
::eco_read before
::eco_report before
