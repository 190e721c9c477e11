# Placed timing in the functional mode

# The flow repairs with scan_en and test_mode free, which also times scan_en
# to the SRAM enables at the functional period. Sign-off's main mode holds
# both at 0, so the placed figure is read in that mode.
set corner_libs [concat \
  [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]]
foreach lib $corner_libs {
  read_liberty $lib
}

# read the placed database and the functional constraints
read_db $::env(TIMING_ODB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# report the worst paths and the totals
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.0
report_worst_slack -max -digits 3
report_tns -digits 3
