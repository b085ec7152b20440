#!/usr/bin/env python3
"""Placed cell count check"""

import argparse
import sys

from layout_file import read_components, standard_cells

# The first estimate was 50,000. Trial synthesis at the smallest miss table gave about 63,000, and the plan
# was corrected to that.
PLANNED = 63000
CEILING = 100000

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF of the placed design")
args = parser.parse_args()

_, _, components = read_components(args.layout)
cells = standard_cells(components)
unplaced = [name for name, _, status in cells if status == "UNPLACED"]
if unplaced:
    sys.exit(f"FAIL placed cells: {len(unplaced)} cells are not placed, such as {unplaced[0]}")
if not cells:
    sys.exit("FAIL placed cells: the layout holds no standard cells")

# Report against the plan and the ceiling
print(f"FIGURE placed_cells {len(cells)}")
print(f"FIGURE placed_cells_to_plan {len(cells) / PLANNED:.2f} (plan {PLANNED})")
verdict = "PASS" if len(cells) <= CEILING else "FAIL"
print(f"{verdict} placed cells {len(cells)}, {len(cells) / PLANNED:.2f} times the plan's {PLANNED}, "
      f"the specification's ceiling {CEILING}")
sys.exit(verdict != "PASS")
