# Global-route probe

# Route a placed or clock-tree database globally with the flow's layer
# settings and keep going through overflow, so that the congestion report
# shows where the route is short of tracks.
read_db $::env(PROBE_ODB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_DIR)/flow/fastroute.tcl
if {[info exists ::env(PROBE_ROUTE_STAGE)]} {
  source $::env(PROJECT_DIR)/flow/route_layers.tcl
}
set_global_routing_layer_adjustment Metal1 0.0
global_route -allow_congestion -congestion_iterations $::env(PROBE_ITERATIONS) \
  -congestion_report_file $::env(PROBE_REPORT) -verbose
