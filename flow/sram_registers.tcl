# Registers at SRAM outputs

# Move each memory-test capture register, whose data input an SRAM output
# drives directly, beside that pin and outside the macro's halo.
# Placed by their other loads, the capture registers of the finger-state
# SRAM sat up to 1.3 ns of wire away from it. Bits alternate between two
# rows, since the pins stand closer than a register's width.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*df*" [[$inst getMaster] getName]] || ![string match $::env(SRAM_CAPTURE_REGISTERS) [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    continue
  }

  # Find the macro edge that holds the pin
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set master [$inst getMaster]
  set height [$master getHeight]
  regexp {\[([0-9]+)\]$} [[$pin getMTerm] getName] -> bit
  set row [expr {$bit % 2}]
  if {abs($py - [$macro yMin]) < abs($py - [$macro yMax])} {
    set y [expr {[$macro yMin] - $halo - ($row + 1) * $height}]
  } else {
    set y [expr {[$macro yMax] + $halo + $row * $height}]
  }
  set x [expr {$px - [$master getWidth] / 2}]
  $inst setLocation $x $y
  incr moved
}
puts "SRAM registers: $moved capture registers moved beside the SRAM outputs that feed them"
