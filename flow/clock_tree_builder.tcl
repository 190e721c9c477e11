# Steps on the tree builder's tree (CLOCK_TREE_STYLE = builder), sourced
# by flow/clock_tree.tcl: releases up to 1.1 used these. The delay buffers
# above the register tree are bypassed, nets above a fanout of 8 split,
# gated branches balanced by moving their gates, the SRAM clocks advanced,
# far registers buffered and the leaf buffers resized.

set block [ord::get_db_block]

# The tree builder delays the root of the register tree to match the macro
# tree, whose sinks are the SRAMs and the clock gates. Both are moved below,
# so the delay buffers above the register tree only add insertion.
set bypassed 0
foreach root [$block getInsts] {
  if {![string match "clkbuf_regs_0_*" [$root getName]]} {
    continue
  }
  set input [$root findITerm A]
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "delaybuf_*" [[$driver getInst] getName]]
        || [llength [::ct_loads $net]] != 1} {
      break
    }
    set delay [$driver getInst]
    set upper [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $upper
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    incr bypassed
  }
  puts "Clock tree: [$root getName] now on [[$input getNet] getName]"
}
puts "Clock tree: bypassed $bypassed delay buffers above the register tree"

# The kit's fanout limit of 8 holds on clock nets too. The tree builder
# gives some gated branches a root with 16 or 32 loads, so split each such
# net into groups of at most 8 nearby loads, each behind a buffer of the
# driver's kind.
proc ::ct_split {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [::ct_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  # split so that the first half is a multiple of 8
  set groups [expr {([llength $loads] + 7) / 8}]
  set first [expr {(($groups + 1) / 2) * 8}]
  return [concat [::ct_split [lrange $sorted 0 [expr {$first - 1}]]] \
                 [::ct_split [lrange $sorted $first end]]]
}
set split_count 0
set added 0
set pending {}
foreach root $::ct_roots {
  foreach net [::ct_network $root 1] {
    if {[$net getFirstOutput] ne "NULL"} {
      lappend pending $net
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [::ct_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {![::ct_is_buffer $driver]} {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
  }
  foreach group [::ct_split $loads] {
    ::ct_hang $net $group $master "clksplit_${added}_[$net getName]"
    incr added
  }
  incr split_count
  lappend pending $net
}
global_connect
puts "Clock tree: split $split_count clock nets above a fanout of 8 with $added buffers"
estimate_parasitics -placement

# Balance the gated branches. Each clock gate's registers take their mean
# arrival to the mean of the registers on the ungated tree, by moving the
# gate's clock pin to the ungated tree net whose driver arrives closest to
# the arrival that this needs, among nets within reach and with room for a
# load.
set ::ct_reach_um 600.0
set ::ct_tolerance_ns 0.05
set moved_nets {}
set moved 0
foreach root $::ct_roots {
  set tree_nets [::ct_network $root 0]
  set ungated_sum 0.0
  set ungated_count 0
  set candidates {}
  foreach net $tree_nets {
    foreach iterm [::ct_loads $net] {
      set inst [$iterm getInst]
      if {![::ct_is_buffer $inst] && ![::ct_is_gate $inst] && ![[$inst getMaster] isBlock]} {
        set ungated_sum [expr {$ungated_sum + [::ct_arrival $iterm]}]
        incr ungated_count
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend candidates [list $net [::ct_arrival $driver] [::ct_xy [$driver getInst]]]
    }
  }
  if {$ungated_count == 0} {
    continue
  }
  set ungated_mean [expr {$ungated_sum / $ungated_count}]
  puts [format "Clock tree: %s has %d ungated registers, mean arrival %.3f ns" \
        [$root getName] $ungated_count $ungated_mean]
  foreach net $tree_nets {
    foreach gate_pin [::ct_loads $net] {
      set gate [$gate_pin getInst]
      if {![::ct_is_gate $gate] || [[$gate_pin getMTerm] getName] ne "CLK"} {
        continue
      }
      set gclk_net [[$gate findITerm GCLK] getNet]
      if {$gclk_net eq "NULL"} {
        continue
      }
      set sinks [::ct_sinks $gclk_net]
      if {[llength $sinks] == 0} {
        continue
      }
      set sum 0.0
      foreach iterm $sinks {
        set sum [expr {$sum + [::ct_arrival $iterm]}]
      }
      set offset [expr {$sum / [llength $sinks] - $ungated_mean}]
      if {abs($offset) <= $::ct_tolerance_ns} {
        puts [format "Clock tree: gate %s %+.3f ns, kept" [$gate getName] $offset]
        continue
      }
      set wanted [expr {[::ct_arrival $gate_pin] - $offset}]
      lassign [::ct_xy $gate] gx gy
      set best ""
      set best_error 1e9
      foreach candidate $candidates {
        lassign $candidate cnet arrival xy
        lassign $xy x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance > $::ct_reach_um || [llength [::ct_loads $cnet]] >= 8} {
          continue
        }
        # about 0.1 ns for each 600 um of wire to the gate at the slow corner
        set error [expr {abs($arrival + $distance / 6000.0 - $wanted)}]
        if {$error < $best_error} {
          set best_error $error
          set best $cnet
        }
      }
      if {$best eq "" || $best eq $net || $best_error >= abs($offset)} {
        puts [format "Clock tree: gate %s %+.3f ns, no better net in reach" [$gate getName] $offset]
        continue
      }
      $gate_pin disconnect
      $gate_pin connect $best
      lappend moved_nets $net
      incr moved
      puts [format "Clock tree: gate %s %+.3f ns, moved to %s (expected error %.3f ns)" \
            [$gate getName] $offset [$best getName] $best_error]
    }
  }
}
puts "Clock tree: moved $moved clock gates, removed [::ct_remove_unloaded $moved_nets] unloaded buffers"
estimate_parasitics -placement

# Clock the SRAMs early. Their reads take up to 7.6 ns of the period while
# their address and data inputs have about 5 ns to spare, so each SRAM's
# clock pin moves up its branch of the tree to the last net that arrives
# at least SRAM_CLOCK_ADVANCE_NS before the registers' mean arrival.
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [string match "*lgcp*" [$master getName]]} {
    continue
  }
  set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
  incr arrival_count
}
set register_mean [expr {$arrival_sum / $arrival_count}]
set sram_target [expr {$register_mean - $::env(SRAM_CLOCK_ADVANCE_NS)}]
puts [format "SRAM clock: register mean arrival %.3f ns, SRAM target %.3f ns" $register_mean $sram_target]

set block [ord::get_db_block]
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set old_net [$clock_pin getNet]
  set net $old_net
  set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]

  # walk up through the tree's buffers
  while {$arrival > $sram_target} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL"} {
      break
    }
    set arrival [get_property [get_pins [[$upstream getInst] getName]/[[$upstream getMTerm] getName]] arrival_max_rise]
  }
  if {$net ne $old_net} {
    $clock_pin disconnect
    $clock_pin connect $net
    lappend sram_clock_nets $old_net
  }
  puts [format "SRAM clock: %s on %s, driver arrival %.3f ns" [$inst getName] [$net getName] $arrival]
}

