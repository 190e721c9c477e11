# Floorplan geometry for the macro and pin scripts

set ::plan(halo) 20.0
set ::plan(channel) 40.0
set ::plan(site_width) 0.48
set ::plan(row_height) 3.78
set ::plan(track_y) 0.42

proc plan_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_snap {value pitch origin {direction down}} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $pitch}]
}

proc plan_master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

# Load the outline. The strip line is the north twelfth of the base die, so
# both revisions share every macro, every channel and the west, south and
# east pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::plan(die_width) [plan_um [$die dx]]
set ::plan(die_height) [plan_um [$die dy]]
set ::plan(core_llx) [plan_um [$core xMin]]
set ::plan(core_lly) [plan_um [$core yMin]]
set ::plan(core_urx) [plan_um [$core xMax]]
set ::plan(core_ury) [plan_um [$core yMax]]
set ::plan(base_die_height) $::env(BASE_DIE_HEIGHT)
set ::plan(strip_line) [expr {$::plan(base_die_height) * 11.0 / 12.0}]

lassign [plan_master_size RM_IHPSG13_1P_1024x64_c2_bm_bist] wide_width tall_height
lassign [plan_master_size RM_IHPSG13_1P_1024x32_c2_bm_bist] candidates_width
lassign [plan_master_size RM_IHPSG13_1P_256x48_c2_bm_bist] outer_width short_height
set margin [expr {$::plan(halo) + $::plan(channel) / 2.0}]

# North row, top halo on the strip line
set north_top [expr {$::plan(strip_line) - $::plan(halo)}]
set north_y [plan_snap [expr {$north_top - $tall_height}] $::plan(row_height) $::plan(core_lly)]
set finger_x $::plan(core_llx)
set candidates_x [plan_snap [expr {$finger_x + $wide_width + $::plan(channel)}] $::plan(site_width) $::plan(core_llx) up]
# The east macros leave a corridor of two channels to the core edge, so that
# the east pins between them reach their logic without crossing a macro
set ::plan(east_corridor) [expr {2.0 * $::plan(channel)}]
set outer_x [plan_snap [expr {$::plan(core_urx) - $outer_width - $::plan(east_corridor)}] $::plan(site_width) $::plan(core_llx)]
# The outer-loop macro is shorter than the rest of the row and shares its top
# edge, so that its pins face a pocket of logic above the slot accumulators.
# Bottom-aligned, its 266 pins faced the accumulators' top edge across one
# channel, and the router took nets of under 500 um round detours of 2 to
# 3.6 mm to reach them.
set outer_y [plan_snap [expr {$north_top - $short_height}] $::plan(row_height) $::plan(core_lly)]

# South row on the core's south edge
set south_y $::plan(core_lly)
set pilot0_x $::plan(core_llx)
set pilot1_x [plan_snap [expr {$pilot0_x + $wide_width + $::plan(channel)}] $::plan(site_width) $::plan(core_llx) up]

# Slot accumulators at the east end of the band, one channel below the outer-loop macro
set accumulators_x [plan_snap [expr {$::plan(core_urx) - $wide_width - $::plan(east_corridor)}] $::plan(site_width) $::plan(core_llx)]
set accumulators_y [plan_snap [expr {$north_y - $::plan(channel) - $short_height}] $::plan(row_height) $::plan(core_lly)]

# instance pattern, master, x, y, orientation
set ::plan(macros) [list \
  [list u_finger_state RM_IHPSG13_1P_1024x64_c2_bm_bist $finger_x $north_y R0] \
  [list u_candidates RM_IHPSG13_1P_1024x32_c2_bm_bist $candidates_x $north_y R0] \
  [list u_outer_loop_state RM_IHPSG13_1P_256x48_c2_bm_bist $outer_x $outer_y R0] \
  [list u_pilot_ant0 RM_IHPSG13_1P_1024x64_c2_bm_bist $pilot0_x $south_y MX] \
  [list u_pilot_ant1 RM_IHPSG13_1P_1024x64_c2_bm_bist $pilot1_x $south_y MX] \
  [list u_slot_accumulators RM_IHPSG13_1P_256x64_c2_bm_bist $accumulators_x $accumulators_y R0]]

# Channels between facing macros: x1 y1 x2 y2
set ::plan(channels) [list \
  [list [expr {$finger_x + $wide_width}] $north_y $candidates_x [expr {$north_y + $tall_height}]] \
  [list [expr {$pilot0_x + $wide_width}] $south_y $pilot1_x [expr {$south_y + $tall_height}]]]

# Pin ranges
set ::plan(north_channel_x) [expr {($finger_x + $wide_width + $candidates_x) / 2.0}]
set ::plan(south_channel_x) [expr {($pilot0_x + $wide_width + $pilot1_x) / 2.0}]
set ::plan(band_low) [expr {$south_y + $tall_height + $::plan(halo)}]
set ::plan(band_high) [expr {$north_y - $::plan(halo)}]
set ::plan(east_low) [expr {$accumulators_y + $short_height + $::plan(halo)}]
set ::plan(corner_west) [expr {$pilot1_x + $wide_width + $::plan(halo)}]
