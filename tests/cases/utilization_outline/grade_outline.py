#!/usr/bin/env python3
"""Floorplan on the grade's outline"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="DEF of the floorplan")
parser.add_argument("outline", help="settings file with DIE_AREA and CORE_AREA")
parser.add_argument("out", help="DEF to write")
args = parser.parse_args()

# Read the pinned outline
# The cells and macros stay where they are; only the die and the rows take the other level's outline.
settings = {}
with open(args.outline) as handle:
    for line in handle:
        found = re.match(r"^\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = [float(v) for v in found.group(2).split()]
if set(settings) != {"DIE_AREA", "CORE_AREA"}:
    sys.exit(f"outline case: {args.outline} lacks DIE_AREA or CORE_AREA")

with open(args.floorplan) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
row = re.search(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
if not row:
    sys.exit(f"outline case: {args.floorplan} has no rows")
site, step = row.group(1), int(row.group(2))
heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
height = min(b - a for a, b in zip(heights, heights[1:]))

x0, y0, x1, y1 = (round(v * units) for v in settings["CORE_AREA"])
rows = []
for k in range((y1 - y0) // height):
    orient = "N" if k % 2 == 0 else "FS"
    rows.append(f"ROW ROW_{k} {site} {x0} {y0 + k * height} {orient} DO {(x1 - x0) // step} BY 1 STEP {step} 0 ;")
die = [round(v * units) for v in settings["DIE_AREA"]]
text = re.sub(r"^DIEAREA .*;$", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;", text, count=1, flags=re.M)
lines = [line for line in text.split("\n") if not line.startswith("ROW ")]
first = next(i for i, line in enumerate(lines) if line.startswith("TRACKS") or line.startswith("GCELLGRID")
             or line.startswith("VIAS") or line.startswith("COMPONENTS"))
lines[first:first] = rows
with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"outline case: {args.out} on the outline of {args.outline}, {len(rows)} rows")
