#!/usr/bin/env python3
"""Spare group sites."""

import argparse
import heapq
import json
import sys


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def candidate_sites(rows, blockages, width, rows_per_group, step_x, step_rows):
    """Lower-left corners where a group fits inside rows and outside every blockage."""
    by_y = {}
    for x0, y0, x1, y1 in rows:
        by_y.setdefault(round(y0, 3), []).append((x0, x1, y1 - y0))
    ys = sorted(by_y)
    sites = []
    for index in range(0, len(ys) - rows_per_group + 1, step_rows):
        stack = ys[index:index + rows_per_group]
        height = sum(by_y[y][0][2] for y in stack)
        if abs(stack[-1] + by_y[stack[-1]][0][2] - stack[0] - height) > 1e-3:
            continue
        for x0, x1, _ in by_y[stack[0]]:
            x = x0
            while x + width <= x1 + 1e-6:
                inside = all(any(s0 <= x + 1e-6 and x + width <= s1 + 1e-6 for s0, s1, _ in by_y[y]) for y in stack[1:])
                box = (x, stack[0], x + width, stack[0] + height)
                if inside and not any(boxes_overlap(box, b) for b in blockages):
                    sites.append(box)
                x += step_x
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="JSON with rows, blockages, registers and the group's size")
    parser.add_argument("output", help="JSON list of group boxes")
    args = parser.parse_args()
    with open(args.input) as stream:
        data = json.load(stream)

    # Candidate sites and the registers that each one covers
    width = data["group_width"]
    rows_per_group = data["group_rows"]
    radius = data["radius"]
    sites = candidate_sites(data["rows"], data["blockages"], width, rows_per_group,
                            data["step_x"], data["step_rows"])
    registers = data["registers"]
    print(f"spare_sites: {len(sites)} candidate sites, {len(registers)} registers, radius {radius} um", flush=True)
    if not sites:
        print("spare_sites: no site fits a group", file=sys.stderr)
        sys.exit(1)
    bucket = radius
    buckets = {}
    for index, (x, y) in enumerate(registers):
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    # A register counts as covered when the group's farthest cell centre
    # lies within the radius
    offsets = data["cell_offsets"]
    masks = []
    for box in sites:
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        mask = 0
        bx, by = int(cx // bucket), int(cy // bucket)
        for i in (bx - 1, bx, bx + 1):
            for j in (by - 1, by, by + 1):
                for index in buckets.get((i, j), ()):
                    x, y = registers[index]
                    if max(abs(x - box[0] - ox) + abs(y - box[1] - oy) for ox, oy in offsets) <= radius:
                        mask |= 1 << index
        masks.append(mask)

    # Pick the site that covers most registers not yet covered, lazily
    everyone = (1 << len(registers)) - 1
    covered = 0
    chosen = []
    heap = [(-mask.bit_count(), index) for index, mask in enumerate(masks)]
    heapq.heapify(heap)
    gap = data["gap"]
    while covered != everyone and len(chosen) < data["groups"] and heap:
        gain, index = heapq.heappop(heap)
        box = sites[index]
        grown = (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
        if any(boxes_overlap(grown, sites[other]) for other in chosen):
            continue
        fresh = (masks[index] & ~covered).bit_count()
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        chosen.append(index)
        covered |= masks[index]
    needed = len(chosen)
    uncovered = len(registers) - covered.bit_count()
    print(f"spare_sites: {needed} groups cover {covered.bit_count()} of {len(registers)} registers", flush=True)

    # Fill the remaining groups farthest from the chosen ones
    while len(chosen) < data["groups"]:
        best = None
        for index, box in enumerate(sites):
            if masks[index] == 0:
                continue
            cx = (box[0] + box[2]) / 2
            cy = (box[1] + box[3]) / 2
            distance = min(abs(cx - (sites[o][0] + sites[o][2]) / 2) + abs(cy - (sites[o][1] + sites[o][3]) / 2) for o in chosen)
            if best is None or distance > best[0]:
                best = (distance, index)
        if best is None or best[0] < width + gap:
            break
        chosen.append(best[1])
    print(f"spare_sites: {len(chosen)} groups in all, {len(chosen) - needed} of them beyond full cover", flush=True)

    with open(args.output, "w") as stream:
        json.dump({"groups": [sites[index] for index in chosen], "needed": needed, "uncovered": uncovered}, stream)


if __name__ == "__main__":
    main()
