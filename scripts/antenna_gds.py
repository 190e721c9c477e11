#!/usr/bin/env python3
"""Antenna check on the GDS, with the SRAMs' own wire and gates."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
NAME = "ANTENNA GDS"

# The kit's antenna deck counts a net as protected once any diode or driver
# lies on it, even where only a higher metal joins that diode to the gate.
# These edits count a diode or driver only from the layer whose metal joins
# it: each layer's ratio is taken as zero once the net up to that layer
# holds more than 0.16 um2 of diffusion, and the deck's own diode flag is
# cleared. Each edit must match exactly once.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def kit_deck():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")


def write_deck(path):
    """Write the edited deck; return an error text, or None."""
    source = kit_deck()
    if not os.path.exists(source):
        return f"no antenna deck at {source}"
    with open(source) as stream:
        text = stream.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            return f"the kit's deck holds '{old}' {count} times, not once"
        text = text.replace(old, new)

    # read the deck's rule files from the kit
    text, count = re.subn(r"(?m)^( *)script_dir = .*$",
                          lambda match: f"{match.group(1)}script_dir = '{os.path.dirname(source)}'", text)
    if count != 1:
        return f"the kit's deck sets script_dir {count} times, not once"
    with open(path, "w") as stream:
        stream.write("# Written by scripts/antenna_gds.py from the kit's antenna deck; do not edit\n")
        stream.write(text)
    return None


# The cumulative ratio that each rule of the deck compares with its limit
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
          "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
          "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def read_report(path):
    """Return the markers of a KLayout report database as (rule, ratio or None, where)."""
    markers = []
    for item in ElementTree.parse(path).getroot().iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        tags = {}
        where = "no location"
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", text)
            if tagged:
                tags[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: (") or text.startswith("box: ("):
                where = "gate at (" + text.split("(", 1)[1].split(";")[0] + ") um"
        key = RATIOS.get(rule.split("_", 1)[-1]) if rule.startswith(("Ant.b_", "Ant.d_", "Ant.e_", "Ant.f_")) else None
        markers.append((rule, tags.get(key) if key else None, where))
    return markers


def run_check(gds, top, work, threads, limit):
    """Run the edited deck on a GDS; return 0 on a pass, 1 on a miss, 2 when it can't run."""
    work = os.path.abspath(work)
    gds = os.path.abspath(gds)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "antenna_strict.drc")
    report = os.path.join(work, "antenna_strict.lyrdb")
    log = os.path.join(work, "antenna_strict.log")
    if not os.path.exists(gds):
        print(f"{NAME} FAIL: no GDS at {gds}", flush=True)
        return 2
    error = write_deck(deck)
    if error:
        print(f"{NAME} FAIL: {error}", flush=True)
        return 2
    if os.path.exists(report):
        os.remove(report)

    # run the deck
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}.deck", "-rd", f"threads={threads}"]
    print(f"antenna_gds: {' '.join(command)}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        print(f"{NAME} FAIL: klayout stopped with status {status} (log {log})", flush=True)
        return 2
    with open(log, errors="replace") as stream:
        finished = [line for line in stream if "Executing rule Ant.i" in line]
    if not finished:
        print(f"{NAME} FAIL: the deck did not reach its last rule (log {log})", flush=True)
        return 2

    # list every marker; a gate over the limit at a metal stays over it above
    markers = read_report(report)
    counts = {}
    for rule, ratio, where in markers:
        counts[rule] = counts.get(rule, 0) + 1
        if ratio is None:
            print(f"  {rule} {where}")
        else:
            print(f"  {rule} {where}: ratio {ratio:.1f}")
    if markers:
        rules = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"{NAME} FAIL: {len(markers)} markers ({rules}) against the kit's limits "
              f"(metal ratio {limit:g}; report {report})", flush=True)
        return 1
    print(f"{NAME} PASS: no marker, every gate's metal from Metal1 up under {limit:g} times its area "
          f"until a diode or driver joins it (report {report})", flush=True)
    return 0


def probe_gds(path, protected):
    """Write one gate under a Metal4 plate of 250 times its area, with a diode joined on Metal1 if protected."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")
    layers = {name: layout.layer(number, 0) for name, number in
              (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Metal2", 10), ("Via1", 19),
               ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50))}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    # gate of 0.2 um2, with its poly taken to a contact off the active area
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.9, -0.3, 1.1, 1.3)
    box("GatPoly", 0.8, 1.3, 1.2, 1.8)
    box("Cont", 0.92, 1.45, 1.08, 1.61)
    box("Metal1", 0.8, 1.35, 1.2, 1.75)

    # via stack to a Metal4 plate of 50 um2
    for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")):
        box(via, 0.91, 1.46, 1.09, 1.64)
        if metal != "Metal4":
            box(metal, 0.8, 1.35, 1.2, 1.75)
    box("Metal4", 0.8, 1.35, 10.8, 6.35)

    # diode of 2 um2 on Metal1 beside the gate
    if protected:
        box("Activ", 3.0, 0.0, 5.0, 1.0)
        box("Cont", 3.92, 0.42, 4.08, 0.58)
        box("Metal1", 3.8, 0.3, 4.2, 0.7)
        box("Metal1", 1.0, 0.3, 4.2, 0.5)
        box("Metal1", 1.0, 0.3, 1.2, 1.75)
    layout.write(path)


def fault_test(work, threads, limit):
    """Show that the check fails on an unprotected gate and passes once a diode joins it."""
    os.makedirs(work, exist_ok=True)
    outcomes = {}
    for protected in (False, True):
        name = "protected" if protected else "unprotected"
        gds = os.path.join(work, f"probe_{name}.gds")
        probe_gds(gds, protected)
        print(f"antenna_gds: checking the {name} probe", flush=True)
        outcomes[name] = run_check(gds, "antenna_probe", os.path.join(work, name), threads, limit)
    if outcomes == {"unprotected": 1, "protected": 0}:
        print(f"{NAME} FAULT PASS: the check fails on a gate under 250 times its area of Metal4 "
              "and passes once a diode joins it on Metal1", flush=True)
        return 0
    print(f"{NAME} FAULT FAIL: outcomes {outcomes}, expected a miss (1) unprotected and a pass (0) protected",
          flush=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="GDS to check")
    parser.add_argument("--top", default="ul_track_pc")
    parser.add_argument("--work", required=True, help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", action="store_true", help="check two probes instead of a GDS")
    args = parser.parse_args()

    # the ratio limit of the kit's rules Ant.b and Ant.e at every metal
    limit = 200.0
    if args.fault:
        return fault_test(args.work, args.threads, limit)
    if not args.gds:
        print(f"{NAME} FAIL: no --gds given", flush=True)
        return 2
    return run_check(args.gds, args.top, args.work, args.threads, limit)


if __name__ == "__main__":
    sys.exit(main())
