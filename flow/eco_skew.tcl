# Clock-skew ECO on the routed database
#
# A setup endpoint that the ECO rounds leave below the margin, on a long
# arithmetic path whose gates exist in one size, can take time from its own
# register's clock: when that register is clocked earlier than the one that
# launches the path, a delay cell at the input of its leaf buffer moves every
# register of the leaf later. A leaf gets the cell only when each of its
# registers keeps the setup margin on the paths that it launches with the
# cell's delay taken off. A register input that would then fall below the
# hold margin gets the same delay cell in front of it, when its own setup
# slack takes the delay (the scan inputs, whose shift paths are short).
# Cells and nets that this stage adds are named eco_skew_*.

source $::env(SCRIPTS_DIR)/load.tcl
set unconstrained 5_eco_unconstrained.sdc
close [open $::env(RESULTS_DIR)/$unconstrained w]
load_design $::env(ECO_START) $unconstrained
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]

# Pass the database on unchanged when no leaf qualifies
write_db $::env(RESULTS_DIR)/5_route.odb

estimate_parasitics -placement
::eco_read before
::eco_constrain
::eco_report before

set setup_margin $::env(ECO_SKEW_SETUP_MARGIN)
set hold_margin $::env(ECO_SKEW_HOLD_MARGIN)
set delay_cell $::env(ECO_SKEW_CELL)
set delay_ns $::env(ECO_SKEW_DELAY_NS)

# Collect the leaf buffers of the endpoints below the margin
proc ::skew_inst_name {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}
set leaves [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $setup_margin -path_group clk] {
  set endpoint [get_full_name [$path pin]]
  set clock_pin [get_pins -quiet [::skew_inst_name $endpoint]/CLK]
  if {$clock_pin eq ""} {
    puts "ECO SKEW: $endpoint has no CLK pin, left alone"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set leaf [::skew_inst_name [get_full_name $driver]]
  if {![string match "clkbuf_own_leaf_*" $leaf]} {
    puts "ECO SKEW: $endpoint is clocked by $leaf, not by a leaf buffer, left alone"
    continue
  }
  puts [format "ECO SKEW: %s at %.3f ns, leaf %s" $endpoint [sta::time_sta_ui [$path slack]] $leaf]
  dict lappend leaves $leaf $endpoint
}

# Check every register of each leaf, with the delay taken off its margins
proc ::skew_worst {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set inserted 0
set hold_cells 0
foreach leaf [dict keys $leaves] {
  set leaf_net [get_nets -of_objects [get_pins $leaf/X]]
  set outputs {}
  set inputs {}
  foreach clock_pin [get_pins -of_objects $leaf_net -filter "direction == input"] {
    set inst [::skew_inst_name [get_full_name $clock_pin]]
    foreach pin [get_pins -quiet $inst/*] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {$name ni {CLK RESET_B SET_B}} {
        lappend inputs $pin
      }
    }
  }
  set launch [::skew_worst $outputs slack_max]

  # An input whose hold would fall below the margin gets a delay cell of its
  # own, when its setup slack takes it (a scan input, say)
  set short {}
  set blocked {}
  foreach pin $inputs {
    set hold [get_property $pin slack_min]
    if {$hold - $delay_ns >= $hold_margin} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup - $delay_ns < $setup_margin || $hold < $hold_margin} {
      lappend blocked [format "%s (hold %.3f ns, setup %.3f ns)" [get_full_name $pin] $hold $setup]
    } else {
      lappend short $pin
      puts [format "ECO SKEW: %s hold %.3f ns, setup %.3f ns, gets a delay cell" [get_full_name $pin] $hold $setup]
    }
  }
  puts [format "ECO SKEW: leaf %s, %d registers: launched setup %.3f ns, %d inputs short of hold, %d of them blocked" \
    $leaf [llength [get_pins -of_objects $leaf_net -filter "direction == input"]] $launch [llength [concat $short $blocked]] \
    [llength $blocked]]
  if {$launch - $delay_ns < $setup_margin || [llength $blocked] > 0} {
    puts "ECO SKEW: leaf $leaf left alone [join $blocked {, }]"
    continue
  }
  set name eco_skew_$inserted
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $leaf/A] -buffer_name $name -net_name ${name}_net
  puts "ECO SKEW: $name ($delay_cell) before $leaf"
  incr inserted
  foreach pin $short {
    set name eco_skew_hold_$hold_cells
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    puts "ECO SKEW: $name ($delay_cell) before [get_full_name $pin]"
    incr hold_cells
  }
}
if {$inserted == 0} {
  puts "ECO SKEW: nothing inserted, 5_route.odb is the start database"
  exit 0
}
::eco_report "after $inserted clock and $hold_cells hold delay cells (estimates for changed nets)"

# Legalize the new cells with every other cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![string match "eco_skew_*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the new cells again
set touched {}
foreach inst [$block getInsts] {
  if {![string match "eco_skew_*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
puts "ECO SKEW: nets routed again: [join [lsort -unique $touched] {, }]"
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_skew_drc.rpt -verbose 1
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_skew_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_eco_skew_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO SKEW: $inserted clock delay cells, $hold_cells hold delay cells, $violations routing violations, 5_route.odb written"
if {$violations > 0} {
  error "ECO SKEW: detailed routing left $violations violations"
}
