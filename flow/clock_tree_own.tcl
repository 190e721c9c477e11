# Own clock tree
#
# Sourced by flow/clock_tree.tcl once the tree builder has run. The
# builder's tree is taken out again, and every register gets the same
# stages: trunk, head (a copy of its clock gate, or a buffer), branch
# buffer, leaf. The plan's Clock tree section gives the sizes and why.

source $::env(FLOW_DIR)/clock_balance.tcl

proc ::ot_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc ::ot_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Keep-out boxes (um): every macro grown by its halo and a margin
set ::ot_keepout {}
set ::ot_macros {}
set ::ot_units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set grow [expr {$::env(MACRO_HALO) + 3.0}]
    lappend ::ot_macros [list [expr {[$box xMin] / double($::ot_units)}] [expr {[$box yMin] / double($::ot_units)}] \
                              [expr {[$box xMax] / double($::ot_units)}] [expr {[$box yMax] / double($::ot_units)}]]
    lappend ::ot_keepout [list [expr {[$box xMin] / double($::ot_units) - $grow}] \
                               [expr {[$box yMin] / double($::ot_units) - $grow}] \
                               [expr {[$box xMax] / double($::ot_units) + $grow}] \
                               [expr {[$box yMax] / double($::ot_units) + $grow}]]
  }
}
set core [[ord::get_db_block] getCoreArea]
set ::ot_core [list [expr {[$core xMin] / double($::ot_units) + 5.0}] [expr {[$core yMin] / double($::ot_units) + 5.0}] \
                    [expr {[$core xMax] / double($::ot_units) - 5.0}] [expr {[$core yMax] / double($::ot_units) - 5.0}]]

# A point moved out of every keep-out box, to the nearest edge, and into the core
proc ::ot_snap {x y} {
  lassign $::ot_core cx0 cy0 cx1 cy1
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::ot_keepout {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set best {}
        foreach {d nx ny} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
          if {$nx < $cx0 || $nx > $cx1 || $ny < $cy0 || $ny > $cy1} {
            continue
          }
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $nx $ny]
          }
        }
        if {$best ne ""} {
          lassign $best d x y
          set moved 1
        }
      }
    }
    set x [expr {min(max($x, $cx0), $cx1)}]
    set y [expr {min(max($y, $cy0), $cy1)}]
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc ::ot_create {master name x y} {
  set block [ord::get_db_block]
  lassign [::ot_snap $x $y] x y
  set inst [odb::dbInst_create $block [::ot_master $master] $name]
  $inst setLocation [expr {round($x * $::ot_units)}] [expr {round($y * $::ot_units)}]
  $inst setPlacementStatus PLACED
  incr ::ot_count($master)
  return $inst
}
proc ::ot_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock tree: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

