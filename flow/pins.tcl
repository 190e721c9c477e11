# Pin placement by edge and interface

source $::env(FLOW_DIR)/layout_plan.tcl

set pin_pitch_x 1.44
set pin_pitch_y 1.68

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [port_bits $pattern] {
      lappend names $name
    }
  }
  return $names
}

# Spread pins from a start along an edge at a fixed pitch
proc place_run {names edge start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      north {place_pin -pin_name $name -layer Metal2 -location [list $position $::plan(die_height)] -pin_size {0.26 0.6} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.26 0.6} -force_to_die_boundary}
      west {place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {0.6 0.26} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer Metal3 -location [list $::plan(die_width) $position] -pin_size {0.6 0.26} -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc centred_start {names centre pitch grid} {
  set span [expr {([llength $names] - 1) * $pitch}]
  return [plan_snap [expr {$centre - $span / 2.0}] $grid 0.0]
}

# West: rake reports and commands in the band between finger state and the pilot macros
set west [port_list {rake_rep_valid rake_rep_ready rake_rep_data* rake_cmd_valid rake_cmd_ready rake_cmd_data*}]
set west_centre [expr {($::plan(band_low) + $::plan(band_high)) / 2.0}]
set west_start [centred_start $west $west_centre $pin_pitch_y $::plan(track_y)]
set west_end [place_run $west west $west_start $pin_pitch_y]

# East: decoder results, strobes and TPC commands above the slot accumulators
set east [port_list {crc_valid crc_user* crc_ok slot_strobe frame_strobe tpc_valid tpc_user* tpc_up}]
set east_centre [expr {($::plan(east_low) + $::plan(band_high)) / 2.0}]
set east_start [centred_start $east $east_centre $pin_pitch_y $::plan(track_y)]
set east_end [place_run $east east $east_start $pin_pitch_y]

foreach {edge low high} [list west $west_start $west_end east $east_start $east_end] {
  if {$high > $::plan(strip_line) - $::plan(halo)} {
    utl::error FLW 811 "$edge pins reach $high um, above the strip line"
  }
}

# South: clocks and resets at the channel between the pilot macros
set clocks [port_list {clk rst_n pclk presetn}]
place_run $clocks south [centred_start $clocks $::plan(south_channel_x) $pin_pitch_x $::plan(site_width)] $pin_pitch_x

# South: APB, scan and memory test in the east corner
set corner [port_list {psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en test_mode scan_in* scan_out* mbist_*}]
set corner_centre [expr {($::plan(corner_west) + $::plan(core_urx)) / 2.0}]
set corner_start [centred_start $corner $corner_centre $pin_pitch_x $::plan(site_width)]
if {$corner_start < $::plan(corner_west) - $::plan(halo)} {
  utl::error FLW 812 "south corner pins start at $corner_start um, west of the corner"
}
place_run $corner south $corner_start $pin_pitch_x

# North: searcher profiles above the channel between finger state and candidates.
# The base revision writes their offsets from the west edge, and the strip
# revision places the same pins at the same offsets on its lower north edge.
set north [port_list {srch_valid srch_ready srch_user* srch_bin* srch_power*}]
set offsets_file $::env(RESULTS_DIR)/north_pins.tsv
if {$::env(VARIANT) eq "base"} {
  set start [centred_start $north $::plan(north_channel_x) $pin_pitch_x $::plan(site_width)]
  set stream [open $offsets_file w]
  puts $stream "# North pin offsets from the west die edge, in um, written by flow/pins.tcl (base)"
  set position $start
  foreach name $north {
    puts $stream [format "%s\t%.2f" $name $position]
    set position [expr {$position + $pin_pitch_x}]
  }
  close $stream
} else {
  file copy -force $::env(NORTH_PIN_FILE) $offsets_file
}
set stream [open $offsets_file r]
set order {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] name offset
  place_pin -pin_name $name -layer Metal2 -location [list $offset $::plan(die_height)] -pin_size {0.26 0.6} -force_to_die_boundary
  lappend order $name
}
close $stream
if {[lsort $order] ne [lsort $north]} {
  utl::error FLW 813 "north pin file does not list exactly the srch_* ports"
}

# Check that every port has its place
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    puts "Port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 814 "$unplaced ports have no place"
}
puts "Placed [llength $west] west, [llength $east] east, [llength $north] north and [expr {[llength $clocks] + [llength $corner]}] south pins"
