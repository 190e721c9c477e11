# Metal-only ECO on a released database

source $::env(SCRIPTS_DIR)/load.tcl
# Loaded with no constraints: ::eco_constrain (eco_common.tcl) reads them
# once the parasitics are in place, as the timing ECO does
set unconstrained 6_0_eco_unconstrained.sdc
close [open $::env(RESULTS_DIR)/$unconstrained w]
load_design 6_0_eco_start.odb $unconstrained
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/metal_eco_slack.tcl
set block [ord::get_db_block]
set edits_file $::env(METAL_ECO_EDITS)
puts "METAL ECO: start [file normalize $::env(RESULTS_DIR)/6_0_eco_start.odb], edits $edits_file"

# Stop on anything the stage cannot apply
proc ::eco_fail {message} {
  puts "METAL ECO FAIL: $message"
  exit 1
}

# Read the edits
set edits {}
set number 0
set file [open $edits_file]
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set expected [dict create net 2 connect 4 disconnect 3 move_load 5]
  set kind [lindex $fields 0]
  if {![dict exists $expected $kind]} {
    ::eco_fail "$edits_file:$number: unknown edit '$kind'"
  }
  if {[llength $fields] != [dict get $expected $kind]} {
    ::eco_fail "$edits_file:$number: '$kind' takes [expr {[dict get $expected $kind] - 1}] fields: $line"
  }
  lappend edits [list $number {*}$fields]
}
close $file
if {[llength $edits] == 0} {
  ::eco_fail "$edits_file holds no edit"
}
puts "METAL ECO: [llength $edits] edits read"

# Record the base layers
proc ::eco_base_layers {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc ::eco_check_base_layers {before when} {
  set after [::eco_base_layers]
  set changed 0
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      puts "METAL ECO: $name removed ($when)"
      incr changed
    } elseif {[dict get $after $name] ne $cell} {
      puts "METAL ECO: $name changed from {$cell} to {[dict get $after $name]} ($when)"
      incr changed
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      puts "METAL ECO: $name added ($when)"
      incr changed
    }
  }
  if {$changed > 0} {
    ::eco_fail "$changed cells added, removed, moved or changed $when: the base layers must stay as they are"
  }
  puts "METAL ECO: base layers unchanged $when ([dict size $after] cells, master, location and orientation each)"
}
set base_layers [::eco_base_layers]

# Record each routed net's wires
proc ::eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend signature [$wire getOpcode $i] [$wire getData $i]
  }
  return $signature
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [::eco_wire_signature $net]
  }
}

# Estimate timing before the edits
estimate_parasitics -placement
::eco_constrain
proc ::eco_slack {tag} {
  report_worst_slack -max
  report_worst_slack -min
  puts [format "METAL ECO: %s: worst setup slack %.3f ns at slow, worst hold slack %.3f ns at fast" $tag \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
::eco_slack "before the edits, placement parasitics"

# Open the incremental route
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find what an edit names
proc ::eco_inst {name where} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    ::eco_fail "$where: no instance $name"
  }
  return $inst
}
proc ::eco_pin {inst pin where} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    ::eco_fail "$where: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin"
  }
  return $iterm
}
proc ::eco_net {name where} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    ::eco_fail "$where: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    ::eco_fail "$where: $name is a supply or special net"
  }
  return $net
}
proc ::eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc ::eco_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [::eco_pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [$bterm getName]
    }
  }
  return $drivers
}

