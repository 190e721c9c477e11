# Balancing of the own clock tree by sizing (CLOCK_TREE_STYLE = own),
# sourced by flow/clock_tree_own.tcl on placement parasitics. The procedure
# takes the parasitics' kind, but the route stage does not call it: on the
# global routes its sizes stopped the repair that followed with EST-0104
# (run 026), and with both corners loaded its arrivals mix them.

proc ::ot_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $name"
  }
  return $master
}
proc ::ot_is_gate {inst} {
  return [string match "*lgcp*" [[$inst getMaster] getName]]
}

# Balance by sizing. Every register passes the same kinds of cells, but
# their loads differ (a leaf with 2 registers is faster than one with 8),
# so each cell of the tree is sized, one level at a time from the root
# down, towards the mean arrival of its clock's registers: a cell whose
# registers arrive early by more than CLOCK_BALANCE_NS takes the next
# smaller size of its level, one that arrives late the next larger.
# The late arrival only: with both corners loaded the early arrival is
# the fast corner's.
proc ::ot_level {inst} {
  set name [$inst getName]
  if {[regexp {^clkbuf_own_(leaf|branch|ungated|pad)_} $name -> kind]} {
    return $kind
  }
  if {[regexp {^clkbuf_own_(p?clk)_L([0-9]+)_} $name -> clock level]} {
    return "trunk$level"
  }
  return ""
}
# Sizes of each level, slowest first. A gated branch buffer stays at most
# buf_8, since a larger input slows the gate copy that drives it by more
# than the larger buffer gains (run 026).
set ::ot_sizes [dict create \
  leaf    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  branch  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  gated   {sg13g2_buf_4 sg13g2_buf_8} \
  ungated {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} \
  trunk   {sg13g2_buf_8 sg13g2_buf_16} \
  pad     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}]
