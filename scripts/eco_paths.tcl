# Worst paths through a metal-only change's cells

# One corner a session, as sign-off times it: the corner's Liberty, its
# parasitics from sign-off's extraction and one mode's constraints
set corner $::env(ECO_PATHS_CORNER)
set corner_libs [concat \
  [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${corner}.lib] \
  [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_[string map {m40C m55C} $corner].lib]]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(ECO_PATHS_ODB)
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_PATHS_MODE).sdc
read_spef $::env(ECO_PATHS_SPEF)

# gather the spares that the edit table names
set cells {}
set file [open $::env(ECO_PATHS_EDITS)]
while {[gets $file line] >= 0} {
  foreach word [regexp -all -inline {\S+} [lindex [split $line "#"] 0]] {
    if {[regexp {^spare_g[0-9]+_[a-z0-9_]+$} $word] && [lsearch $cells $word] < 0} {
      lappend cells $word
    }
  }
}
close $file
puts "ECO PATHS: [llength $cells] cells of the change, $::env(ECO_PATHS_MODE) mode, $corner"

# report the worst path through each of them, setup at slow and hold at fast
set check [expr {[string match "slow*" $corner] ? "max" : "min"}]
set pins [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
report_checks -path_delay $check -through $pins -format full_clock_expanded -fields {fanout cap slew} -digits 3
foreach cell $cells {
  set outputs [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"]
  if {$outputs eq ""} {
    continue
  }
  set path [find_timing_paths -path_delay $check -through $outputs]
  if {$path eq ""} {
    puts "ECO PATHS: $cell no timed path"
    continue
  }
  puts [format "ECO PATHS: %-22s %s slack %7.3f ns, %s to %s" $cell $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
