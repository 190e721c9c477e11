# Extraction of the routed database for the ECO, in a session of its own:
# extract_parasitics rewrites the routed wires, which the detailed router
# of the ECO session could not read again (DRT-1010)

source $::env(SCRIPTS_DIR)/load.tcl
# Loaded with no constraints: ::eco_constrain (eco_common.tcl) reads them
# once the extraction is read
set unconstrained 5_eco_unconstrained.sdc
close [open $::env(RESULTS_DIR)/$unconstrained w]
load_design $::env(ECO_START) $unconstrained
source $::env(FLOW_DIR)/eco_common.tcl
define_process_corner -ext_model_index 0 X
::eco_extract before
::eco_read before
::eco_constrain
::eco_report before
