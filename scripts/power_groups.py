#!/usr/bin/env python3
"""Power of a revision by group, from sign-off's per-instance power table.

Reads power/instances.tsv of a sign-off folder (instance, cell and total
power in watts) and sums it in four groups: the SRAMs (RM_* cells), the
clock network (instances named clkbuf*, delaybuf*, clkload*, clkfar* or
clksplit*, which the tree builder and the flow's clock steps name so, and
the clock-gate cells *lgcp*, copies included), the flops and latches (sdf*, dfrbp*, dll* cells) and the rest. A
missing table or column fails.
"""

import argparse
import csv
import os
import sys

# Names of the clock network's cells: the tree builder's (clkbuf, delaybuf,
# clkload), the 1.1 flow's far-register and fanout buffers (clkfar,
# clksplit) and the own tree's (clkbuf_own_*). Up to commit a9e2b20 the
# script left clkfar and clksplit out of the group (0.31 mW of run 025's
# base).
CLOCK_PREFIXES = ("clkbuf", "delaybuf", "clkload", "clkfar", "clksplit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder of one revision")
    args = parser.parse_args()
    table = os.path.join(args.signoff, "power", "instances.tsv")
    if not os.path.isfile(table):
        print(f"power_groups: FAIL: no file {table}")
        sys.exit(1)
    groups = {"SRAMs": 0.0, "clock network": 0.0, "flops": 0.0, "rest": 0.0}
    with open(table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            print(f"power_groups: FAIL: {table} has no column {', '.join(sorted(missing))}")
            sys.exit(1)
        count = 0
        for row in reader:
            name, cell, watts = row["instance"], row["cell"], float(row["total_w"])
            if cell.startswith("RM_"):
                group = "SRAMs"
            elif name.startswith(CLOCK_PREFIXES) or "lgcp" in cell:
                group = "clock network"
            elif any(kind in cell for kind in ("sdf", "dfrbp", "dll")):
                group = "flops"
            else:
                group = "rest"
            groups[group] += watts
            count += 1
    if count == 0:
        print(f"power_groups: FAIL: {table} has no instance")
        sys.exit(1)
    total = sum(groups.values())
    for group, watts in groups.items():
        print(f"{group:14s} {watts * 1e3:8.2f} mW  {100 * watts / total:5.1f}%")
    print(f"{'total':14s} {total * 1e3:8.2f} mW  ({count} instances, {table})")


if __name__ == "__main__":
    main()
