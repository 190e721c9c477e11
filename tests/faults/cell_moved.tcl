# Final database with one cell moved by one site, written over itself

set source build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb
read_db $source
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Move the first placed standard cell one site east
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    puts "cell_moved: [$inst getName] moved from $x to [expr {$x + $site}]"
    break
  }
}
write_db $source
puts "cell_moved: $source written"