# A leaf takes its smallest size only with at most this many registers
# within this half perimeter (um): run 027's buf_1 leaf with two registers
# 145 um apart gave 160 ps of clock slew at typical, against 150 ps
set ::ot_small_leaf_loads 3
set ::ot_small_leaf_span_um 40.0
proc ::ot_register_arrivals {clock} {
  set result {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [::ot_is_gate $inst]} {
      continue
    }
    lappend result [list $inst [get_property $pin arrival_max_rise]]
  }
  return $result
}
# {cell {sum count}} over the registers below each tree cell
proc ::ot_cell_means {arrivals} {
  set sums [dict create]
  foreach item $arrivals {
    lassign $item inst mid
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set key [$cell getName]
      if {[dict exists $sums $key]} {
        lassign [dict get $sums $key] s n
        dict set sums $key [list [expr {$s + $mid}] [expr {$n + 1}]]
      } else {
        dict set sums $key [list $mid 1]
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $sums
}
proc ::ot_skew {arrivals} {
  set mids [lmap item $arrivals {lindex $item 1}]
  return [list [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] \
               [expr {[tcl::mathop::+ 0 {*}$mids] / [llength $mids]}]]
}

# worst slew (slow corner) at the loads of a tree cell
proc ::ot_load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc ::ot_balance {parasitics} {
  set block [ord::get_db_block]
  set threshold $::env(CLOCK_BALANCE_NS)
  set levels {}
  foreach inst [$block getInsts] {
    set level [::ot_level $inst]
    if {$level ne "" && $level ni $levels} {
      lappend levels $level
    }
  }
  set trunks [lsort -decreasing [lsearch -all -inline $levels trunk*]]
  set order [concat $trunks [lsearch -all -inline -not $levels trunk*]]
  # trunk pads after the trunk, ungated heads before the branch buffers,
  # then the leaves
  set order [concat $trunks [lsearch -all -inline $order pad] [lsearch -all -inline $order ungated] \
                    [lsearch -all -inline $order branch] [lsearch -all -inline $order leaf]]
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    foreach level $order {
      estimate_parasitics -$parasitics
      set means [dict create]
      set targets [dict create]
      foreach clock {clk pclk} {
        set arrivals [::ot_register_arrivals $clock]
        lassign [::ot_skew $arrivals] skew target
        if {$level eq [lindex $order 0]} {
          puts [format "Own clock tree: balance pass %d, %s: register skew %.3f ns, mean %.3f ns" $pass $clock $skew $target]
        }
        dict for {cell sum} [::ot_cell_means $arrivals] {
          dict set means $cell $sum
          dict set targets $cell $target
        }
      }
      set kind [regsub {[0-9]+$} $level {}]
      set up 0
      set down 0
      foreach inst [$block getInsts] {
        if {[::ot_level $inst] ne $level || ![dict exists $means [$inst getName]]} {
          continue
        }
        lassign [dict get $means [$inst getName]] sum count
        set error [expr {$sum / $count - [dict get $targets [$inst getName]]}]
        set sizes [dict get $::ot_sizes $kind]
        if {$kind eq "branch"} {
          set head [[[$inst findITerm A] getNet] getFirstOutput]
          if {$head ne "NULL" && [::ot_is_gate [$head getInst]]} {
            set sizes [dict get $::ot_sizes gated]
          }
        }
        set leaf_net [[$inst findITerm X] getNet]
        set leaf_box [$leaf_net getTermBBox]
        set leaf_span [expr {([$leaf_box dx] + [$leaf_box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$kind eq "leaf" && ([llength [$leaf_net getITerms]] - 1 > $::ot_small_leaf_loads
                                 || $leaf_span > $::ot_small_leaf_span_um)} {
          set sizes [lrange $sizes 1 end]
          # a leaf that legalization has spread leaves the smallest size
          if {[[$inst getMaster] getName] eq [lindex [dict get $::ot_sizes leaf] 0]} {
            $inst swapMaster [::ot_master [lindex $sizes 0]]
          }
        }
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < 0} {
          continue
        }
        if {$error < -$threshold && $index > 0} {
          # a smaller cell only while the slew at its loads stays at most
          # CLOCK_BALANCE_SLEW_NS: a weak cell on a long or loaded net makes
          # its delay follow the wire estimate (trial own8: a buf_1 head, a
          # buf_4 branch over 211 um and a buf_2 leaf with 8 registers were
          # 0.3 ns late at the route stage's global route)
          $inst swapMaster [::ot_master [lindex $sizes [expr {$index - 1}]]]
          if {[::ot_load_slew $inst] > $::env(CLOCK_BALANCE_SLEW_NS)} {
            $inst swapMaster [::ot_master [lindex $sizes $index]]
          } else {
            incr down
          }
        } elseif {$error > $threshold && $index < [llength $sizes] - 1} {
          $inst swapMaster [::ot_master [lindex $sizes [expr {$index + 1}]]]
          incr up
        }
      }
      puts "Own clock tree: balance pass $pass, $level: $down cells smaller, $up larger"
    }
    ::ot_balance_srams $parasitics
  }
  estimate_parasitics -$parasitics
  foreach clock {clk pclk} {
    lassign [::ot_skew [::ot_register_arrivals $clock]] skew target
    puts [format "Own clock tree: balanced, %s: register skew %.3f ns, mean %.3f ns" $clock $skew $target]
  }
}

# Each SRAM's buffer is sized towards SRAM_CLOCK_ADVANCE_NS ahead of the
# mean late arrival of the registers of clk
proc ::ot_balance_srams {parasitics} {
  estimate_parasitics -$parasitics
  lassign [::ot_skew [::ot_register_arrivals clk]] skew mean
  set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE_NS)}]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf_own_sram_*" [$inst getName]]} {
      continue
    }
    set worst ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$worst eq "" || $arrival < $worst} {
          set worst $arrival
        }
      }
    }
    set index [lsearch $sizes [[$inst getMaster] getName]]
    set error [expr {$worst - $target}]
    if {$error < -$::env(CLOCK_BALANCE_NS) && $index > 0} {
      $inst swapMaster [::ot_master [lindex $sizes [expr {$index - 1}]]]
    } elseif {$error > $::env(CLOCK_BALANCE_NS) && $index < [llength $sizes] - 1} {
      $inst swapMaster [::ot_master [lindex $sizes [expr {$index + 1}]]]
    }
    puts [format "Own clock tree: %s %+.3f ns against %.3f ns ahead, now %s" [$inst getName] \
          $error $::env(SRAM_CLOCK_ADVANCE_NS) [[$inst getMaster] getName]]
  }
}

