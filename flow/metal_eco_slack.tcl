# Slack of one pin for the metal-only ECO's reports

proc ::eco_pin_slack {pin prefix suffix} {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "$prefix [get_full_name $pin] not timed"
  } else {
    puts [format "%s %s setup slack %.3f ns, hold slack %.3f ns%s" $prefix [get_full_name $pin] $setup $hold $suffix]
  }
}
