# Extraction and reports shared by the ECO's two sessions
#
# Extract as sign-off does: the kit's extraction rules with its resistance
# for each cut, one SPEF for each corner with the capacitance scaled by
# ECO_SLOW_CAP_SCALE and ECO_FAST_CAP_SCALE (1.12 and 0.88 in the sign-off
# extraction's SPEF headers). The cut resistances are put back before the
# database is written.
set ::eco_cuts [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
set ::eco_cuts_before [dict create]
dict for {layer ohms} $::eco_cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  dict set ::eco_cuts_before $layer [$tech_layer getResistance]
}
proc ::eco_extract {tag} {
  dict for {layer ohms} $::eco_cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  dict for {layer ohms} $::eco_cuts_before {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set base $::env(RESULTS_DIR)/5_eco_$tag
  write_spef $base.spef
  foreach corner {slow fast} scale [list $::env(ECO_SLOW_CAP_SCALE) $::env(ECO_FAST_CAP_SCALE)] {
    set in [open $base.spef]
    set out [open $base.$corner.spef w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && [string match "\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
  }
}
proc ::eco_read {tag} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_$tag.$corner.spef
  }
}
proc ::eco_report {tag} {
  puts [format "ECO %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $tag \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}


# The block's SDC is read only once the extraction is read, in the order
# that sign-off uses (the scripts load the database with an empty SDC). The
# SDC fixes each port budget's reference register, the register nearest the
# mean clock arrival, when it is read. Read before any parasitics, as up to
# run 022, it chose u_outer_loop.fifo_entry[0][0] on the strip of run 022
# and read the hold of srch_power[7] into the peak picker at +0.09 ns at
# fast; read after the extraction, it read -0.13 ns, as sign-off did
# (-0.134 ns).
# The route stage's slew cap (route_repair.tcl), which its written SDC
# carried into the ECO before, is set again with it.
proc ::eco_constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(BLOCK_SDC_FILE)
  set_max_transition $::env(ROUTE_MAX_SLEW_NS) [current_design]
}
