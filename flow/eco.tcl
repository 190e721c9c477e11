# Timing ECO on the routed database

# The ECO starts from the router's filled database each time, so that a
# changed script never builds on an earlier ECO
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Write the routed database before extraction, which drops the router's
# patches (Min_Area fills) from the wires. A repair below writes it again.
write_db $::env(RESULTS_DIR)/5_route.odb

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)

# Extract as sign-off does: the kit's extraction rules with its resistance
# for each cut, one SPEF for each corner with the capacitance scaled by
# ECO_SLOW_CAP_SCALE and ECO_FAST_CAP_SCALE (1.12 and 0.88 in the sign-off
# extraction's SPEF headers). The cut resistances are put back before the
# database is written.
set ::eco_cuts [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
set ::eco_cuts_before [dict create]
dict for {layer ohms} $::eco_cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  dict set ::eco_cuts_before $layer [$tech_layer getResistance]
}
proc ::eco_extract {tag} {
  dict for {layer ohms} $::eco_cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  dict for {layer ohms} $::eco_cuts_before {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set base $::env(RESULTS_DIR)/5_eco_$tag
  write_spef $base.spef
  foreach corner {slow fast} scale [list $::env(ECO_SLOW_CAP_SCALE) $::env(ECO_FAST_CAP_SCALE)] {
    set in [open $base.spef]
    set out [open $base.$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match "\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $base.$corner.spef
  }
}
proc ::eco_report {tag} {
  puts [format "ECO %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

define_process_corner -ext_model_index 0 X
::eco_extract before
::eco_report before
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts "ECO: nothing to repair"
  exit
}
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

# Repair with the fill cells out of the rows. The guides that the database
# holds from the route stage miss pins of some nets that repair changed
# there, and the resizer stopped on them with RSZ-0074 (no tree from the
# global routes), so every net is first guided again with the route stage's
# layer settings. The resizer then estimates the nets that it changes from
# their global routes, and every other net keeps its extracted parasitics.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_before.rpt
global_route -start_incremental
# Setup repair can still stop on RSZ-0074 at a net whose global route
# misses a pin; what it changed up to then stays, and the stop is reported.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose} message]} {
  puts "ECO: setup repair stopped: $message"
}
::eco_report "after setup repair (estimates for changed nets)"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(ROUTE_HOLD_ITERATIONS) -verbose
::eco_report "after hold repair (estimates for changed nets)"

# Legalize with every unchanged cell locked, so that only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rip up each net whose pins were added, resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: $changed cells added, resized or moved, [dict size $touched] nets touched"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets and fill the rows again
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Judge the result on fresh extraction
::eco_extract after
::eco_report after
