# Diodes at the SRAM pins

# The GDS holds wire and gates inside each SRAM that check_antennas does not
# see. The SRAM's own wire takes up to 41% of the limit, and a driver or
# diode protects a gate only from the metal that joins it, so a route that
# climbs above the pin layer before it meets its driver can break the rule.
# Each SRAM input therefore gets a diode beside it, unless its tie cell lies
# there, and each gate that an SRAM output drives gets a diode beside it.
# Only what is missing is added, so that the ECO can call this again after
# its own changes.
proc ::macro_diodes {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set diode [$db findMaster $::env(MACRO_DIODE_CELL)]
  set macro_reach [expr {$::env(MACRO_DIODE_REACH_UM) * $units}]
  set gate_reach [expr {$::env(MACRO_DIODE_GATE_REACH_UM) * $units}]
  set outside [expr {($::env(MACRO_HALO) + 2.0) * $units}]

  # find the SRAM pins and the gates that need one
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend targets [list $iterm {*}[::macro_diode_outside $box $x $y $outside] $macro_reach]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $inst || [[$load_inst getMaster] isBlock]
              || [[$load_inst getMaster] getName] eq $::env(MACRO_DIODE_CELL) || ![$load isInputSignal]} {
            continue
          }
          lassign [$load getAvgXY] ok x y
          if {!$ok} {
            lassign [::macro_diode_center $load_inst] x y
          }
          lappend targets [list $load $x $y $gate_reach]
        }
      }
    }
  }

  # add a diode where no diode or tie cell lies in reach
  set diodes 0
  set moved 0
  set present 0
  foreach target $targets {
    lassign $target iterm x y reach
    set net [$iterm getNet]
    set tie ""
    set near 0
    set gates 0
    foreach other [$net getITerms] {
      set name [[[$other getInst] getMaster] getName]
      if {[string match sg13g2_tie* $name]} {
        set tie $other
      } elseif {$name eq $::env(MACRO_DIODE_CELL)} {
        lassign [::macro_diode_center [$other getInst]] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
          set near 1
        }
      } else {
        incr gates
      }
    }

    # a tie cell in reach protects a tied pin; one that drives this pin
    # alone moves beside it
    if {$tie ne ""} {
      set tie_inst [$tie getInst]
      lassign [::macro_diode_center $tie_inst] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set near 1
      } elseif {$gates == 1 && !$near} {
        set master [$tie_inst getMaster]
        $tie_inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $tie_inst setPlacementStatus PLACED
        incr moved
        continue
      }
    }
    if {$near} {
      incr present
      continue
    }
    set inst [::macro_diode_inst $diode macro_diode $x $y]
    [$inst findITerm A] connect $net
    incr diodes
  }
  puts "Macro diodes: $diodes diodes added, $moved tie cells moved, $present pins already protected"
  return [expr {$diodes + $moved}]
}

# Point beyond the halo off the macro edge nearest a pin
proc ::macro_diode_outside {box x y outside} {
  set left [expr {$x - [$box xMin]}]
  set right [expr {[$box xMax] - $x}]
  set bottom [expr {$y - [$box yMin]}]
  set top [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -real [list $left $right $bottom $top]] 0]
  if {$nearest == $bottom} {
    return [list $x [expr {[$box yMin] - $outside}]]
  } elseif {$nearest == $top} {
    return [list $x [expr {[$box yMax] + $outside}]]
  } elseif {$nearest == $left} {
    return [list [expr {[$box xMin] - $outside}] $y]
  }
  return [list [expr {[$box xMax] + $outside}] $y]
}

proc ::macro_diode_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Create a cell centred on a point, for detailed placement to legalize
proc ::macro_diode_inst {master prefix x y} {
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$::macro_diode_count] ne "NULL"} {
    incr ::macro_diode_count
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$::macro_diode_count]
  incr ::macro_diode_count
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set ::macro_diode_count 0
