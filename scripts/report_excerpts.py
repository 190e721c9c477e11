#!/usr/bin/env python3
"""Short excerpts of a revision's sign-off for the run records.

Reads the sign-off folder of one revision (its report.json and timing
reports), the own checks' clock report and the flow's global-route log, and
writes the worst setup path (functional mode, slow corner), the worst hold
path at the fast corner (the worse of the two modes), the items of the
clocks, ir, drc, antenna, routing and electrical checks, the clock report
and the last congestion table. Lines are copied, not edited. A missing file,
check or path fails.
"""

import argparse
import json
import os
import sys


def fail(message):
    print(f"report_excerpts: FAIL: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as stream:
        return stream.read()


def path_of(report, endpoint):
    """The path block of REPORT whose Endpoint line names ENDPOINT's instance."""
    instance = endpoint.rsplit("/", 1)[0]
    blocks = report.split("Startpoint: ")[1:]
    for block in blocks:
        lines = block.split("\n")
        for line in lines[:6]:
            # the name may be followed by the check's kind on the same line,
            # as for an SRAM: "Endpoint: u_pilot_ant0.u_macro (rising edge-...)"
            if line.startswith("Endpoint: ") and line[len("Endpoint: "):].split(" ", 1)[0].strip() in (instance, endpoint):
                end = next((i for i, text in enumerate(lines) if "slack (" in text), None)
                if end is None:
                    fail(f"the path to {endpoint} has no slack line")
                return "Startpoint: " + "\n".join(lines[:end + 1])
    fail(f"no path to {endpoint} in the report")


def item(checks, check, name):
    for entry in checks[check]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"no item {name} in the check {check}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the revision")
    parser.add_argument("--clock-report", required=True, help="own check log of make clock-report")
    parser.add_argument("--grt-log", required=True, help="the flow's global-route log")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(read(os.path.join(args.signoff, "report.json")))
    checks = report["checks"]
    for check in ("slack", "clocks", "ir", "drc", "antenna", "routing", "electrical"):
        if check not in checks:
            fail(f"no check {check} in {args.signoff}/report.json")
    text = [args.title,
            f"Each block names the file of the sign-off run ({args.signoff}/) or the log it comes from; "
            "lines are copied, not edited.", ""]

    # Worst setup path, functional mode, slow corner
    setup = item(checks, "slack", "setup/func/slow_1p08V_125C")
    endpoint = setup["text"].rsplit(" to ", 1)[1]
    rpt = os.path.join(args.signoff, "timing", "func", "slow_1p08V_125C", "setup.rpt")
    text += [f"== Worst setup path, func mode, slow corner: {setup['text']} (timing/func/slow_1p08V_125C/setup.rpt)",
             path_of(read(rpt), endpoint), ""]

    # Worst hold path at the fast corner, the worse mode
    holds = [(mode, item(checks, "slack", f"hold/{mode}/fast_1p32V_m40C")) for mode in ("func", "shift")]
    mode, hold = min(holds, key=lambda pair: float(pair[1]["text"].split(" ns", 1)[0]))
    endpoint = hold["text"].rsplit(" to ", 1)[1]
    rpt = os.path.join(args.signoff, "timing", mode, "fast_1p32V_m40C", "hold.rpt")
    text += [f"== Worst hold path, fast corner ({mode} mode): {hold['text']} (timing/{mode}/fast_1p32V_m40C/hold.rpt)",
             path_of(read(rpt), endpoint), ""]

    # Check items
    for check in ("clocks", "ir", "drc", "antenna", "routing", "electrical"):
        text.append(f"== sign-off check {check}: {checks[check]['status']}")
        text += [f"   {entry['name']}: {entry['text']}" for entry in checks[check]["items"]]
        text += [f"   note: {note}" for note in checks[check].get("notes", [])]
        text.append("")

    # Own clock report
    clock = read(args.clock_report).rstrip("\n").split("\n")
    start = next((i for i, line in enumerate(clock) if line.startswith("figure (ns)")), None)
    if start is None:
        fail(f"no figure table in {args.clock_report}")
    text += [f"== make clock-report (own check): {args.clock_report}"] + clock[start:] + [""]

    # Last congestion table of the global route
    grt = read(args.grt_log).split("\n")
    starts = [i for i, line in enumerate(grt) if "GRT-0096" in line]
    if not starts:
        fail(f"no congestion table (GRT-0096) in {args.grt_log}")
    table = []
    for line in grt[starts[-1]:]:
        table.append(line)
        if line.startswith("Total "):
            break
    else:
        fail(f"the last congestion table of {args.grt_log} has no total")
    text += [f"== Global route congestion, last table ({args.grt_log})"] + table + [""]

    with open(args.out, "w") as stream:
        stream.write("\n".join(text))
    print(f"report_excerpts: wrote {args.out} ({len(text)} lines)")


if __name__ == "__main__":
    main()
