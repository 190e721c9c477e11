# Timing ECO on the routed database

# Each round starts from ECO_START: the router's filled database in the
# first round, so that a changed script never builds on an earlier ECO, and
# the last round's result in the next ones. Cells and nets that a round adds
# carry its number (ECO_ROUND).
source $::env(SCRIPTS_DIR)/load.tcl
# Loaded with no constraints: ::eco_constrain (eco_common.tcl) reads them
# once the extraction is read
set unconstrained 5_eco_unconstrained.sdc
close [open $::env(RESULTS_DIR)/$unconstrained w]
load_design $::env(ECO_START) $unconstrained
source $::env(FLOW_DIR)/eco_common.tcl

# Write the routed database first, so that the stage passes it on unchanged
# when no repair runs or routing fails. A repair below writes it again.
write_db $::env(RESULTS_DIR)/5_route.odb

# The routed database is extracted in a session of its own (eco_extract.tcl):
# extract_parasitics rewrites the wires, and the detailed router then
# stopped on them with DRT-1010 (a non-orthogonal wire) on nets that the ECO
# had not touched.

# Estimate every net from placement first and read the extraction over it:
# the nets that repair changes are then estimated from placement. With
# their global routes instead, setup repair stopped on RSZ-0074 (no tree
# from the global routes of a net) in run 016.
estimate_parasitics -placement
::eco_read before
::eco_constrain
::eco_report before
# Join a buffer that odb created: its input to one net, its output to another
proc ::eco_wire_buffer {inst in_net out_net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $out_net
    } else {
      $iterm connect $in_net
    }
  }
}

