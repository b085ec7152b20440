#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import sys

from layout_file import read_components, standard_cells

LIMIT_PCT = 25.0
FREEZE_AIM_PCT = 15.0

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF of the placed or routed design")
args = parser.parse_args()

_, _, components = read_components(args.layout)
cells = standard_cells(components)
if not cells:
    sys.exit("FAIL SLVT share: the layout holds no standard cells")

# Count cells by threshold voltage
counts = {}
for _, master, _ in cells:
    flavour = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "other"
    counts[flavour] = counts.get(flavour, 0) + 1
print("cells by threshold: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
if "other" in counts:
    sys.exit(f"FAIL SLVT share: {counts['other']} cells have no threshold in their name")
share = 100.0 * counts.get("SL", 0) / len(cells)

# Compare with the limit
print(f"the frozen design may use {FREEZE_AIM_PCT:g}%: {'met' if share <= FREEZE_AIM_PCT else 'not met'}")
verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
print(f"{verdict} SLVT share {share:.1f}% of {len(cells)} cells (the specification's limit {LIMIT_PCT:g}%)")
sys.exit(verdict != "PASS")
