# Repair after global routing

# Repair on global-route parasitics, then route every net again, since an
# incremental route after repair stopped with congestion (GRT-0116) where a
# full route had none
#
# Cap every slew at ROUTE_MAX_SLEW_NS. The kit's 2.5 ns limit let repair
# put a wire buffer 500 um from an o21ai_1, which took 1.7 ns on the worst
# path of run 016.
set_max_transition $::env(ROUTE_MAX_SLEW_NS) [current_design]
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  puts [format "Route repair %d: setup WNS %.3f ns before repair" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  # Repair slew, capacitance and fanout with margin, so that no weak gate
  # is left on a long wire
  ::ndr_release
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose

  # Repair setup
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -verbose

  # Legalize and route again
  detailed_placement
  check_placement -verbose
  ::ndr_restore
  global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
}

# Protect the SRAM pins whose nets repair changed, and route again
if {[::macro_diodes] > 0} {
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt
}

# Repair antennas on the final global routes
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/route_gate.tcl

# Parasitics of the final global routes, one file for each corner, for the
# clock report on global-route parasitics (make clock-report CLOCK_STAGE=grt)
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
