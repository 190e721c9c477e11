# Stage timing in a sign-off mode

# The flow repairs with scan_en and test_mode free, which also times scan_en
# to the SRAM enables at the functional period. Sign-off's modes hold them,
# so a stage's figure is read in one of those modes at the slow corner.
set corner_libs [concat \
  [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]]
foreach lib $corner_libs {
  read_liberty $lib
}

# read the database and the mode's constraints
read_db $::env(TIMING_ODB)
set mode func
if {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
}
if {[info exists ::env(TIMING_CLOCK_BUILT)] && $::env(TIMING_CLOCK_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

# report the worst paths and the totals
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -slack_max 0.0
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
