# Scan chains ordered by the clock tree's leaves
#
# Sourced by clock_tree.tcl (whose ::ct_xy it uses) once the tree and its far-register buffers are
# built, before timing repair. Placement (scan_chains.tcl) stitched each
# chain in a loop by location alone, before the tree existed: in run 022's
# base only 924 of 6,171 shift pairs had both flops on one leaf net, a pair
# lay 38.8 um apart at the median (107 um at the 90th percentile), and about
# 900 hold delay cells stood in front of scan inputs. Here each chain keeps
# its flops, its scan-in net and its scan-out port, and is stitched again:
# its flops are grouped by the leaf net that clocks them, the groups are
# walked in an even number of columns, north in one and south in the next,
# so that the chain still starts and ends near the south edge, latest clock
# first within each band of a column, and the flops of one leaf are taken
# nearest first.
#
# The strip revision's logic must equal the base's, scan wiring included,
# so the strip takes the base's order (scan_order_leaves.tsv, written
# here by the base's clock-tree stage) rather than its own tree's leaves.

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scan_order.tcl

# The instance that drives a flop's clock pin: its leaf
proc ::slo_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}
proc ::slo_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_q"]
    $iterm connect $net
  }
  return $net
}
# Shift pairs of a chain: summed distance in um, and pairs on one leaf
# and pairs whose capture clock is later than the launch clock by more than
# SCAN_LEAF_LATENCY_STEP_NS
proc ::slo_measure {members} {
  set length 0.0
  set same 0
  set late 0
  foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
    lassign [::ct_xy $a] ax ay
    lassign [::ct_xy $b] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
    set leaf_a [::slo_leaf $a]
    set leaf_b [::slo_leaf $b]
    if {$leaf_a eq $leaf_b} {
      incr same
    } elseif {[dict get $::slo_latency $leaf_b] - [dict get $::slo_latency $leaf_a] > $::env(SCAN_LEAF_LATENCY_STEP_NS)} {
      incr late
    }
  }
  return [list $length $same $late]
}

# Order one chain's flops by leaf, then by location
proc ::slo_order {members} {
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [::slo_leaf $inst] $inst
  }
  set centres {}
  set xs {}
  dict for {leaf insts} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      lassign [::ct_xy $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $insts]}]
    lappend centres [list $cx [expr {$sy / [llength $insts]}] $leaf]
    lappend xs $cx
  }
  # Columns of about SCAN_LEAF_COLUMN_UM, an even number of them
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set columns [expr {max(2, 2 * int(round($width / $::env(SCAN_LEAF_COLUMN_UM) / 2.0)))}]
  set centres [lsort -real -index 0 $centres]
  set per_column [expr {int(ceil([llength $centres] / double($columns)))}]
  # Each column is cut into bands of SCAN_LEAF_BAND_UM along the walk, and
  # a band's leaves are taken latest clock first, in steps of
  # SCAN_LEAF_LATENCY_STEP_NS (by location within a step): a shift from
  # one leaf into the next then meets a capture clock no later than its
  # launch clock, except once at the start of each band.
  set walk {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $centres [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set direction [expr {$column % 2 == 0 ? 1 : -1}]
    set keyed {}
    foreach centre $part {
      lassign $centre cx cy leaf
      set band [expr {int(floor($direction * $cy / $::env(SCAN_LEAF_BAND_UM)))}]
      set step [expr {int(floor([dict get $::slo_latency $leaf] / $::env(SCAN_LEAF_LATENCY_STEP_NS)))}]
      lappend keyed [list $band [expr {-$step}] [expr {$direction * $cy}] $centre]
    }
    # lsort is stable: sort by the last key first
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    foreach item $keyed {
      lappend walk [lindex $item 3]
    }
  }
  # Within a leaf, nearest first from where the chain stands
  set order {}
  lassign [::ct_xy [lindex $members 0]] px py
  foreach centre $walk {
    set left [dict get $groups [lindex $centre 2]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e12
      set index 0
      foreach inst $left {
        lassign [::ct_xy $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [::ct_xy $inst] px py
    }
  }
  # Never end a chain on a synchronizer's first stage, whose output the
  # crossing check would then see feeding a port
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [string match "*stage1*" [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < [llength $order] - 1} {
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }
  return $order
}

# The chains as placement stitched them
set chains [::scan_order_read $::env(RESULTS_DIR)/scan_order.tsv]

# Each leaf's clock latency: the mean late arrival at its flops' clock pins
set sums [dict create]
set counts [dict create]
foreach members $chains {
  foreach inst $members {
    set leaf [::slo_leaf $inst]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0.0) + $arrival}]
    dict incr counts $leaf
  }
}
set ::slo_latency [dict map {leaf sum} $sums {expr {$sum / [dict get $counts $leaf]}}]

# The new order: by leaf in the base, the base's in the strip
if {$::env(VARIANT) eq "strip"} {
  set order_file [file join [file dirname $::env(RESULTS_DIR)] base scan_order_leaves.tsv]
  if {![file exists $order_file]} {
    utl::error FLW 832 "the strip takes the base's scan order by leaves, and $order_file is missing: build the base's clock tree first"
  }
  set ordered [::scan_order_read $order_file]
  foreach members $chains new $ordered {
    if {[lsort [lmap i $members {$i getName}]] ne [lsort [lmap i $new {$i getName}]]} {
      utl::error FLW 834 "the base's scan order by leaves holds other flops than the strip's placed chains"
    }
  }
} else {
  set ordered [lmap members $chains {::slo_order $members}]
}

# Stitch each chain again: the first flop's scan input keeps the chain's
# scan-in net, each next flop takes its predecessor's Q, and the scan-out
# port moves to the new last flop
set touched {}
set chain 0
set before_length 0.0
set before_same 0
set before_late 0
set after_length 0.0
set after_same 0
set after_late 0
foreach members $chains new $ordered {
  lassign [::slo_measure $members] length same late
  set before_length [expr {$before_length + $length}]
  incr before_same $same
  incr before_late $late
  set previous [[[lindex $members 0] findITerm SCD] getNet]
  foreach inst $new {
    set data [$inst findITerm SCD]
    set old [$data getNet]
    if {$old ne $previous} {
      $data disconnect
      $data connect $previous
      lappend touched $old
    }
    set previous [::slo_q_net $inst]
  }
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne $previous} {
      lappend touched [$input getNet]
      $input disconnect
      $input connect $previous
    }
  } elseif {$out_net ne $previous} {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    $out_bterm disconnect
    $out_bterm connect $previous
  }
  lassign [::slo_measure $new] length same late
  set after_length [expr {$after_length + $length}]
  incr after_same $same
  incr after_late $late
  incr chain
}

# Buffers that only carried the old shift paths are left with no load
set removed 0
while {[llength $touched] > 0} {
  set net [lindex $touched 0]
  set touched [lrange $touched 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] &&
      ![string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
    continue
  }
  lappend touched [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# Write the order, for the strip
::scan_order_write $::env(RESULTS_DIR)/scan_order_leaves.tsv $ordered \
  "Scan chain order by clock-tree leaves, written by flow/scan_leaf_order.tcl"
puts [format "Scan leaf order: shift pairs on one leaf %d before, %d after; into a leaf clocked over %.2f ns later %d before, %d after; shift wiring %.0f um before, %.0f um after (flop to flop, Manhattan); %d buffers removed" \
      $before_same $after_same $::env(SCAN_LEAF_LATENCY_STEP_NS) $before_late $after_late $before_length $after_length $removed]
