#!/usr/bin/env python3
# Timing model with one late arc

import re
import sys

PIN = "req_valid"
SHIFT = 50.0


def shifted(line):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", lambda match: f"{float(match.group()) + SHIFT:g}", line)


source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

# Find the setup arc of the pin
start = next(i for i, line in enumerate(lines) if line.strip() == f'pin("{PIN}") {{')
setup = next(i for i in range(start, len(lines)) if "timing_type : setup_rising;" in lines[i])
depth = 0
index = setup
while depth >= 0:
    depth += lines[index].count("{") - lines[index].count("}")
    index += 1

# Make every value of its tables 50 ps later
changed = 0
for i in range(setup, index):
    if lines[i].lstrip().startswith(('values("', '"')):
        prefix, text = lines[i].split("(", 1) if "values(" in lines[i] else ("", lines[i])
        lines[i] = (prefix + "(" if prefix else "") + shifted(text)
        changed += 1
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"perturb_arc: setup arc of {PIN} in {target} is {SHIFT:g} ps late in {changed} table rows")
