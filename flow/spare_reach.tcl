# Registers within reach of a spare group

# Pull each register that legalisation left farther than SPARE_REACH_UM from
# the farthest cell of every spare group towards the nearest group, and
# legalise again. The groups stand on the registers' global placement, and
# legalisation moved registers by up to 40 um from it in run 030.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_UM) * $units}]

# Bound each group by the extremes of x + y and x - y over its cell centres
set bounds [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName]]} {
    continue
  }
  set group [lindex [split [$inst getName] _] 1]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum [expr {$x + $y}]
  set difference [expr {$x - $y}]
  if {![dict exists $bounds $group]} {
    dict set bounds $group [list $sum $sum $difference $difference 0 0 0]
  }
  lassign [dict get $bounds $group] sum_min sum_max difference_min difference_max sx sy count
  dict set bounds $group [list [expr {min($sum_min, $sum)}] [expr {max($sum_max, $sum)}] \
    [expr {min($difference_min, $difference)}] [expr {max($difference_max, $difference)}] \
    [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
}

# Move the registers out of reach
set pulled 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*df*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {group bound} $bounds {
    lassign $bound sum_min sum_max difference_min difference_max sx sy count
    set distance [expr {max($x + $y - $sum_min, $sum_max - $x - $y, $x - $y - $difference_min, $difference_max - $x + $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$sx / $count}] [expr {$sy / $count}] $group]
    }
  }
  lassign $best distance cx cy group
  if {$distance <= $reach} {
    continue
  }
  set fraction [expr {min(1.0, ($distance - $reach + 2 * $units) / double(abs($cx - $x) + abs($cy - $y)))}]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {round($lx + $fraction * ($cx - $x))}] [expr {round($ly + $fraction * ($cy - $y))}]
  puts [format "Spare reach: %s %.1f um from group %s's farthest cell, pulled in" [$inst getName] [expr {$distance / double($units)}] $group]
  incr pulled
}
if {$pulled > 0} {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}
puts "Spare reach: $pulled registers pulled within $::env(SPARE_REACH_UM) um of a spare group"
