#!/usr/bin/env python3
"""Cell counts of ul_track_pc databases by kind, one column a database.

Each database is read by OpenROAD. Every instance falls in exactly one kind:
the spare cells by their names, and the rest by their masters: SRAM macros,
flip-flops and latches, clock gates, buffers, inverters, delay cells, tie
cells, well taps, antenna cells, filler and decap cells, and the rest as
logic. Buffers and inverters that drive a clock net are counted apart as the
clock tree. "Placed cells" are all standard cells less taps and fill (antenna
cells and spares count). An unknown master class fails.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402
from utilization import openroad_json  # noqa: E402

KINDS = ["macro", "spare", "flop", "clock_gate", "clock_tree", "buffer", "inverter", "delay", "tie", "logic",
         "tap", "antenna", "fill"]

MEASURE_TCL = r"""
read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
set counts [dict create]
foreach kind {%KINDS%} { dict set counts $kind 0 }
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {![string match "CORE*" $type] && ![string match "ENDCAP*" $type]} {
    lappend unknown "$name ($type)"
    continue
  }
  set clock_out 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_out 1
    }
  }
  if {[regexp {%SPARE%} [$inst getName]]} {
    set kind spare
  } elseif {$type eq "CORE_SPACER" || [string match "*fill*" $name] || [string match "*decap*" $name]} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match "ENDCAP*" $type]} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL" || [string match "*antenna*" $name]} {
    set kind antenna
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match "*_tie*" $name]} {
    set kind tie
  } elseif {[string match "*lgcp*" $name]} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {_(buf|inv)_} $name] && $clock_out} {
    set kind clock_tree
  } elseif {[string match "*_buf_*" $name]} {
    set kind buffer
  } elseif {[string match "*_inv_*" $name]} {
    set kind inverter
  } elseif {[string match "*_dly*" $name]} {
    set kind delay
  } else {
    set kind logic
  }
  dict incr counts $kind
}
set out [open $::env(COUNT_JSON) w]
puts $out "{\"unknown\": \[[join [lmap u [lsort -unique $unknown] {string cat \" $u \"}] ,]\],"
puts $out "\"counts\": {[join [lmap {key value} $counts {string cat \"$key\": $value}] ,]}}"
close $out
""".replace("%KINDS%", " ".join(KINDS)).replace("%SPARE%", spares.PATTERN)


def fail(message):
    print(f"cell_counts: FAIL: {message}", flush=True)
    sys.exit(1)


def measure(odb):
    return openroad_json(MEASURE_TCL, odb, "COUNT", fail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("databases", nargs="+", metavar="LABEL=ODB")
    parser.add_argument("--json", help="write the counts here as well")
    args = parser.parse_args()

    columns = []
    for item in args.databases:
        label, sep, odb = item.partition("=")
        if not sep or not os.path.isfile(odb):
            fail(f"no database in '{item}' (give LABEL=ODB)")
        design = measure(odb)
        if design["unknown"]:
            fail(f"{odb}: masters of an unknown class: {', '.join(design['unknown'])}")
        counts = design["counts"]
        missing = [kind for kind in KINDS if kind not in counts]
        if missing:
            fail(f"{odb}: no count for {', '.join(missing)}")
        counts["placed"] = sum(counts[kind] for kind in KINDS if kind not in ("macro", "tap", "fill"))
        counts["all"] = sum(counts[kind] for kind in KINDS)
        columns.append((label, odb, counts))

    rows = KINDS + ["placed", "all"]
    width = max(12, max(len(label) for label, _, _ in columns) + 2)
    print("kind".ljust(12) + "".join(label.rjust(width) for label, _, _ in columns))
    for row in rows:
        print(row.ljust(12) + "".join(f"{counts[row]:,}".rjust(width) for _, _, counts in columns))
    for label, odb, _ in columns:
        print(f"{label}: {odb}")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({label: {"odb": odb, "counts": counts} for label, odb, counts in columns}, stream, indent=1)


if __name__ == "__main__":
    main()
