# Global-route settings

# Give the horizontal layers more room than placement assumed. After the
# clock tree and hold repair the last overflow stands on horizontal gcells
# at the macros' corners. In the strip revision, with Metal3 at 0.40, 14 to
# 25 gcells in one column at x 1,570 um (capacity 22, demand 23) stayed
# over after 100 iterations, at either placement density; at 0.30 the
# route ended with none (run 018).
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.10

# Leave hold to the ECO stage. The flow's hold pass on global-route
# parasitics stalled for over 30 minutes on one scan input, so its margin is
# set so low here that it finds nothing, while setup is repaired as usual.
set ::env(HOLD_SLACK_MARGIN) -10.0

# Take the clock tree's non-default rule off while repair reroutes nets,
# and give it back before the nets are routed for good. With the rule on,
# the global router stopped in repair with GRT-0183 (heap underflow) on a
# clock net.
proc ::ndr_release {} {
  set ::ndr_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ::ndr_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "Clock rule: taken off [llength $::ndr_nets] nets"
}
proc ::ndr_restore {} {
  foreach item $::ndr_nets {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }
  puts "Clock rule: given back to [llength $::ndr_nets] nets"
}