# Put a buffer between each port and its logic where there is none. The
# scan chains join scan_in[0] to scan_in[6] straight to their first flop's
# SCD after the ports were buffered, and sign-off's port_buffers check
# failed on 8 ports in runs 017 and 019.
proc ::eco_port_buffers {cell {insert 1}} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    set loads 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      # antenna diodes are no logic, and a tie cell's constant needs no buffer
      if {[string match *antenna* $name]} {
        continue
      }
      if {[string match sg13g2_tie* $name]} {
        set bare 0
        break
      }
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal]} {
        incr loads
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_dlygate* $name]} {
          set bare 1
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_dlygate* $name]} {
          set bare 1
        }
      }
    }
    if {!$bare} {
      continue
    }
    set port [$bterm getName]
    if {!$insert} {
      incr count
      continue
    }
    # wired by odb: the port's side of the net keeps the port and the
    # buffer's input, the other side the logic
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master eco$::env(ECO_ROUND)_port_$count]
    set new_net [odb::dbNet_create $block eco$::env(ECO_ROUND)_port_net_$count]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
      puts "ECO: port $port has no buffer and none could be put in (name taken)"
      continue
    }
    lassign [$bterm getFirstPinLocation] ok px py
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $new_net
      }
      set a_net $net
      set x_net $new_net
    } else {
      $bterm disconnect
      $bterm connect $new_net
      set a_net $net
      set x_net $new_net
    }
    ::eco_wire_buffer $inst $a_net $x_net
    puts "ECO: port $port had logic with no buffer between; eco$::env(ECO_ROUND)_port_$count put in"
    incr count
  }
  return $count
}
# Pins of the SRAMs over their Liberty limits on the extraction, with a
# margin: an SRAM output's capacitance and an SRAM input's slew. The
# repair_design runs above leave them (run 019: A_DOUT[30] at 77.8 fF
# against 64 fF in the base, A_BIST_EN at 1.33 ns against 1.0 ns in the
# strip; the post-release trial: A_DOUT[6] at 64.16 fF), so each such net
# gets a buffer at the SRAM pin, which takes the long wire off the pin. The
# limits are read from report_check_types for each net.
# A slew margin of "none" leaves the inputs out.
proc ::eco_limit_rows {check net} {
  sta::redirect_string_begin
  report_check_types $check -net $net -max_count 100
  set text [sta::redirect_string_end]
  set rows [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      dict set rows $pin [list $limit $value]
    }
  }
  return $rows
}
proc ::eco_macro_pins {cell cap_margin slew_margin {insert 1}} {
  set block [ord::get_db_block]
  set count 0
  set inputs {}
  set_cmd_units -capacitance fF
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set sta_net [get_nets -of_objects [get_pins $pin_name]]
      if {[$iterm isOutputSignal]} {
        set check -max_capacitance
        set margin $cap_margin
        set unit fF
      } elseif {$slew_margin eq "none"} {
        continue
      } else {
        set check -max_slew
        set margin $slew_margin
        set unit ns
      }
      set rows [::eco_limit_rows $check $sta_net]
      if {![dict exists $rows $pin_name]} {
        error "ECO: no $check row for $pin_name"
      }
      lassign [dict get $rows $pin_name] limit value
      if {$value <= $limit * (1.0 - $margin / 100.0)} {
        continue
      }
      if {!$insert} {
        puts [format "ECO: %s %s %s against %s %s (margin %s%%)" $pin_name [string range $check 5 end] $value $limit $unit $margin]
        incr count
        continue
      }
      set name eco$::env(ECO_ROUND)_macro_$::eco_macro_count
      if {[$iterm isOutputSignal]} {
        if {[catch {insert_buffer -buffer_cell $cell -net $sta_net -buffer_name $name \
                      -net_name eco$::env(ECO_ROUND)_macro_net_$::eco_macro_count} message]} {
          error "ECO: no buffer for $pin_name ($message)"
        }
        set side "at the SRAM output"
      } else {
        lappend inputs [list $iterm $net $name $pin_name]
        set side "at the SRAM input"
      }
      puts [format "ECO: %s %s %s against %s %s (margin %s%%); buffer %s %s" $pin_name [string range $check 5 end] $value $limit $unit $margin $name $side]
      incr count
      incr ::eco_macro_count
    }
  }
  set_cmd_units -capacitance pF
  # An input's buffer stands at the SRAM pin and drives it alone: at the
  # driver (run 020) it left the long wire on the pin, and the BIST data
  # pins of the strip's outer-loop SRAM got slower each round (0.32 to
  # 0.79 ns). insert_buffer can't take an SRAM pin as a load (RSZ-3017), so
  # odb wires it, after the outputs' insert_buffer calls.
  foreach item $inputs {
    lassign $item iterm net name pin_name
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set new_net [odb::dbNet_create $block [string map {_macro_ _macro_net_} $name]]
    if {$inst eq "NULL" || $new_net eq "NULL"} {
      error "ECO: no buffer for $pin_name (name $name taken)"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $new_net
    ::eco_wire_buffer $inst $net $new_net
    incr ::eco_macro_odb
  }
  return $count
}
set ::eco_macro_count 0
set ::eco_macro_odb 0

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set bare_ports [::eco_port_buffers $::env(ECO_FANOUT_BUFFER) 0]
set macro_pins [::eco_macro_pins $::env(ECO_MACRO_BUFFER) $::env(ROUTE_CAP_MARGIN) $::env(ROUTE_SLEW_MARGIN) 0]
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $bare_ports == 0 && $macro_pins == 0} {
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
# and which pins each net joins, since removing a buffer hands its loads to
# its input net without moving a cell
proc ::eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [::eco_pins $net]
  }
}

# Repair with the fill cells out of the rows, and without the global
# router: with incremental routing on, setup repair stopped on RSZ-0074 and
# GRT-0703 (no route to a pin of a changed net). Every net is guided again
# by one full global route after repair.
remove_fillers

# Keep each net's stored guides, to give them back to the nets that the ECO
# leaves alone: with new guides that differ from their wires, the detailed
# router stopped on them with DRT-1010 (a non-orthogonal wire).
set stored_guides [dict create]
foreach net [$block getNets] {
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                   [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $kept] > 0} {
    dict set stored_guides [$net getName] $kept
  }
}

