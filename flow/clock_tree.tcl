# Timing repair after the clock tree

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival at each corner. The flow has
# unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing_helper -setup -skip_last_gasp
repair_timing_helper -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize the repair buffers
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup once more, because legalizing the tree and hold buffers moves
# cells out of the densest bins by up to 270 um
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
