# Late clock arrival of clk's registers grouped by the clock gate above
# them, through the tree's buffers. Sourced by scripts/clock_report.py
# (--by-gate) and by flow/clock_latency_grt.tcl.

proc ::clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "ungated"
    }
    set up [$driver getInst]
    if {[string match "*lgcp*" [[$up getMaster] getName]]} {
      return [$up getName]
    }
    set input [$up findITerm A]
    if {$input eq "NULL"} {
      return "ungated"
    }
    set net [$input getNet]
  }
  return "ungated"
}

# {gate {late arrival ...}} of the registers (SRAMs and gates left out)
proc ::clock_gate_arrivals {} {
  sta::worst_slack_cmd max
  set gates [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "*lgcp*" [$master getName]]} {
      continue
    }
    dict lappend gates [::clock_gate_of $inst] [get_property $pin arrival_max_rise]
  }
  return $gates
}