set port_buffers [::eco_port_buffers $::env(ECO_FANOUT_BUFFER)]
puts "ECO: $port_buffers port buffers"
# Cells added by odb, and the checks of the SRAM pins above, leave the
# estimator's state behind (EST-0104 in repair_design, with port buffers in
# the post-release trial and without them in run 020's second round):
# estimate again from placement and read the extraction over it, as at the
# start
estimate_parasitics -placement
::eco_read before

# Repair slew, capacitance and fanout under the route stage's slew cap
set_max_transition $::env(ROUTE_MAX_SLEW_NS) [current_design]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
::eco_report "after design repair (estimates for changed nets)"
set macro_buffers [::eco_macro_pins $::env(ECO_MACRO_BUFFER) $::env(ROUTE_CAP_MARGIN) $::env(ROUTE_SLEW_MARGIN)]
# buffers wired by odb leave the estimator behind, as the port buffers do
if {$::eco_macro_odb > 0} {
  estimate_parasitics -placement
  ::eco_read before
}
::eco_report "after $macro_buffers SRAM pin buffers (estimates for changed nets)"

# Take out chains of rebuffer cells on failing paths. Earlier setup repair
# strings single-load buffers in series, each worth about 0.1 ns: in run
# 040's first build the route stage left five on the sum_square paths of
# the pilot statistics, the ECO's repair added ten more, and each round read
# +0.07 to +0.13 ns on its estimates and -0.45 to -1.04 ns after the reroute.
proc ::eco_rebuffer_chains {min_length slack_limit} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "rebuffer*" $name] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match "rebuffer*" [$load getName]] && [string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
      dict set next $name [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set chain_cells {}
  dict for {head unused} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set cell $head
    while {[dict exists $next $cell]} {
      set cell [dict get $next $cell]
      lappend chain $cell
    }
    set slack [get_property [get_pins [lindex $chain end]/X] slack_max]
    if {[llength $chain] >= $min_length && $slack < $slack_limit} {
      puts [format "ECO: rebuffer chain of %d cells from %s, setup slack %.3f ns" [llength $chain] $head $slack]
      lappend chain_cells {*}$chain
    }
  }
  return $chain_cells
}
set chain_cells [::eco_rebuffer_chains 3 $::env(ECO_SETUP_MARGIN)]
# an empty list would take out every buffer
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}
::eco_report "after taking out [llength $chain_cells] rebuffer chain cells (estimates for changed nets)"

# Buffer each slow driver of a path below the setup margin at the driver
# itself. The kit has sg13g2_o21ai and sg13g2_xor2 in one size only, so
# sizing can't help such a gate on a long wire, and a buffer placed where
# the repair's estimates put it strayed from the driver. On a copy of run
# 040's base, three buffers so placed took setup from -0.404 to +0.128 ns
# on the extraction after the reroute.
set slow_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $::env(ECO_SLOW_DRIVER_NS)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] == 1} {
      dict set slow_nets [get_full_name $net] [list $net [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
}
set slow_buffers 0
dict for {name item} $slow_nets {
  lassign $item net pin_name slew
  set driver [sta::sta_to_db_inst [[get_pins $pin_name] instance]]
  lassign [$driver getLocation] x y
  set units [$block getDbUnitsPerMicron]
  set buffer_name eco$::env(ECO_ROUND)_slow_$slow_buffers
  if {[catch {insert_buffer -net $net -buffer_cell $::env(ECO_SLOW_DRIVER_BUFFER) \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name $buffer_name -net_name eco$::env(ECO_ROUND)_slow_net_$slow_buffers} message]} {
    puts "ECO: no buffer after $pin_name ($message)"
    continue
  }
  puts [format "ECO: %s after %s, whose slew was %.3f ns" $buffer_name $pin_name $slew]
  incr slow_buffers
}
::eco_report "after $slow_buffers slow-driver buffers (estimates for changed nets)"

# Repair setup without new buffers, whose nets the repair judges on
# placement estimates (see the chains above); a stop is reported and what
# it changed up to then stays
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_buffering -verbose} message]} {
  puts "ECO: setup repair stopped: $message"
}
::eco_report "after setup repair (estimates for changed nets)"
# Hold repair keeps ECO_HOLD_SETUP_MARGIN of setup slack on the estimates:
# in run 020's first round it stacked six long delay cells on an APB read
# path (paddr[0] to prdata[10]) that the estimates left at +0.05 ns and the
# extraction read at -0.81 ns after legalization and routing
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
  -max_iterations $::env(ROUTE_HOLD_ITERATIONS) -verbose
