# Global route gate

# Judge the global route before detailed routing starts, on the overflow
# left after the repair's incremental route and on setup.
# Detailed routing barely moves setup, so a design that misses by more than
# the gate's margin here needs repair or RTL work first.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set limit $::env(ROUTE_GATE_SETUP_NS)
puts [format "ROUTE GATE figures: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold]]

# Count the nets that antenna repair left
set antenna_nets [check_antennas]
puts "ROUTE GATE figures: $antenna_nets nets with antenna violations"

# Count the gcells that still overflow
set overflow 0
set report $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
if {![file exists $report]} {
  set report $::global_route_congestion_report
}
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $stream
}
puts "ROUTE GATE figures: $overflow overflowing gcells in [file tail $report]"

if {$overflow > $::env(ROUTE_GATE_OVERFLOW)} {
  puts "ROUTE GATE FAIL: $overflow overflowing gcells, above $::env(ROUTE_GATE_OVERFLOW)"
} elseif {[sta::time_sta_ui $setup] < $limit} {
  puts [format "ROUTE GATE FAIL: setup WNS %.3f ns is below %.2f ns" [sta::time_sta_ui $setup] $limit]
} else {
  puts "ROUTE GATE PASS"
}
