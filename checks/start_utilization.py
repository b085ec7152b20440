#!/usr/bin/env python3
"""Start utilization check"""

import argparse
import sys

from layout_file import MACRO, read_components, read_sizes, standard_cells

TOLERANCE_PCT = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="DEF of the floorplan, before placement")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--target", type=float, default=52.0, help="the level's start utilization in percent")
parser.add_argument("--at-least", action="store_true",
                    help="the target is a floor: pass from the target to one point above it")
args = parser.parse_args()
TARGET_PCT = args.target

sizes = read_sizes(args.lef)
die, rows, components = read_components(args.floorplan)
if not rows:
    sys.exit("FAIL start utilization: the floorplan has no rows")

# Find the core from the rows
heights = sorted({y for _, y, _ in rows})
row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
core_x0 = min(x for x, _, _ in rows)
core_x1 = max(x + width for x, _, width in rows)
core_y0 = min(y for _, y, _ in rows)
core_y1 = max(y for _, y, _ in rows) + row_height
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
print(f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, {core_area:.0f} um2")

# Sum cells and macros
missing = sorted({master for _, master, _ in components if master not in sizes})
if missing:
    sys.exit(f"FAIL start utilization: no LEF size for {len(missing)} masters, such as {missing[0]}")
cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in standard_cells(components))
macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in components if MACRO.match(master))
utilization = 100.0 * (cell_area + macro_area) / core_area
print(f"standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

# Compare with the target
# A level whose target is a floor passes from the target up to one point above it; the others pass within one
# point either side of it.
if args.at_least:
    verdict = "PASS" if TARGET_PCT <= utilization <= TARGET_PCT + TOLERANCE_PCT else "FAIL"
    print(f"{verdict} start utilization {utilization:.2f}%, the level's at least {TARGET_PCT:g}%, "
          f"with {TOLERANCE_PCT:g} point of tolerance above it")
else:
    verdict = "PASS" if abs(utilization - TARGET_PCT) <= TOLERANCE_PCT else "FAIL"
    print(f"{verdict} start utilization {utilization:.1f}%, the specification's {TARGET_PCT:g}% "
          f"with {TOLERANCE_PCT:g} point of tolerance")
sys.exit(verdict != "PASS")
