# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}

# Read the project's own SDC, and record every query in it that matches
# nothing, since OpenSTA only warns about them
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {[llength $args] == 1} {
      foreach pattern [lindex $args 0] {
        if {[llength [original_COMMAND $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
puts "check: reading constraints/ul_track_pc.sdc"
if {[catch {read_sdc $::env(FLOW_DIR)/../constraints/ul_track_pc.sdc} message]} {
  lappend failures "reading the SDC stopped: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename original_$command $command
}
foreach query [lsort -unique $::unmatched] {
  lappend failures "constraint matches nothing: $query"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers
puts "check: timing setup"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_report [sta::redirect_string_end]

# Drop the listed pins of spare cells, whose inputs and clock pins are tied
# low, and a heading whose every pin was a spare's
set spare_pin {^\s+spare_g[0-9][0-9]+_(inv_[01]|nand2_[01]|nor2_0|delay|aoi21|oai21|mux2|xor2|buf4|flop_[01]|tie_[0-3])/}
set kept {}
set spare_lines 0
proc keep_section {heading items spares} {
  if {$heading ne "" && ([llength $items] || $spares == 0)} {
    lappend ::kept $heading
  }
  lappend ::kept {*}$items
}
set heading ""
set items {}
set spares 0
# Set aside, too, endpoints that only test_mode reaches (the clock gates'
# test enables), since the SDC leaves test_mode untimed in the merged mode
# and each sign-off mode holds it constant
set test_mode_lines 0
proc only_test_mode {line} {
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]] != 1} {
    return 0
  }
  set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
  return [expr {[llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq "test_mode"}]
}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp $spare_pin $line]} {
    incr spares
    incr spare_lines
  } elseif {[string is space [string index $line 0]] && [only_test_mode $line]} {
    incr spares
    incr test_mode_lines
  } elseif {[string is space [string index $line 0]]} {
    lappend items $line
  } else {
    keep_section $heading $items $spares
    set heading $line
    set items {}
    set spares 0
  }
}
keep_section $heading $items $spares
if {[llength $kept]} {
  puts [join $kept "\n"]
}
puts "check: $spare_lines lines of check_setup that name a spare cell's pin set aside"
puts "check: $test_mode_lines unconstrained endpoints that only test_mode reaches set aside"
if {[llength $kept]} {
  lappend failures "check_setup reports problems"
}

# Macros: placed, inside the core, on the manufacturing grid, apart
puts "check: macros"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Standard cells legal
puts "check: placement legality"
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies: every supply pin on a supply net, and each net in one piece
puts "check: supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "PLACE CHECK FAIL: $failure"
  }
  exit 1
}
puts "PLACE CHECK PASS"
