#!/usr/bin/env python3
"""Floorplan and scan check of the placed ul_track_pc."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import die_size  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

# Macros whose pins face down to the logic below them are R0, those whose pins
# face up are mirrored (MX). No macro is rotated.
FACING_DOWN = {"u_finger_state", "u_candidates", "u_outer_loop_state", "u_slot_accumulators"}
FACING_UP = {"u_pilot_ant0", "u_pilot_ant1"}
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_LIMIT = {"base": 45.0, "strip": 54.0}
NOT_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::units}] }
proc js {text} { return [string map {\\ \\\\ \" \\\"} $text] }
proc box {b} { return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
set out [open $::env(CHECK_JSON) w]
puts $out "{\"die\": \[[join [box [$block getDieArea]] ,]\], \"core\": \[[join [box [$block getCoreArea]] ,]\],"
puts $out "\"grid\": [um [[[ord::get_db] getTech] getManufacturingGrid]],"

# macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set b [box [$inst getBBox]]
  lassign [$inst getOrigin] x y
  if {[$master isBlock]} {
    lappend macros "{\"name\": \"[js [$inst getName]]\", \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": \[[join $b ,]\], \"origin\": \[[um $x],[um $y]\]}"
  } else {
    lappend cells "\[\"[$master getName]\",[join $b ,],[expr {[um [$master getWidth]] * [um [$master getHeight]]}],\"[$inst getPlacementStatus]\"\]"
  }
}
puts $out "\"macros\": \[[join $macros ,]\],"
puts $out "\"cells\": \[[join $cells ,]\],"

# pins
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend pins "{\"name\": \"[js [$bterm getName]]\", \"layer\": \"[[$shape getTechLayer] getName]\", \"box\": \[[join [box $shape] ,]\]}"
    }
  }
}
puts $out "\"pins\": \[[join $pins ,]\],"

# scan chains, followed from each scan_in through buffers and scan flops
proc loads_of {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}
# Search a net and the buffers behind it for the next scan input or scan_out
proc next_hop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match "scan_out*" [$port getName]]} { return [list port [$port getName]] }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_sdf*" $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[string match "sg13g2_buf*" $master] || [string match "sg13g2_dly*" $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set flops {}
  set end ""
  for {set step 0} {$step < 200000} {incr step} {
    lassign [next_hop $net] kind object
    if {$kind eq "flop"} {
      lappend flops [$object getName]
      set net [[$object findITerm Q] getNet]
    } else {
      if {$kind eq "port"} { set end $object }
      break
    }
  }
  set last [expr {[llength $flops] ? [lindex $flops end] : ""}]
  lappend chains "{\"port\": \"[$bterm getName]\", \"length\": [llength $flops], \"end\": \"$end\", \"last\": \"[js $last]\"}"
}
# Count the flops, with the spares apart, since they are tied off and on no chain
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $::env(CHECK_SPARE_FLOP) [$inst getName]] && $master eq $::env(CHECK_SPARE_MASTER)} {
    incr spare_flops
  } elseif {[string match "sg13g2_sdf*" $master]} {
    incr scan_flops
  } elseif {[string match "sg13g2_df*" $master]} {
    incr plain_flops
  }
}
puts $out "\"chains\": \[[join $chains ,]\], \"scan_flops\": $scan_flops, \"plain_flops\": $plain_flops, \"spare_flops\": $spare_flops}"
close $out
"""


