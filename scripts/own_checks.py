#!/usr/bin/env python3
"""Own sign-off checks of ul_track_pc."""

import argparse
import os
import shlex
import signal
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# key in signoff/pending, make target, name in the verdict line, revisions
# that run it (every one if empty), further make settings
CHECKS = [
    ("clock_insertion", "clock-report", "CLOCK REPORT", (), ()),
    ("utilization", "utilization", "UTILIZATION", (), ()),
    ("scan_shift", "scan-shift", "SCAN SHIFT", (), ()),
    ("reset_sim", "reset-sim", "RESET SIM", (), ()),
    ("pin_comparison", "compare-pins", "compare_pins:", ("strip",), ("PIN_STAGE=6_final",)),
    ("kept_layout", "kept-layout-check", "KEPT LAYOUT", (), ()),
    ("antenna_gds", "antenna-gds", "ANTENNA GDS", (), ()),
    ("spare_cells", "spare-check", "SPARE CHECK", ("base",), ()),
    ("spare_cells", "spare-check", "SPARE CHECK", ("strip",),
     ("SPARE_SAME_AS=build/flow/results/ihp-sg13g2/ul_track_pc/base/6_final.odb",)),
]


def read_pending(path):
    """Return the rows without a colon in their key, and the lines that can't be read."""
    rows = {}
    errors = []
    if not os.path.exists(path):
        print(f"own_checks: no {path}, so nothing is open", flush=True)
        return rows, errors
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, *rest = text.split(None, 1)
            reason = rest[0] if rest else ""
            if ":" in key:
                continue
            if not reason.strip():
                errors.append(f"{path}:{number}: row without a reason: {text}")
                continue
            if key in rows:
                errors.append(f"{path}:{number}: {key} is listed twice")
            rows[key] = reason.strip()
    return rows, errors


def run_check(make, target, name, settings, log, variant, eco, timeout):
    """Run one make target into its log and return its outcome and a summary.

    The outcome is "pass", "miss" for a check that ran and printed its own
    FAIL line, or "broken" for one that could not run.
    """
    command = [*make, "--no-print-directory", target, f"VARIANT={variant}", *settings]
    if eco:
        command.append(f"ECO={eco}")
    with open(log, "w") as stream:
        stream.write(f"$ {shlex.join(command)}\n")
        stream.flush()
        try:
            process = subprocess.Popen(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            return "broken", f"could not start make: {error}"
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "broken", f"no result after {timeout} s"

    with open(log, errors="replace") as stream:
        lines = [line.rstrip() for line in stream]
    passes = [line for line in lines if line.startswith(f"{name} PASS")]
    misses = [line for line in lines if line.startswith(f"{name} FAIL")]
    last = next((line for line in reversed(lines) if line.strip()), "empty log")
    if code == 0 and passes and not misses:
        return "pass", passes[-1]
    if code != 0 and misses:
        return "miss", misses[0]
    if code == 0:
        return "broken", f"no verdict, exit 0 without one '{name} PASS' line: {last}"
    return "broken", f"could not run, exit {code} without a '{name} FAIL' line: {last}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="base")
    parser.add_argument("--eco", default="", help="a late change, whose layout is checked in place of the revision's")
    parser.add_argument("--pending", default=os.path.join(PROJECT, "signoff", "pending"))
    parser.add_argument("--logs", default=os.path.join(PROJECT, "build", "signoff", "own"))
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"),
                        help="make command, split like a shell would")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each check")
    args = parser.parse_args()

    make = shlex.split(args.make)
    os.makedirs(args.logs, exist_ok=True)
    pending, errors = read_pending(args.pending)
    # A row "check/revision" holds for that revision only; other revisions'
    # rows are set aside
    rows = {}
    for key, reason in pending.items():
        check, _, revision = key.partition("/")
        if revision and revision not in ("base", "strip"):
            errors.append(f"{args.pending}: {key} names no revision")
        if not revision or revision == args.variant:
            rows[check] = reason
        else:
            rows.setdefault(f"/{revision}", None)
    pending = {key: reason for key, reason in rows.items() if not key.startswith("/")}

    # Run every check of this revision, even after a failure. A check with
    # other settings for each revision has one entry for each.
    results = []
    for key, target, name, revisions, settings in CHECKS:
        if revisions and args.variant not in revisions:
            if not any(check[0] == key and args.variant in check[3] for check in CHECKS):
                print(f"own_checks: {key} is not a check of the {args.variant} revision", flush=True)
            continue
        log = os.path.join(args.logs, f"{key}.log")
        print(f"own_checks: running make {target} into {log}", flush=True)
        outcome, summary = run_check(make, target, name, settings, log, args.variant, args.eco, args.timeout)
        results.append((key, target, outcome, summary))

    # Judge each result against the open items
    print()
    states = []
    for key, target, outcome, summary in results:
        if outcome == "pass" and key in pending:
            state = "FAIL"
            summary += f" (passes, so its row in {args.pending} must go)"
        elif outcome == "pass":
            state = "PASS"
        elif outcome == "miss" and key in pending:
            state = "OPEN"
            summary += f" (pending: {pending[key]})"
        else:
            state = "FAIL"
        states.append(state)
        print(f"{state:5s} {key:16s} make {target:13s} {summary}")

    # Reject rows that name no check
    for key in pending:
        if key not in {check[0] for check in CHECKS}:
            errors.append(f"{args.pending}: {key} names no own check")
    for error in errors:
        print(f"own_checks: error: {error}")
    print()

    if "FAIL" in states or errors:
        print("OWN CHECKS FAIL")
        sys.exit(1)
    if "OPEN" in states:
        print("OWN CHECKS OPEN")
    else:
        print("OWN CHECKS PASS")


if __name__ == "__main__":
    main()
