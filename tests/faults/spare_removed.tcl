# Final database less one spare cell, written over itself

set source build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb
read_db $source
set block [ord::get_db_block]

# Remove the second NAND2 of group 0, whose number may have any width.
# Its dont_touch and that of its tie nets go first, since odb refuses to
# destroy it otherwise.
set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_g0+_nand2_1$} [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  puts "spare_removed: no NAND2 spare of group 0 in $source"
  exit 1
}
set name [$spare getName]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $spare
write_db $source
puts "spare_removed: $source written without $name"
