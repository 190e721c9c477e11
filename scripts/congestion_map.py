#!/usr/bin/env python3
"""Overflow of a global route by region, from its congestion report."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of global_route")
parser.add_argument("--bin", type=float, default=100.0, help="region size, um")
parser.add_argument("--top", type=int, default=20)
args = parser.parse_args()

# Each marker names a gcell box, its layer and the overflowing nets
box_pattern = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
kind_pattern = re.compile(r"violation type:\s*(\w+)")
srcs_pattern = re.compile(r"srcs:\s*(.*)")

regions = collections.Counter()
kinds = collections.Counter()
nets = collections.Counter()
markers = 0
kind = "?"
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    print(f"CONGESTION MAP FAIL: {error}")
    sys.exit(1)
for line in lines:
    found = kind_pattern.search(line)
    if found:
        kind = found.group(1).lower()
    found = box_pattern.search(line)
    if found:
        x0, y0, x1, y1 = map(float, found.groups())
        key = (int((x0 + x1) / 2 // args.bin), int((y0 + y1) / 2 // args.bin))
        regions[(kind,) + key] += 1
        kinds[kind] += 1
        markers += 1
    found = srcs_pattern.search(line)
    if found:
        for net in found.group(1).split():
            nets[net.removeprefix("net:")] += 1

print(f"congested gcells: {markers}")
for name, count in kinds.most_common():
    print(f"  {name}: {count}")
print(f"regions of {args.bin:.0f} um (x, y of the lower-left corner, um):")
for (name, column, row), count in regions.most_common(args.top):
    print(f"  {name:10s} {column * args.bin:7.0f} {row * args.bin:7.0f}  {count}")
print("nets in the most congested gcells:")
for name, count in nets.most_common(args.top):
    print(f"  {count:5d}  {name}")
