# Scan flop swap

# Swap every flop for its scan twin here, before the power grid, because
# scan_replace crashes on IHP once the grid is built. The chains are stitched
# after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    incr scan_flops
  } elseif {[string match "sg13g2_df*" $master]} {
    incr plain_flops
  }
}
puts "Scan flops: $scan_flops, plain flops left: $plain_flops"

# Read the constraints again, so that the scan data pins that the swap has
# just made get the merged mode's shift-period bound before the stages that
# follow write them out
read_sdc $::env(BLOCK_SDC_FILE)