# The lowest-level trunk cells of clk below a trunk cell
proc ::ot_trunk_below {inst} {
  set found {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![regexp {^clkbuf_own_clk_L([0-9]+)_} [$load getName] -> level]} {
      continue
    }
    if {$level == 0} {
      lappend found [$load getName]
    } else {
      lappend found {*}[::ot_trunk_below $load]
    }
  }
  return $found
}

# Pads in the trunk of clk, on the global routes. The trunk's long nets
# reach their far loads late: on a global route of run 031's base tree the
# lowest trunk level's outputs spread over 0.38 ns (sign-off's extraction:
# 1.123 to 1.507 ns at slow), more than sizing below them can take up,
# since a wire's delay grows with the square of its length and the far
# loads sit up to 750 um from their driver. Each lowest-level trunk cell
# lags the latest one by some time. From the level below the top down, a
# cell takes as many pads (CLOCK_PAD_CELL, about CLOCK_PAD_NS each) in
# series in front of its input as the least lag of the lowest-level cells
# below it allows, and that delay is taken off their lags; a lowest-level
# cell then takes round(lag / CLOCK_PAD_NS) pads for what is left, where
# that is more than CLOCK_PAD_MIN_NS. No cell takes more than
# CLOCK_PAD_MAX. The balance that follows sizes the pads with the rest of
# the tree. Returns the number of pads.
proc ::ot_pad_trunk {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  estimate_parasitics -global_routing
  set pad_ns $::env(CLOCK_PAD_NS)
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_own_clk_L([0-9]+)_} [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  if {![dict exists $levels 0]} {
    return 0
  }
  # the lowest level's output arrivals, read before any pad goes in: a net
  # that a pad joins loses its global route's parasitics
  set lag [dict create]
  foreach inst [dict get $levels 0] {
    dict set lag [$inst getName] [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[dict values $lag]]
  dict for {name arrival} $lag {
    dict set lag $name [expr {$latest - $arrival}]
  }
  set count 0
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    set cells [dict get $levels $level]
    if {[llength $cells] < 2} {
      continue
    }
    set padded 0
    foreach inst $cells {
      set name [$inst getName]
      if {$level == 0} {
        set n [expr {[dict get $lag $name] > $::env(CLOCK_PAD_MIN_NS) ? round([dict get $lag $name] / $pad_ns) : 0}]
      } else {
        set below [::ot_trunk_below $inst]
        if {[llength $below] == 0} {
          continue
        }
        set least [tcl::mathfunc::min {*}[lmap cell $below {dict get $lag $cell}]]
        set n [expr {int(floor($least / $pad_ns))}]
        foreach cell $below {
          dict set lag $cell [expr {[dict get $lag $cell] - min($n, $::env(CLOCK_PAD_MAX)) * $pad_ns}]
        }
      }
      set n [expr {min($n, $::env(CLOCK_PAD_MAX))}]
      if {$n < 1} {
        continue
      }
      lassign [$inst getLocation] x y
      set input [$inst findITerm A]
      set net [$input getNet]
      $input disconnect
      for {set k 0} {$k < $n} {incr k} {
        set pad [odb::dbInst_create $block [::ot_master $::env(CLOCK_PAD_CELL)] "clkbuf_own_pad_${name}_$k"]
        $pad setLocation [expr {$x - round(($k + 1) * 4.0 * $units)}] $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        set net [odb::dbNet_create $block "clknet_own_pad_${name}_$k"]
        $net setSigType CLOCK
        [$pad findITerm X] connect $net
        incr count
      }
      $input connect $net
      incr padded
    }
    puts [format "Own clock tree: trunk level %d of clk: %d of %d cells padded" $level $padded [llength $cells]]
  }
  global_connect
  puts [format "Own clock tree: %d trunk pads, lowest trunk level's latest output %.3f ns" $count $latest]
  return $count
}
