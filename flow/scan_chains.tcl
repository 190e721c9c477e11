# Scan chain stitching

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scan_order.tcl
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Take an input port's net, or the net behind its port buffer
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 821 "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_q"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 822 "scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $x $y $inst]
}
puts "Scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains pclk]] on pclk"

# Walk a group of flops north on its west half and south on its east half,
# so that the chain starts and ends near the south edge
proc loop_order {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [concat $north $south]
}

# Cut the clk flops into vertical strips of equal count, one a chain
set chains {}
set flops [lsort -integer -index 0 [dict get $domains clk]]
set per_chain [expr {int(ceil([llength $flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [loop_order [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [loop_order [dict get $domains pclk]]

# Never end a chain on a synchronizer's first stage, whose output the
# crossing check would then see feeding a port
proc end_on_safe_flop {members} {
  set last [lindex $members end]
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [string match "*stage1*" [[lindex [lindex $members $index] 2] getName]]} {
    incr index -1
  }
  if {$index == [llength $members] - 1} {
    return $members
  }
  set moved [lindex $members $index]
  return [concat [lreplace $members $index $index] [list $moved]]
}

set chains [lmap members $chains {end_on_safe_flop $members}]

# Take the base revision's chains in the strip revision, whose logic must
# equal the base's, scan wiring included
if {$::env(VARIANT) eq "strip"} {
  set order_file [file join [file dirname $::env(RESULTS_DIR)] base scan_order.tsv]
  set chains [lmap members [::scan_order_read $order_file] {lmap inst $members {list 0 0 $inst}}]
  puts "Scan chains: taken from $order_file"
}

# Write the chains' order for the strip revision
::scan_order_write $::env(RESULTS_DIR)/scan_order.tsv [lmap members $chains {lmap member $members {lindex $member 2}}] \
  "Scan chain order, written by flow/scan_chains.tcl"

set scan_enable [port_net $block scan_en]
set chain 0
foreach members $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 2]
    set data [$inst findITerm SCD]
    set enable [$inst findITerm SCE]
    $data disconnect
    $data connect $previous
    $enable disconnect
    $enable connect $scan_enable
    set previous [output_net $block [$inst findITerm Q]]
  }

  # Hang the port on the last flop, through its output buffer if it has one
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver ""
  foreach candidate [$out_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver ne "" && [string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    $out_bterm disconnect
    $out_bterm connect $previous
  }
  puts "Chain $chain: [llength $members] flops"
  incr chain
}

# Drop tie cells that the chains left with no load
foreach inst [$block getInsts] {
  if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
