#!/usr/bin/env python3
"""Standard-cell utilization of a ul_track_pc database."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

MEASURE_TCL = r"""
read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }
proc js {text} { return [string map {\\ \\\\ \" \\\"} $text] }
proc box {b} { return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }

# Sort the instances by the class of their master
set counts [dict create standard 0 fill 0 tie 0 tap 0 clock 0 antenna 0 unplaced 0]
set areas [dict create standard 0.0 fill 0.0]
set macros {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros "{\"name\": \"[js [$inst getName]]\", \"box\": \[[join [box [$inst getBBox]] ,]\]}"
    continue
  }
  if {$type eq "CORE_SPACER"} {
    dict incr counts fill
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    continue
  }
  if {![string match "CORE*" $type] && ![string match "ENDCAP*" $type]} {
    lappend unknown "\"[js [$master getName]] ($type)\""
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    dict incr counts unplaced
    continue
  }
  dict incr counts standard
  dict set areas standard [expr {[dict get $areas standard] + $area}]

  # Count the groups that are named in the output
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match "*_tie*" [$master getName]]} {
    dict incr counts tie
  }
  if {$type eq "CORE_WELLTAP" || [string match "ENDCAP*" $type]} {
    dict incr counts tap
  }
  if {$type eq "CORE_ANTENNACELL"} {
    dict incr counts antenna
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict incr counts clock
      break
    }
  }
}

set out [open $::env(UTILIZATION_JSON) w]
puts $out "{\"core\": \[[join [box [$block getCoreArea]] ,]\], \"macros\": \[[join $macros ,]\],"
puts $out "\"unknown\": \[[join [lsort -unique $unknown] ,]\],"
puts $out "\"counts\": {[join [lmap {key value} $counts {string cat \"$key\": $value}] ,]},"
puts $out "\"areas\": {[join [lmap {key value} $areas {string cat \"$key\": $value}] ,]}}"
close $out
"""


def openroad_json(tcl, odb, prefix, fail):
    """Run TCL in OpenROAD on ODB, given as PREFIX_ODB, and return the JSON
    that it writes to PREFIX_JSON; FAIL is called if it writes none."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "measure.tcl")
        result = os.path.join(folder, "measure.json")
        with open(script, "w") as stream:
            stream.write(tcl)
        environment = dict(os.environ, **{f"{prefix}_ODB": os.path.abspath(odb), f"{prefix}_JSON": result})
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                             env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            fail(f"openroad could not read {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(result) as stream:
            return json.load(stream)


def measure(odb):
    return openroad_json(MEASURE_TCL, odb, "UTILIZATION", fail)


def fail(message):
    print(f"utilization: FAIL: {message}", flush=True)
    sys.exit(1)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limits):
    return [max(box[0], limits[0]), max(box[1], limits[1]), min(box[2], limits[2]), min(box[3], limits[3])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest utilization in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    print(f"utilization: reading {args.odb}", flush=True)
    design = measure(args.odb)
    counts = design["counts"]
    areas = design["areas"]

    # Refuse a database that can't give a utilization
    if design["unknown"]:
        fail(f"masters of a class that is neither macro nor standard cell: {', '.join(design['unknown'])}")
    if counts["unplaced"]:
        fail(f"{counts['unplaced']} standard cells are not placed")
    if counts["standard"] == 0:
        fail("no placed standard cell in the database")
    core = design["core"]
    core_area = area(core)
    if core_area <= 0.0:
        fail("the database has no core area")

    # Take each macro's outline inside the core, without its halo
    macro_area = 0.0
    for macro in design["macros"]:
        inside = area(clip(macro["box"], core))
        if inside < area(macro["box"]) - 1e-6:
            print(f"utilization: macro {macro['name']} reaches outside the core; only its part inside counts")
        macro_area += inside
    free_area = core_area - macro_area
    if free_area <= 0.0:
        fail(f"the macros cover the whole core ({macro_area:.0f} of {core_area:.0f} um2)")
    utilization = 100.0 * areas["standard"] / free_area

    print(f"utilization: {counts['standard']} placed standard cells, including {counts['tie']} tie cells, "
          f"{counts['tap']} tap and end cells, {counts['clock']} cells that drive a clock net "
          f"and {counts['antenna']} antenna cells")
    print(f"utilization: {counts['fill']} fill and decap cells (LEF class CORE SPACER, "
          f"{areas['fill']:.0f} um2) are left out")
    print(f"utilization: macro area is each macro's outline inside the core, with no halo or blockage "
          f"({len(design['macros'])} macros)")
    print()
    rows = [
        ("standard-cell area (um2)", f"{areas['standard']:.0f}"),
        ("core area (um2)", f"{core_area:.0f}"),
        ("macro area (um2)", f"{macro_area:.0f}"),
        ("core less macros (um2)", f"{free_area:.0f}"),
        ("utilization (%)", f"{utilization:.2f}"),
        ("limit (%)", f"{args.limit:.2f}"),
    ]
    for name, value in rows:
        print(f"{name:26s}{value:>12s}")
    print()

    if utilization > args.limit:
        print(f"UTILIZATION FAIL: {utilization:.2f}%, above the limit of {args.limit:.2f}%")
        sys.exit(1)
    print(f"UTILIZATION PASS: {utilization:.2f}%, limit {args.limit:.2f}%")


if __name__ == "__main__":
    main()
