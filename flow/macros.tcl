# Macro placement

source $::env(FLOW_DIR)/layout_plan.tcl

set block [ord::get_db_block]
set placed 0

# Place each SRAM found by instance name and master
foreach entry $::plan(macros) {
  lassign $entry pattern master_name x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*${pattern}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 801 "macro $pattern ($master_name): [llength $found] instances found, expected one"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  puts "Placed [$inst getName] at ($x, $y) $orientation"
  incr placed
}

# Make sure that no macro was left to the automatic placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 802 "macro [$inst getName] has no place in the floorplan"
  }
}

# Keep logic out of the channels, softly, so that buffers may still go there
set units [$block getDbUnitsPerMicron]
foreach channel $::plan(channels) {
  lassign $channel x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  $blockage setSoft
}
puts "Placed $placed macros and [llength $::plan(channels)] channel blockages"
