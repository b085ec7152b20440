#!/usr/bin/env python3
"""Placed cell count check"""

import argparse
import sys
import tomllib

from layout_file import read_components, standard_cells

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF of the placed design")
parser.add_argument("--plan", type=int, required=True, help="planned placed cells of the level")
parser.add_argument("--limits", required=True, help="locked limits of the level, with the cell ceiling")
args = parser.parse_args()

# Read the ceiling
try:
    with open(args.limits, "rb") as handle:
        ceiling = int(tomllib.load(handle)["cells"])
except (OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
    sys.exit(f"FAIL placed cells: no cell ceiling in {args.limits}: {error!r}")

_, _, components = read_components(args.layout)
cells = standard_cells(components)
unplaced = [name for name, _, status in cells if status == "UNPLACED"]
if unplaced:
    sys.exit(f"FAIL placed cells: {len(unplaced)} cells are not placed, such as {unplaced[0]}")
if not cells:
    sys.exit("FAIL placed cells: the layout holds no standard cells")

# Report against the plan and the ceiling
planned = args.plan
print(f"FIGURE placed_cells {len(cells)}")
print(f"FIGURE placed_cells_to_plan {len(cells) / planned:.2f} (plan {planned})")
verdict = "PASS" if len(cells) <= ceiling else "FAIL"
print(f"{verdict} placed cells {len(cells)}, {len(cells) / planned:.2f} times the plan's {planned}, "
      f"the specification's ceiling {ceiling}")
sys.exit(verdict != "PASS")
