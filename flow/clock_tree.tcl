# Timing repair after the clock tree

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival at each corner. The flow has
# unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Clock-tree cells and their walks
proc ::ct_is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}
proc ::ct_is_gate {inst} {
  return [string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]
}
proc ::ct_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc ::ct_xy {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
# The loads of a clock net: input ITerms other than the driver's
proc ::ct_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# Register and macro clock pins below a net, through buffers only
proc ::ct_sinks {net} {
  set sinks {}
  foreach iterm [::ct_loads $net] {
    set inst [$iterm getInst]
    if {[::ct_is_buffer $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[::ct_sinks [$output getNet]]
      }
    } elseif {![::ct_is_gate $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
# The nets of a clock's tree from its port: through buffers only, or
# through clock gates as well
proc ::ct_network {root through_gates} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [::ct_loads $net] {
      set inst [$iterm getInst]
      set output "NULL"
      if {[::ct_is_buffer $inst]} {
        set output [$inst findITerm X]
      } elseif {$through_gates && [::ct_is_gate $inst]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}
set ::ct_roots {}
foreach name {clk pclk} {
  lappend ::ct_roots [[ord::get_db_block] findNet $name]
}

# Remove buffers left without a load, walking up from the given nets
proc ::ct_remove_unloaded {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [::ct_loads $net]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![::ct_is_buffer [$driver getInst]]} {
      continue
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend nets $input_net
    incr removed
  }
  return $removed
}

# Hang a group of a clock net's loads on a new buffer at their centre
proc ::ct_hang {net group master name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach iterm $group {
    lassign [::ct_xy [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($sx / [llength $group] * $units)}] [expr {round($sy / [llength $group] * $units)}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
}

# The tree: the tree builder's, with the steps of releases up to 1.1, or
# the project's own (doc/plan.rst, Clock tree)
if {$::env(CLOCK_TREE_STYLE) eq "own"} {
  source $::env(FLOW_DIR)/clock_tree_own.tcl
} elseif {$::env(CLOCK_TREE_STYLE) eq "builder"} {
  source $::env(FLOW_DIR)/clock_tree_builder.tcl
} else {
  error "clock tree: CLOCK_TREE_STYLE is $::env(CLOCK_TREE_STYLE), not own or builder"
}

# Share tie cells: the placer's netlist has one tie cell for each constant
# pin (4,100 sg13g2_tiehi, 29,800 um2, in run 019, most on the reset pins of
# flops without a reset). Loads within a square of TIE_SHARE_UM take one tie
# cell, up to TIE_SHARE_FANOUT of them; the other tie cells are removed.
proc ::tie_share {span fanout} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out $iterm
      }
    }
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [::ct_xy [[lindex $loads 0] getInst]] x y
    set key "$master [expr {int($x / $span)}] [expr {int($y / $span)}]"
    dict lappend buckets $key [list $inst $net [lindex $loads 0]]
  }
  set removed 0
  dict for {key items} $buckets {
    for {set i 0} {$i < [llength $items]} {incr i $fanout} {
      set group [lrange $items $i [expr {$i + $fanout - 1}]]
      lassign [lindex $group 0] keep keep_net
      foreach item [lrange $group 1 end] {
        lassign $item inst net load
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}
# Scan chains by the tree's leaves (SCAN_LEAF_ORDER), before timing repair
if {$::env(SCAN_LEAF_ORDER)} {
  source $::env(FLOW_DIR)/scan_leaf_order.tcl
}

puts "Tie cells: [::tie_share $::env(TIE_SHARE_UM) $::env(TIE_SHARE_FANOUT)] removed, their pins sharing a neighbour's"
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing_helper -setup -skip_last_gasp
repair_timing_helper -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize the repair buffers
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup once more, because legalizing the tree and hold buffers moves
# cells out of the densest bins by up to 270 um
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
