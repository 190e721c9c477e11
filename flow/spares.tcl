# Spare cells

# Each group sits in four rows: the two flip-flops, then the gates and the
# tie cells. A tie cell drives at most eight inputs, the Liberty fanout
# limit. Slot, master, row, tie.
set spare_slots {
  {flop_0 sg13g2_sdfrbpq_1 0 tie_0}
  {flop_1 sg13g2_sdfrbpq_1 1 tie_1}
  {mux2 sg13g2_mux2_1 2 tie_0}
  {xor2 sg13g2_xor2_1 2 tie_2}
  {buf4 sg13g2_buf_4 2 tie_2}
  {aoi21 sg13g2_a21oi_1 2 tie_1}
  {tie_0 sg13g2_tielo 2 {}}
  {tie_1 sg13g2_tielo 2 {}}
  {inv_0 sg13g2_inv_1 3 tie_2}
  {inv_1 sg13g2_inv_1 3 tie_2}
  {nand2_0 sg13g2_nand2_1 3 tie_3}
  {nand2_1 sg13g2_nand2_1 3 tie_3}
  {nor2_0 sg13g2_nor2_1 3 tie_3}
  {delay sg13g2_dlygate4sd3_1 3 tie_3}
  {oai21 sg13g2_o21ai_1 3 tie_2}
  {tie_2 sg13g2_tielo 3 {}}
  {tie_3 sg13g2_tielo 3 {}}
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Measure the group and its cell centres from its corner
set row_widths {0 0 0 0}
set offsets {}
foreach slot $spare_slots {
  lassign $slot name master_name row
  set master [$db findMaster $master_name]
  set x [expr {([lindex $row_widths $row] + [$master getWidth] / 2.0) / $units}]
  set y [expr {($row + 0.5) * [$master getHeight] / double($units)}]
  lappend offsets "\[$x, $y\]"
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Write rows, soft and hard blockages and register centres for the site picker
set rows {}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  lappend rows "\[[expr {[$box xMin] / double($units)}], [expr {[$box yMin] / double($units)}], [expr {[$box xMax] / double($units)}], [expr {[$box yMax] / double($units)}]\]"
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages "\[[expr {[$box xMin] / double($units)}], [expr {[$box yMin] / double($units)}], [expr {[$box xMax] / double($units)}], [expr {[$box yMax] / double($units)}]\]"
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*df*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend registers "\[[expr {([$box xMin] + [$box xMax]) / 2.0 / $units}], [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]\]"
  }
}
set site_file $::env(RESULTS_DIR)/spare_sites
set stream [open $site_file.in.json w]
puts $stream "{\"groups\": $::env(SPARE_GROUPS), \"radius\": $::env(SPARE_PLACE_RADIUS_UM), \"gap\": 5.0,"
puts $stream " \"group_width\": [expr {$group_width / double($units)}], \"group_rows\": 4, \"cell_offsets\": \[[join $offsets ,]\], \"step_x\": 9.6, \"step_rows\": 2,"
puts $stream " \"rows\": \[[join $rows ,]\], \"blockages\": \[[join $blockages ,]\], \"registers\": \[[join $registers ,]\]}"
close $stream
exec python3 $::env(FLOW_DIR)/spare_sites.py $site_file.in.json $site_file.json >@ stdout 2>@ stderr

# Place each group's cells row by row from its corner and fix them
set sites [exec python3 -c "import json; print('\\n'.join(' '.join(str(v) for v in box) for box in json.load(open('$site_file.json'))\['groups'\]))"]
set group 0
set pending [dict create]
set untouched {}
foreach line [split $sites "\n"] {
  lassign $line x0 y0
  set prefix [format "spare_g%02d" $group]
  set cursor {0 0 0 0}
  set ties [dict create]
  foreach slot $spare_slots {
    lassign $slot name master_name row tie
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    set x [expr {round($x0 * $units) + [lindex $cursor $row]}]
    set y [expr {round($y0 * $units) + $row * [$master getHeight]}]
    lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$tie eq ""} {
      set net [odb::dbNet_create $block "${prefix}_lo_[string index $name end]"]
      [$inst findITerm L_LO] connect $net
      lappend untouched $inst
      dict set ties $name $net
      continue
    }
    dict set pending $inst $tie
  }
  dict for {inst tie} $pending {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $tie]
      }
    }
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      lappend untouched $inst
    }
  }
  dict for {name net} $ties {
    lappend untouched $net
  }
  set pending [dict create]
  incr group
}
# Connect the supplies first, since global_connect passes over dont_touch cells
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "Spares: $group groups of [llength $spare_slots] cells, [expr {$group_width / double($units)}] um wide in four rows"