# A spare is free when its inputs are on its group's tie nets and its
# outputs on no net. It is checked the first time an edit takes it.
proc ::eco_spare_group {inst} {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    return $group
  }
  return ""
}
# A group's four tie cells each drive at most eight inputs, the Liberty
# fanout limit, so a freed input goes back onto the least loaded one
proc ::eco_tie_nets {inst} {
  set group [::eco_spare_group $inst]
  set nets {}
  foreach index {0 1 2 3} {
    set net [[ord::get_db_block] findNet ${group}_lo_$index]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc ::eco_tie_net {inst where} {
  set best NULL
  foreach net [::eco_tie_nets $inst] {
    if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
      set best $net
    }
  }
  if {$best eq "NULL" || [llength [$best getITerms]] > 8} {
    ::eco_fail "$where: spare [$inst getName] has no tie net with room ([::eco_spare_group $inst]_lo_0 to _lo_3)"
  }
  return $best
}
set taken [dict create]
proc ::eco_take {inst where} {
  if {[::eco_spare_group $inst] eq "" || [dict exists $::taken [$inst getName]]} {
    return
  }
  set ties [lmap net [::eco_tie_nets $inst] {$net getName}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      ::eco_fail "$where: spare [$inst getName] is not free, its [[$iterm getMTerm] getName] drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
      ::eco_fail "$where: spare [$inst getName] is not free, its [[$iterm getMTerm] getName] is not on a tie net of its group"
    }
  }
  dict set ::taken [$inst getName] 1
}

# Move a pin to a net; a spare and its tie nets keep dont_touch, which odb
# would refuse the move on, so it is lifted for the move only
set touched_nets [dict create]
set touched_insts [dict create]
set moved_pins [dict create]
proc ::eco_move {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
  }
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
  dict set ::touched_insts [$inst getName] 1
  if {[$iterm isInputSignal] && $net ne "NULL"} {
    dict set ::moved_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets {}
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      lappend nets [list $item [$item isDoNotTouch]]
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach item $nets {
    [lindex $item 0] setDoNotTouch [lindex $item 1]
  }
  $inst setDoNotTouch $keep
}

# Apply the edits
foreach edit $edits {
  set where "$edits_file:[lindex $edit 0]"
  set kind [lindex $edit 1]
  switch $kind {
    net {
      set name [lindex $edit 2]
      if {[$block findNet $name] ne "NULL"} {
        ::eco_fail "$where: net $name exists already"
      }
      odb::dbNet_create $block $name
      puts "METAL ECO: $where: new net $name"
    }
    connect {
      lassign [lrange $edit 2 end] inst_name pin net_name
      set inst [::eco_inst $inst_name $where]
      set iterm [::eco_pin $inst $pin $where]
      set net [::eco_net $net_name $where]
      ::eco_take $inst $where
      if {[$iterm isOutputSignal] && [llength [::eco_drivers $net]] > 0} {
        ::eco_fail "$where: $net_name is driven already by [::eco_drivers $net]"
      }
      ::eco_move $iterm $net
      puts "METAL ECO: $where: $inst_name/$pin on $net_name"
    }
    disconnect {
      lassign [lrange $edit 2 end] inst_name pin
      set inst [::eco_inst $inst_name $where]
      set iterm [::eco_pin $inst $pin $where]
      if {[$iterm getNet] eq "NULL"} {
        ::eco_fail "$where: $inst_name/$pin is on no net"
      }
      set target NULL
      if {[::eco_spare_group $inst] ne "" && [$iterm isInputSignal]} {
        set target [::eco_tie_net $inst $where]
      }
      ::eco_move $iterm $target
      puts "METAL ECO: $where: $inst_name/$pin off [expr {$target eq "NULL" ? "its net" : "to [$target getName]"}]"
    }
    move_load {
      lassign [lrange $edit 2 end] inst_name pin spare_name spare_pin
      set inst [::eco_inst $inst_name $where]
      set iterm [::eco_pin $inst $pin $where]
      set spare [::eco_inst $spare_name $where]
      set output [::eco_pin $spare $spare_pin $where]
      if {![$iterm isInputSignal]} {
        ::eco_fail "$where: $inst_name/$pin is no input"
      }
      if {![$output isOutputSignal]} {
        ::eco_fail "$where: $spare_name/$spare_pin is no output"
      }
      ::eco_take $inst $where
      ::eco_take $spare $where
      # Give an unconnected output a net of its own name
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net_name ${spare_name}_${spare_pin}
        if {[$block findNet $net_name] ne "NULL"} {
          ::eco_fail "$where: net $net_name exists already"
        }
        set net [odb::dbNet_create $block $net_name]
        ::eco_move $output $net
      }
      set old [$iterm getNet]
      ::eco_move $iterm $net
      puts "METAL ECO: $where: $inst_name/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
    }
  }
}

