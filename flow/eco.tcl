# Timing ECO on the routed database

# The ECO starts from the router's filled database each time, so that a
# changed script never builds on an earlier ECO
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Write the routed database before extraction, which drops the router's
# patches (Min_Area fills) from the wires
write_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_before.spef
write_spef $spef
read_spef $spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO before: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]

if {$setup >= 0.0 && $hold >= 0.0} {
  puts "ECO: nothing to repair"
  exit
}

# The repair below stopped with RSZ-0074 (no tree from the global routes of
# a routed net), so it runs only when ECO_REPAIR is set, and the routed
# database otherwise goes on unchanged.
if {!$::env(ECO_REPAIR)} {
  puts "ECO: repair not run (ECO_REPAIR is 0), routed database unchanged"
  exit
}

# Remember where every cell stands, to find the nets that repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the fill cells out of the rows
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ROUTE_HOLD_ITERATIONS) -verbose
detailed_placement

# Rip up each net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets touched"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the touched nets and fill the rows again
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb

# Judge the result on fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_after.spef
write_spef $spef
read_spef $spef
puts [format "ECO after: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