def read_settings(config):
    settings = {}
    with open(config) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        result = os.path.join(folder, "dump.json")
        with open(script, "w") as stream:
            stream.write(DUMP_TCL)
        environment = dict(os.environ, CHECK_ODB=odb, CHECK_JSON=result, CHECK_SPARE_FLOP=spares.FLOP_PATTERN,
                           CHECK_SPARE_MASTER=spares.FLOP_MASTER)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit(f"check_floorplan: FAIL: openroad could not read {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(result) as stream:
            return json.load(stream)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def pin_side(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


def expected_side(name):
    if name.startswith("rake_"):
        return "west"
    if name.startswith("srch_"):
        return "north"
    if name.startswith(("crc_", "tpc_")) or name in ("slot_strobe", "frame_strobe"):
        return "east"
    return "south"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--north-pins", default="flow/north_pins.tsv")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # Read the flow's settings
    print(f"check_floorplan: reading {args.config}")
    settings = read_settings(args.config)
    check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0] and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
          f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not Metal2 to Metal5")
    check(settings.get("SCAN_CHAINS") == "8", f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, not 8")
    halo = float(settings.get("MACRO_HALO", "0"))
    check(halo >= 20.0, f"MACRO_HALO is {halo} um, below 20 um")

    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: FAIL: no placed database {args.odb}; run make place first")
    print(f"check_floorplan: reading {args.odb}")
    design = dump(args.odb)
    die = design["die"]
    core = design["core"]

    # Outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    cell_area = float(settings.get("STDCELL_AREA_UM2", "700000"))
    utilization_target = float(settings.get("TARGET_UTILIZATION", "0.45"))
    base_die, _, base_height = die_size.outline(cell_area, utilization_target, "base")
    if args.variant == "base":
        check(abs(width / height - 1.6) < 0.005, f"die is {width:.2f} x {height:.2f} um, not 1.6:1")
    else:
        check(abs(width - base_die[2]) < 0.01 and abs(height - base_height * 11 / 12) < 0.01,
              f"strip die is {width:.2f} x {height:.2f} um, not the base die less its north twelfth")
    strip_line = die[1] + base_height * 11 / 12
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, strip line at {strip_line:.2f} um")

    # Macros
    macros = design["macros"]
    check(len(macros) == 6, f"{len(macros)} macros placed, expected 6")
    grid = design["grid"]
    for macro in macros:
        name = macro["name"]
        box = macro["box"]
        short = name.split("/")[-1].split(".")[-1]
        owner = next((row for row in FACING_DOWN | FACING_UP if row in name), None)
        if owner in FACING_DOWN:
            check(macro["orient"] == "R0", f"macro {name} is {macro['orient']}, it must be R0")
        elif owner in FACING_UP:
            check(macro["orient"] == "MX", f"macro {name} is {macro['orient']}, it must be MX")
        else:
            failures.append(f"macro {name} ({short}) has no place in the floorplan")
        check(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"macro {name} is not fixed")
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              f"macro {name} lies outside the core")
        check(box[3] + halo <= strip_line + 1e-6, f"macro {name} or its halo reaches into the north twelfth (top {box[3]:.2f} um)")
        for value in macro["origin"]:
            check(abs(value / grid - round(value / grid)) < 1e-3, f"macro {name} is off the {grid} um grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            check(not overlaps(grow(first["box"], 40.0 - 1e-6), second["box"]),
                  f"macros {first['name']} and {second['name']} are closer than the 40 um channel")

    # Keep-outs: no cell within a halo of a macro, only cells north of the strip line
    cells = [cell for cell in design["cells"] if not cell[0].startswith(NOT_CELLS)]
    intruders = 0
    for cell in cells:
        if cell[6] in ("NONE", "UNPLACED"):
            continue
        for macro in macros:
            if overlaps(cell[1:5], grow(macro["box"], halo - 0.01)):
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells lie within the {halo} um macro halo")
    unplaced = sum(1 for cell in cells if cell[6] in ("NONE", "UNPLACED"))
    check(unplaced == 0, f"{unplaced} cells are not placed")

    # Utilization: cell area over the core less the macros
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    standard_area = sum(cell[5] for cell in cells)
    utilization = 100.0 * standard_area / (core_area - macro_area)
    print(f"check_floorplan: {len(cells)} cells, {standard_area:.0f} um2, utilization {utilization:.1f}%")
    limit = UTILIZATION_LIMIT[args.variant]
    check(utilization <= limit, f"utilization is {utilization:.1f}%, above {limit}%")

    # Pins: sides, layers, nothing on the west or east edge in the strip
    for pin in design["pins"]:
        name = pin["name"]
        if name in ("VDD", "VSS"):
            check(pin["layer"] == "TopMetal1", f"supply pin {name} is on {pin['layer']}, not TopMetal1")
            continue
        side = pin_side(pin["box"], die)
        want = expected_side(name)
        check(side == want, f"pin {name} is on the {side} edge, not the {want} edge")
        check(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}, outside Metal2 to Metal5")
        if side in ("west", "east"):
            check(pin["box"][3] <= strip_line, f"pin {name} lies in the north twelfth")
    if args.variant == "strip":
        offsets = {}
        with open(args.north_pins) as stream:
            for line in stream:
                if line.strip() and not line.startswith("#"):
                    name, offset = line.split()
                    offsets[name] = float(offset)
        for pin in design["pins"]:
            if pin["name"] in offsets:
                centre = (pin["box"][0] + pin["box"][2]) / 2
                check(abs(centre - offsets[pin["name"]]) < 0.5,
                      f"north pin {pin['name']} is at {centre:.2f} um, not {offsets[pin['name']]:.2f} um")

    # Scan
    chains = [chain for chain in design["chains"] if chain["end"] and chain["length"] > 0]
    print(f"check_floorplan: {design['scan_flops']} scan flops, {design['plain_flops']} plain flops, {len(chains)} chains; "
          f"{design['spare_flops']} spare flops set aside")
    check(design["plain_flops"] == 0, f"{design['plain_flops']} flops are not scan flops")
    check(len(chains) == 8, f"{len(chains)} scan chains run from scan_in to scan_out, expected 8")
    for chain in chains:
        check("stage1" not in chain["last"], f"chain {chain['port']} ends on a synchronizer's first stage ({chain['last']})")

    for failure in failures:
        print(f"check_floorplan: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