# A box that overlaps an SRAM
proc ::ot_crosses_macro {x0 y0 x1 y1} {
  foreach box $::ot_macros {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

# Split items {x y payload} into groups of at most maxn that span at most
# span um (half perimeter) and, with avoid, whose box overlaps no SRAM. A
# group above maxn is cut into ceil(n / maxn) groups of nearly equal size,
# by halves along its longer side.
proc ::ot_split {items span maxn {avoid 1}} {
  set n [llength $items]
  if {$n == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set crosses [expr {$avoid && $n > 1 && [::ot_crosses_macro [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]}]
  if {$n <= $maxn && ($width + $height <= $span || $n == 1) && !$crosses} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  if {$n > $maxn} {
    set groups [expr {($n + $maxn - 1) / $maxn}]
    set first [expr {round($n * double($groups / 2) / $groups)}]
  } else {
    set first [expr {$n / 2}]
  }
  set first [expr {max(1, min($n - 1, $first))}]
  return [concat [::ot_split [lrange $sorted 0 [expr {$first - 1}]] $span $maxn $avoid] \
                 [::ot_split [lrange $sorted $first end] $span $maxn $avoid]]
}
# Merge each group of at most CLOCK_MERGE_MAX items into the nearest other
# group (centres) with which it stays within maxn items and span um and,
# with avoid, overlaps no SRAM. The halving in ot_split leaves groups of one
# or two registers, whose lightly loaded chains were the earliest of run
# 028 (80 one-register leaves and 12 single-head trunk buffers in its base).
proc ::ot_box_ok {items span avoid} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$x1 - $x0 + $y1 - $y0 > $span} {
    return 0
  }
  return [expr {!$avoid || ![::ot_crosses_macro $x0 $y0 $x1 $y1]}]
}
proc ::ot_merge {groups span maxn {avoid 1}} {
  set small $::env(CLOCK_MERGE_MAX)
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] > $small} {
        continue
      }
      lassign [::ot_centre $group] gx gy
      set best -1
      set best_d 0
      for {set j 0} {$j < [llength $groups]} {incr j} {
        set other [lindex $groups $j]
        if {$j == $i || [llength $group] + [llength $other] > $maxn} {
          continue
        }
        lassign [::ot_centre $other] ox oy
        set d [expr {abs($gx - $ox) + abs($gy - $oy)}]
        if {($best < 0 || $d < $best_d) && [::ot_box_ok [concat $group $other] $span $avoid]} {
          set best $j
          set best_d $d
        }
      }
      if {$best >= 0} {
        set groups [lreplace $groups $best $best [concat [lindex $groups $best] $group]]
        set groups [lreplace $groups $i $i]
        set merged 1
        break
      }
    }
  }
  return $groups
}
proc ::ot_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}
# Hang the loads of a group (payloads are ITerms) on a new net driven by iterm
proc ::ot_drive {driver group net_name} {
  set net [::ot_net $net_name]
  $driver connect $net
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}



