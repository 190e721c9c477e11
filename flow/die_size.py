#!/usr/bin/env python3
"""Die and core outline of ul_track_pc for ORFS (DIE_AREA, CORE_AREA)."""

import argparse
import math

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
ASPECT = 1.6

# 3 x 1024x64, 1024x32, 256x64 and 256x48, from the kit's LEF sizes
MACRO_AREA = 3 * 784.48 * 336.46 + 416.64 * 336.46 + 784.48 * 118.78 + 596.48 * 118.78


def outline(cell_area, utilization, variant):
    core_area = MACRO_AREA + cell_area / utilization

    # solve (ASPECT * h - 2 mx) (h - 2 my) = core area for the die height h
    a = ASPECT
    b = -(2 * MARGIN_X + 2 * MARGIN_Y * ASPECT)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # round up, so that utilization stays at or below the target, and keep
    # the north twelfth on the 0.01 um grid
    twelfth = math.ceil(height / 12 / 0.01) * 0.01
    die_height = 12 * twelfth
    core_width = round((ASPECT * die_height - 2 * MARGIN_X) / SITE_WIDTH) * SITE_WIDTH
    die_width = core_width + 2 * MARGIN_X

    base_height = die_height
    if variant == "strip":
        die_height = 11 * twelfth
    elif variant != "base":
        raise SystemExit(f"die_size.py: unknown variant {variant}")

    die = (0.0, 0.0, die_width, die_height)
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    return die, core, base_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--variant", default="base")
    args = parser.parse_args()

    die, core, base_height = outline(args.cell_area, args.utilization, args.variant)
    print(" ".join(f"{value:.2f}" for value in (*die, *core, base_height)))


if __name__ == "__main__":
    main()