::eco_report "after hold repair (estimates for changed nets)"
# Read the extraction again: repair estimates from placement the nets of
# every cell that it sizes or buffers, and in run 020's third round and its
# fourth-round trial that alone took fold_interference_q[17]/SCD from
# -0.025 ns to +0.051 ns with no cell added, so the delay cells below never
# saw it
::eco_read before
::eco_report "with the extraction read again"

# Hold repair leaves some endpoints (RSZ-0064). Each such endpoint whose
# setup slack has room gets a delay cell in front of its pin.
# The paths are read out first, since an insertion invalidates them, and
# up to ECO_HOLD_DELAY_ROUNDS rounds run, since one delay cell may not be
# enough.
set mended 0
for {set round 1} {$round <= $::env(ECO_HOLD_DELAY_ROUNDS)} {incr round} {
  set left {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend left [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set inserted 0
  foreach item $left {
    lassign $item pin_name hold_slack
    if {[string first "/" $pin_name] < 0} {
      puts [format "ECO: hold %.3f ns at port %s left" $hold_slack $pin_name]
      continue
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set delay_cell $::env(ECO_HOLD_DELAY_CELL)
    if {$hold_slack < -$::env(ECO_HOLD_DELAY_LONG_NS)} {
      set delay_cell $::env(ECO_HOLD_DELAY_LONG_CELL)
    }

    # Delay an SRAM input on its driver's side, since a cell can't be put
    # at the SRAM pin (RSZ-3017), when every load of the net has the room
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set room 1
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load slack_max] < $::env(ECO_HOLD_DELAY_SETUP_ROOM)} {
          set room 0
        }
      }
      if {!$room || [catch {insert_buffer -buffer_cell $delay_cell -net $net \
                              -buffer_name eco$::env(ECO_ROUND)_hold_$mended -net_name eco$::env(ECO_ROUND)_hold_net_$mended} message]} {
        puts [format "ECO: hold %.3f ns at SRAM pin %s left" $hold_slack $pin_name]
        continue
      }
      puts [format "ECO: hold %.3f ns at SRAM pin %s, delay cell eco%s_hold_%d (%s) at its driver" $hold_slack $pin_name $::env(ECO_ROUND) $mended $delay_cell]
      incr mended
      incr inserted
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $::env(ECO_HOLD_DELAY_SETUP_ROOM)} {
      puts [format "ECO: hold %.3f ns at %s left, setup slack %.3f ns" $hold_slack $pin_name $setup_slack]
      continue
    }
    if {[catch {insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $pin] \
                  -buffer_name eco$::env(ECO_ROUND)_hold_$mended -net_name eco$::env(ECO_ROUND)_hold_net_$mended} message]} {
      puts [format "ECO: hold %.3f ns at %s left, no delay cell (%s)" $hold_slack $pin_name $message]
      continue
    }
    puts [format "ECO: hold %.3f ns at %s, delay cell eco%s_hold_%d (%s)" $hold_slack $pin_name $::env(ECO_ROUND) $mended $delay_cell]
    incr mended
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
::eco_report "after $mended delay cells (estimates for changed nets)"