# 1. Take the builder's tree out. Collect, below each source net (a clock
# port's net or a clock gate's output), the clock pins that it reaches
# through buffers and inverters, then remove those cells and their nets and
# put the pins back on the source.
set block [ord::get_db_block]
set ::ot_removed {}
proc ::ot_collect {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[::ot_is_buffer $inst]} {
      lappend ::ot_removed $inst
      set out [::ot_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[::ot_collect [$out getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set ::ot_sources {}
foreach name {clk pclk} {
  set root [$block findNet $name]
  set sinks [::ot_collect $root]
  lappend ::ot_sources [list $root $sinks]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[::ot_is_gate $inst]} {
      set gclk [[$inst findITerm GCLK] getNet]
      lappend ::ot_sources [list $gclk [::ot_collect $gclk]]
    }
  }
}
set removed_nets {}
foreach inst $::ot_removed {
  set out [::ot_output $inst]
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    lappend removed_nets [$out getNet]
  }
}
foreach source $::ot_sources {
  lassign $source net sinks
  foreach iterm $sinks {
    $iterm disconnect
  }
}
foreach inst $::ot_removed {
  odb::dbInst_destroy $inst
}
# Destroy the nets in the order of the walk. Sorted, their handles went by
# address, and the new tree's nets took other ids from run to run.
set unique_nets [dict create]
foreach net $removed_nets {
  dict set unique_nets $net 1
}
foreach net [dict keys $unique_nets] {
  odb::dbNet_destroy $net
}
# dummy loads left without an input net
set dummies 0
foreach inst [$block getInsts] {
  if {[string match "clkload*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
foreach source $::ot_sources {
  lassign $source net sinks
  foreach iterm $sinks {
    $iterm connect $net
  }
}
puts "Own clock tree: removed [llength $::ot_removed] cells of the builder's tree and $dummies dummy loads"

# 2. Sinks of each port: ungated registers, gates, SRAMs; and each gate's registers
array set ::ot_count {}
set fanout 8
proc ::ot_items {iterms} {
  return [lmap iterm $iterms {list {*}[::ct_xy [$iterm getInst]] $iterm}]
}

# Build the branches of one group of registers. first_cell is the gate (or
# "" for an ungated group); returns the branch inputs as items {x y iterm}.
proc ::ot_branches {registers gate tag} {
  set leaf_span $::env(CLOCK_LEAF_SPAN_UM)
  set branch_span $::env(CLOCK_BRANCH_SPAN_UM)
  set fanout 8
  set leaves {}
  foreach group [::ot_merge [::ot_split [::ot_items $registers] $leaf_span $fanout] $leaf_span $fanout] {
    lassign [::ot_centre $group] x y
    set leaf [::ot_create $::env(CLOCK_OWN_LEAF) "clkbuf_own_leaf_$::ot_leaf_n" $x $y]
    ::ot_drive [$leaf findITerm X] $group "clknet_own_leaf_$::ot_leaf_n"
    lappend leaves [list {*}[::ct_xy $leaf] [$leaf findITerm A]]
    incr ::ot_leaf_n
  }
  set inputs {}
  set copies 0
  foreach group [::ot_merge [::ot_split $leaves $branch_span $fanout] $branch_span $fanout] {
    lassign [::ot_centre $group] x y
    set bbuf [::ot_create $::env(CLOCK_OWN_BRANCH) "clkbuf_own_branch_$::ot_branch_n" $x $y]
    ::ot_drive [$bbuf findITerm X] $group "clknet_own_branch_$::ot_branch_n"
    if {$gate eq ""} {
      set head [::ot_create $::env(CLOCK_OWN_UNGATED) "clkbuf_own_ungated_$::ot_branch_n" [expr {$x - 2.0}] $y]
      set head_out [$head findITerm X]
      set head_in [$head findITerm A]
    } else {
      if {$copies == 0} {
        set head $gate
        lassign [::ot_snap [expr {$x - 4.0}] $y] hx hy
        $head setLocation [expr {round($hx * $::ot_units)}] [expr {round($hy * $::ot_units)}]
        $head setPlacementStatus PLACED
        [$head findITerm GCLK] disconnect
      } else {
        set head [::ot_create [[$gate getMaster] getName] "[$gate getName]_clone_$copies" [expr {$x - 4.0}] $y]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
          }
          [$head findITerm $pin] connect [$iterm getNet]
        }
        incr ::ot_clone_n
      }
      incr copies
      set head_out [$head findITerm GCLK]
      set head_in [$head findITerm CLK]
    }
    set net [::ot_net "clknet_own_head_$::ot_branch_n"]
    $head_out connect $net
    [$bbuf findITerm A] connect $net
    lappend inputs [list {*}[::ct_xy $head] $head_in]
    incr ::ot_branch_n
  }
  return $inputs
}
set ::ot_leaf_n 0
set ::ot_branch_n 0
set ::ot_clone_n 0

foreach name {clk pclk} {
  set root [$block findNet $name]
  set ungated {}
  set gates {}
  set srams {}
  foreach iterm [::ct_loads $root] {
    set inst [$iterm getInst]
    if {[::ot_is_gate $inst]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend srams $iterm
    } else {
      lappend ungated $iterm
    }
  }
  set trunk_sinks {}
  if {[llength $ungated] > 0} {
    lappend trunk_sinks {*}[::ot_branches $ungated "" "${name}_ungated"]
  }
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set registers [::ct_loads $gclk]
    foreach iterm $registers {
      if {[::ot_is_gate [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
        error "clock tree: [[$iterm getInst] getName] behind gate [$gate getName] is not a register"
      }
    }
    # the gate's own pin leaves the root; its branches take it back below
    [$gate findITerm CLK] disconnect
    lappend trunk_sinks {*}[::ot_branches $registers $gate [$gate getName]]
    if {[llength [$gclk getITerms]] == 0} {
      odb::dbNet_destroy $gclk
    }
  }
  # one buffer for each SRAM, beside its clock pins
  set by_sram [dict create]
  foreach pin $srams {
    dict lappend by_sram [[$pin getInst] getName] $pin
  }
  dict for {sram_name pins} $by_sram {
    set box [[lindex $pins 0] getBBox]
    set sbuf [::ot_create $::env(CLOCK_OWN_SRAM) "clkbuf_own_sram_[llength $trunk_sinks]" \
              [expr {([$box xMin] + [$box xMax]) / 2.0 / $::ot_units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::ot_units}]]
    ::ot_drive [$sbuf findITerm X] [lmap pin $pins {list 0 0 $pin}] "clknet_own_sram_[$sbuf getName]"
    lappend trunk_sinks [list {*}[::ct_xy $sbuf] [$sbuf findITerm A]]
  }
  # Trunk: the sinks in groups of at most 8 by location, each behind one
  # buffer at its centre, level by level until one node is left, so that
  # every sink has the same depth
  set nodes $trunk_sinks
  set level 0
  while {1} {
    # the first level keeps its groups on one side of every SRAM
    set groups [::ot_merge [::ot_split $nodes 1e9 $fanout [expr {$level == 0}]] 1e9 $fanout [expr {$level == 0}]]
    set next {}
    set index 0
    foreach group $groups {
      lassign [::ot_centre $group] x y
      set buffer [::ot_create $::env(CLOCK_OWN_TRUNK) "clkbuf_own_${name}_L${level}_$index" $x $y]
      ::ot_drive [$buffer findITerm X] $group "clknet_own_${name}_L${level}_$index"
      lappend next [list {*}[::ct_xy $buffer] [$buffer findITerm A]]
      incr index
    }
    puts "Own clock tree: $name trunk level $level (from the sinks): [llength $groups] buffers for [llength $nodes] loads"
    set nodes $next
    incr level
    if {[llength $nodes] == 1} {
      break
    }
  }
  # root buffer beside the port
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set rootbuf [::ot_create $::env(CLOCK_OWN_TRUNK) "clkbuf_own_${name}_root" \
               [expr {([$box xMin] + [$box xMax]) / 2.0 / $::ot_units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::ot_units}]]
  ::ot_drive [$rootbuf findITerm X] $nodes "clknet_own_${name}_root"
  foreach iterm [::ct_loads $root] {
    error "clock tree: [[$iterm getInst] getName] left on $name"
  }
  [$rootbuf findITerm A] connect $root
  puts "Own clock tree: $name: [llength $ungated] ungated registers, [llength $gates] gates, [dict size $by_sram] SRAMs, [llength $trunk_sinks] trunk sinks, depth [expr {$level + 1}] trunk buffers"
}
global_connect
foreach {master count} [array get ::ot_count] {
  puts "Own clock tree: $count x $master"
}
puts "Own clock tree: $::ot_leaf_n leaves, $::ot_branch_n branches, $::ot_clone_n gate copies"

# Legalize the new cells. The enables that now drive several gate copies
# are buffered by the route stage's design repair: repair_design in this
# session, after the edits above, crashed in OpenSTA's network (run 026).
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# 3. Balance by sizing (flow/clock_balance.tcl), first on placement
# parasitics, then on the parasitics of a global route of the whole design
# with the route stage's settings, which see the detours around the SRAMs
::ot_balance placement
detailed_placement
if {$::env(CLOCK_BALANCE_GRT)} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  # the flow keeps the routing layers from this stage
  lassign [split $::env(CLOCK_ROUTING_LAYERS) -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/fastroute.tcl
  source $::env(FLOW_DIR)/route_layers.tcl
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  global_route -congestion_iterations 100 -allow_congestion
  ::ot_balance global_routing
  # Pads where the trunk's long nets leave some of its cells late, then the
  # balance again. Each legalisation runs inside an incremental global
  # route, which routes again the nets whose pins moved and the pads' new
  # nets: a second full global_route in this session left them unrouted
  # (EST-0026, trial tk4), and the balance then read the strip's tree 0.3 ns
  # wider than a global route of its result did.
  if {$::env(CLOCK_PAD_MAX) > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
    set pads [::ot_pad_trunk]
    detailed_placement
    global_route -end_incremental -allow_congestion
    if {$pads > 0} {
      ::ot_balance global_routing
    }
  }
  detailed_placement
}
estimate_parasitics -placement
