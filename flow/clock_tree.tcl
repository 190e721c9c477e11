# Timing repair after the clock tree

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival at each corner. The flow has
# unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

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
set removed 0
while {[llength $sram_clock_nets] > 0} {
  set net [lindex $sram_clock_nets 0]
  set sram_clock_nets [lrange $sram_clock_nets 1 end]
  if {[llength [$net getITerms]] > 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend sram_clock_nets $input_net
  incr removed
}
puts "SRAM clock: removed $removed tree buffers left without a load"
estimate_parasitics -placement
report_worst_slack -max

# Repair setup, then hold at both corners
repair_timing_helper -setup -skip_last_gasp
repair_timing_helper -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize the repair buffers
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Repair setup once more, because legalizing the tree and hold buffers moves
# cells out of the densest bins by up to 270 um
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
