# Extracted timing of a metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
set unconstrained 6_0_eco_unconstrained.sdc
close [open $::env(RESULTS_DIR)/$unconstrained w]
load_design $::env(METAL_ECO_TIMING_ODB) $unconstrained
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/metal_eco_slack.tcl
set tag $::env(METAL_ECO_TIMING_TAG)

# Extract each corner as sign-off does
define_process_corner -ext_model_index 0 X
::eco_extract $tag
::eco_read $tag
::eco_constrain

# Report the worst slack of each corner
report_worst_slack -max
report_worst_slack -min
puts [format "METAL ECO %s: worst setup slack %.3f ns at slow, worst hold slack %.3f ns at fast, on extracted parasitics" \
  $tag [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
::eco_report $tag

# Report the slack at each input pin that an edit connected or moved
set file [open $::env(METAL_ECO_EDITS)]
while {[gets $file line] >= 0} {
  set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[lindex $fields 0] ni {connect move_load}} {
    continue
  }
  set pin [get_pins -quiet [lindex $fields 1]/[lindex $fields 2]]
  if {$pin eq ""} {
    puts "METAL ECO $tag: no pin [lindex $fields 1]/[lindex $fields 2]"
    continue
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  ::eco_pin_slack $pin "METAL ECO $tag:" ""
}
close $file