# A delay cell put at the driver of an SRAM input drives the whole net: in
# run 017 the BIST address pins of the outer-loop SRAM then saw 2.6 ns of
# slew. Repair slew and capacitance again under the cap. A stop is
# reported and the round goes on: in the strip's third ECO round of run 023
# this repair stopped on RSZ-0074 (no tree from the global routes of a net
# that the round had not touched), after three delay cells on APB register
# inputs, and ended the stage.
if {[catch {repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose} message]} {
  puts "ECO: design repair of the delay cells stopped: $message"
}
::eco_report "after design repair of the delay cells (estimates for changed nets)"
# SRAM outputs only: a buffer on an input net here could undo a delay cell
set macro_buffers [::eco_macro_pins $::env(ECO_MACRO_BUFFER) $::env(ROUTE_CAP_MARGIN) none]
::eco_report "after $macro_buffers more SRAM output buffers (estimates for changed nets)"

# Split each signal net whose driver has more loads than the Liberty
# fanout limit: each group of nearby loads gets a buffer of its own, wired
# by odb, since insert_buffer can't take SRAM pins as loads (RSZ-3017).
proc ::eco_split_fanout {limit cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] <= $limit + 1} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm $iterms {
      # diodes are no fanout
      if {[[[$iterm getInst] getMaster] getName] eq $::env(MACRO_DIODE_CELL)} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    # skip clock nets that the tree builder did not mark
    set clock 0
    foreach item $loads {
      if {[[[lindex $item 0] getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set loads [lsort -real -index 1 $loads]
    while {[llength $loads] > $limit} {
      set group [lrange $loads 0 [expr {$limit - 2}]]
      set loads [lrange $loads [expr {$limit - 1}] end]
      set sx 0
      set sy 0
      foreach item $group {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
      }
      set name "eco$::env(ECO_ROUND)_fanout_$::eco_fanout_count"
      set inst [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block "eco$::env(ECO_ROUND)_fanout_net_$::eco_fanout_count"]
      incr ::eco_fanout_count
      $inst setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
      $inst setPlacementStatus PLACED
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      ::eco_wire_buffer $inst $net $new_net
      puts "ECO: [$net getName] had more than $limit loads; $name drives [llength $group] of them"
      lappend loads [list [$inst findITerm A] [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      incr split
    }
  }
  return $split
}
set ::eco_fanout_count 0
set split [::eco_split_fanout $::env(ECO_MAX_FANOUT) $::env(ECO_FANOUT_BUFFER)]
puts "ECO: $split fanout buffers (in run 017 wire5784 still drove 10 SRAM mask pins)"

# Remove each cell that repair left without any signal pin connected. In
# run 017 repair left buffer wire14956 so, and sign-off read its input as
# undriven.
set orphans 0
foreach inst [$block getInsts] {
  set signal 0
  set joined 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal
    if {[$iterm getNet] ne "NULL"} {
      incr joined
    }
  }
  if {$signal > 0 && $joined == 0} {
    puts "ECO: removing [$inst getName] ([[$inst getMaster] getName]), which repair left unconnected"
    odb::dbInst_destroy $inst
    incr orphans
  }
}
puts "ECO: $orphans unconnected cells removed"

# Protect the SRAM pins whose nets repair changed
source $::env(FLOW_DIR)/macro_diodes.tcl
::macro_diodes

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
set rejoined 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [::eco_pins $net]} {
    dict set touched $name $net
    incr rejoined
  }
}
puts "ECO: $changed cells added, resized or moved, $rejoined more nets with other pins, [dict size $touched] nets touched"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Guide every net and give the untouched nets their stored guides back
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || ![dict exists $stored_guides $name]} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach kept [dict get $stored_guides $name] {
    lassign $kept layer via_layer x1 y1 x2 y2 congested jumper term
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  incr restored
}
puts "ECO: stored guides given back to $restored nets"

# Route the touched nets and fill the rows again
set_thread_count $::env(NUM_CORES)
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
  puts "ECO: detailed routing failed ($message), routed database unchanged"
  exit
}
# Rerouted nets can break antenna rules again: repair and route again, as
# the route stage does (run 016's first ECO left 19 such nets to the SRAMs)
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
    puts "ECO: detailed routing after antenna repair failed ($message), routed database unchanged"
    exit
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# Judge the result on fresh extraction, after the database is written
define_process_corner -ext_model_index 0 X
::eco_extract after
::eco_read after
::eco_report after
