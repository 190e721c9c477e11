#!/usr/bin/env python3
"""Pin comparison of the base and strip revisions"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import dump, pin_side  # noqa: E402

# shapes closer than this are the same place
TOLERANCE_UM = 0.001

# The supply pins are the TopMetal1 straps, which run the die's full height and
# so end at the new north edge in the strip revision. Only their x positions
# and widths are compared.
SUPPLIES = ("VDD", "VSS")


def pins_by_name(data):
    pins = {}
    for pin in data["pins"]:
        pins.setdefault(pin["name"], []).append((pin["layer"], tuple(pin["box"])))
    return {name: sorted(shapes) for name, shapes in pins.items()}


def same(a, b, shift_y=0.0):
    if len(a) != len(b):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(a, b):
        if layer_a != layer_b:
            return False
        moved = (box_a[0], box_a[1] - shift_y, box_a[2], box_a[3] - shift_y)
        if any(abs(p - q) > TOLERANCE_UM for p, q in zip(moved, box_b)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two revisions.")
    parser.add_argument("--base", required=True, help="database of the base revision")
    parser.add_argument("--strip", required=True, help="database of the strip revision")
    args = parser.parse_args()

    # read both databases
    print(f"compare_pins: reading {args.base}")
    base = dump(args.base)
    print(f"compare_pins: reading {args.strip}")
    strip = dump(args.strip)
    base_pins = pins_by_name(base)
    strip_pins = pins_by_name(strip)
    shift = base["die"][3] - strip["die"][3]
    print(f"compare_pins: base die top {base['die'][3]:.2f} um, strip die top {strip['die'][3]:.2f} um, "
          f"north edge moved down {shift:.2f} um")

    # compare every pin: kept edges in place, north pins moved with the edge
    failures = []
    kept = 0
    north = 0
    if set(base_pins) != set(strip_pins):
        failures.append(f"pin sets differ: {sorted(set(base_pins) ^ set(strip_pins))}")
    for name in SUPPLIES:
        columns_base = sorted({(layer, box[0], box[2]) for layer, box in base_pins.pop(name, [])})
        columns_strip = sorted({(layer, box[0], box[2]) for layer, box in strip_pins.pop(name, [])})
        if not columns_base or columns_base != columns_strip:
            failures.append(f"supply {name} straps differ in layer, x or width")
        else:
            print(f"compare_pins: supply {name}: {len(columns_base)} straps at the same x and width")
    for name in sorted(set(base_pins) & set(strip_pins)):
        side = pin_side(base_pins[name][0][1], base["die"])
        if side == "north":
            north += 1
            if not same(base_pins[name], strip_pins[name], shift):
                failures.append(f"north pin {name} did not keep its offset from the north edge")
        else:
            kept += 1
            if not same(base_pins[name], strip_pins[name]):
                failures.append(f"{side} pin {name} moved: {base_pins[name][0]} -> {strip_pins[name][0]}")

    # the north pins keep their order
    def north_order(pins, die):
        names = [n for n in pins if pin_side(pins[n][0][1], die) == "north"]
        return sorted(names, key=lambda n: pins[n][0][1][0])
    if north_order(base_pins, base["die"]) != north_order(strip_pins, strip["die"]):
        failures.append("north pins changed order")

    print(f"compare_pins: {kept} pins on the west, south and east edges, {north} on the north edge")
    for failure in failures:
        print(f"compare_pins: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"compare_pins: PASS: no pin on the three kept edges moved, {north} north pins kept order and offset")


if __name__ == "__main__":
    main()
