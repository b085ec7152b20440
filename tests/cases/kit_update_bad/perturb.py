#!/usr/bin/env python3
"""Derived kit files with one wrong value"""

import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--derived", required=True, help="folder of the correctly derived files")
parser.add_argument("--out", required=True, help="folder for the damaged copies")
args = parser.parse_args()

# Copy the derived files three times
copies = {}
for name in ("upper_layer", "edited_list", "extra_list"):
    copies[name] = os.path.join(args.out, name)
    shutil.rmtree(copies[name], ignore_errors=True)
    shutil.copytree(args.derived, copies[name])

# Raise one M8 coupling coefficient by 10%, as if M8 had been scaled with the rest
rules_path = os.path.join(copies["upper_layer"], "rcx_patterns.rules")
with open(rules_path) as handle:
    lines = handle.read().split("\n")
table = None
for number, line in enumerate(lines):
    heading = re.match(r"Metal (\d+ \w+)", line)
    fields = line.split()
    if heading:
        table = heading.group(1)
    elif table == "8 OVER" and len(fields) == 4 and float(fields[1]) != 0:
        fields[1] = f"{float(fields[1]) * 1.1:.10g}"
        print(f"rules line {number + 1}: {line} changed to {' '.join(fields)}")
        lines[number] = " ".join(fields)
        break
with open(rules_path, "w") as handle:
    handle.write("\n".join(lines))

# Drop the cell that only its function bans, as a list derived from the names would
list_path = os.path.join(copies["edited_list"], "banned_cells.txt")
with open(list_path) as handle:
    names = handle.read().split()
dropped = "A2O1A1O1Ixp25_ASAP7_75t_R"
if dropped not in names:
    raise SystemExit(f"{dropped} is not in {list_path}, so the case would test nothing")
print(f"banned list: {dropped} removed")
with open(list_path, "w") as handle:
    handle.write("".join(f"{name}\n" for name in names if name != dropped))

# Add a non-inverting AND-OR and a five-input NAND, which neither rule bans
list_path = os.path.join(copies["extra_list"], "banned_cells.txt")
with open(list_path) as handle:
    names = handle.read().split()
added = ["AO221x1_ASAP7_75t_R", "NAND5xp2_ASAP7_75t_R"]
print(f"banned list: {' '.join(added)} added")
with open(list_path, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(names + added)))