# Remove the tree buffers that were left without a load
set removed [::ct_remove_unloaded $sram_clock_nets]
puts "SRAM clock: removed $removed tree buffers left without a load"
estimate_parasitics -placement
report_worst_slack -max

# Buffer the far registers of each clock net. Tree nets in sparse regions
# drive registers up to 380 um from their buffer, and those pins missed the
# 150 ps clock slew at typical on routed wires (up to 322 ps in run 016).
# Registers within CLOCK_FAR_UM of the driver stay on the net, and the rest
# go behind a buffer of their own in groups of at most 8 that span at most
# CLOCK_GROUP_UM.
proc ::ct_group {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [::ct_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && $width + $height <= $span} {
    return [list $loads]
  }
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [::ct_group [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [::ct_group [lrange $sorted $half end] $span]]
}
set far_nets 0
set far_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach root $::ct_roots {
  foreach net [::ct_network $root 1] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [::ct_xy [$driver getInst]] dx dy
    set far {}
    foreach iterm [::ct_loads $net] {
      set inst [$iterm getInst]
      if {[::ct_is_buffer $inst] || [::ct_is_gate $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [::ct_xy $inst] x y
      if {abs($x - $dx) + abs($y - $dy) > $::env(CLOCK_FAR_UM)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    incr far_nets
    foreach group [::ct_group $far $::env(CLOCK_GROUP_UM)] {
      ::ct_hang $net $group $buffer_master "clkfar_${far_buffers}_[$net getName]"
      incr far_buffers
    }
  }
}
global_connect
puts "Clock tree: $far_buffers buffers for far registers on $far_nets clock nets"

# Leaf buffers: a clock buffer that drives only register and SRAM clock
# pins takes CLOCK_LEAF_BUFFER. The tree builder puts sg13g2_buf_16 at
# every level, 1,875 of them (85,000 um2) in run 019.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set leaves 0
foreach root $::ct_roots {
  foreach net [::ct_network $root 1] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![::ct_is_buffer [$driver getInst]]} {
      continue
    }
    set leaf 1
    foreach iterm [::ct_loads $net] {
      set inst [$iterm getInst]
      if {[::ct_is_buffer $inst] || [::ct_is_gate $inst]} {
        set leaf 0
        break
      }
    }
    set buffer [$driver getInst]
    if {$leaf && [[$buffer getMaster] getName] ne $::env(CLOCK_LEAF_BUFFER)} {
      $buffer swapMaster $leaf_master
      incr leaves
    }
  }
}
puts "Clock tree: $leaves leaf buffers now $::env(CLOCK_LEAF_BUFFER)"