# Check the edited netlist: no floating input, one driver on each net
set faults 0
foreach name [dict keys $touched_insts] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "METAL ECO: input [::eco_pin_name $iterm] left floating"
      incr faults
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers [::eco_drivers $net]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    puts "METAL ECO: net $name has no pin left and is removed"
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  } elseif {[llength $drivers] != 1} {
    puts "METAL ECO: net $name has [llength $drivers] drivers ([join $drivers {, }])"
    incr faults
  } elseif {$pins == 1} {
    puts "METAL ECO: net $name is driven by $drivers and has no load"
  }
}
if {$faults > 0} {
  ::eco_fail "the edited netlist has $faults faults, listed above"
}
::eco_check_base_layers $base_layers "after the edits"

# Rip up the touched nets and route them globally
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "METAL ECO: [dict size $touched_nets] nets touched: [join [lsort [dict keys $touched_nets]] {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt

# Estimate timing after the edits
estimate_parasitics -placement
::eco_slack "after the edits, placement parasitics"

# Time every pin that an edit moved, on global-route parasitics. A trial
# with METAL_ECO_STOP=global ends here, so that its hold at the fast
# corner is judged before any detailed routing.
estimate_parasitics -global_routing
::eco_slack "after the edits, global-route parasitics"
foreach name [lsort [dict keys $moved_pins]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "METAL ECO: $name not found for timing"
    continue
  }
  ::eco_pin_slack $pin "METAL ECO:" ", global-route parasitics"
}
if {[info exists ::env(METAL_ECO_STOP)] && $::env(METAL_ECO_STOP) eq "global"} {
  write_db $::env(RESULTS_DIR)/6_0_eco_global.odb
  puts "METAL ECO GLOBAL: stopped after global routing, 6_0_eco_global.odb written"
  exit 0
}

# Route the touched nets. On a stop, rip up the nets that its message
# names and route again: detailed routing of a routed block can stop on a
# pin without access point (DRT-1231) on a net that no edit touched.
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
set attempts 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  incr attempts
  puts "METAL ECO: detailed routing stopped: $message"
  set ripped 0
  foreach word [regexp -all -inline {[^\s(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched_nets [$net getName] 1
      incr ripped
    }
  }
  if {$ripped == 0 || $attempts > 2} {
    ::eco_fail "detailed routing stopped and no net to rip up was found in its message"
  }
  puts "METAL ECO: $ripped more nets ripped up, routing again"
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "METAL ECO: detailed routing left $violations violations ($drc_report)"

# Count the nets that the router changed beyond the touched ones
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched_nets $name] || ![dict exists $wires_before $name]} {
    continue
  }
  if {[dict get $wires_before $name] ne [::eco_wire_signature $net]} {
    lappend rerouted $name
  }
}
puts "METAL ECO: [llength $rerouted] nets that the ECO did not touch were rerouted[expr {[llength $rerouted] > 0 ? ": [join [lrange $rerouted 0 19] {, }]" : ""}]"

# Check antennas; a diode would be a new cell, so a violation stops the stage
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
puts "METAL ECO: $antennas antenna violations"

# Connect the supplies; global_connect skips dont_touch cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "METAL ECO: supply pin [::eco_pin_name $iterm] on no net"
      incr floating
    }
  }
}

::eco_check_base_layers $base_layers "after routing"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "METAL ECO: written 6_1_fill.odb and 6_1_fill.sdc"

if {$violations > 0 || $antennas > 0 || $floating > 0} {
  ::eco_fail "$violations routing violations, $antennas antenna violations, $floating supply pins on no net"
}
puts "METAL ECO PASS: [llength $edits] edits, [dict size $touched_nets] nets routed again, [llength $rerouted] more rerouted, 0 violations"
