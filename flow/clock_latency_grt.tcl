# Trial hook (POST_GLOBAL_ROUTE_TCL of a development variant): clk's
# register latencies by clock gate on the global routes' parasitics, with
# no repair, then the session ends. It shows what the placement estimates
# of the tree leave out (detours around the SRAMs), to compare with the
# same tree's latencies on sign-off's extraction after routing.
source $::env(FLOW_DIR)/clock_gates.tcl
estimate_parasitics -global_routing
puts "clock latency by gate on global-route parasitics (late arrival, ns): gate, registers, median, min, max"
dict for {gate values} [::clock_gate_arrivals] {
  set ordered [lsort -real $values]
  puts [format "clock gate %-60s %5d %7.3f %7.3f %7.3f" $gate [llength $values] \
        [lindex $ordered [expr {[llength $values] / 2}]] [lindex $ordered 0] [lindex $ordered end]]
}
exit
