"""DEF and LEF reading for the layout checks"""

import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")


def read_components(path):
    """Die box, rows and (name, master, status) of each component of a DEF, in um"""
    print(f"reading {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"FAIL {path} has no units, die area or components")
    scale = float(units.group(1))
    components = re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S)
    if len(components) != int(section.group(1)):
        sys.exit(f"FAIL {path} declares {section.group(1)} components, {len(components)} were read")
    result = []
    for name, master, rest in components:
        placed = re.search(r"\+ (PLACED|FIXED|COVER) ", rest)
        result.append((name, master, placed.group(1) if placed else "UNPLACED"))
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in found.groups())
        rows.append((x / scale, y / scale, count * step / scale))
    return [int(value) / scale for value in die.groups()], rows, result


def standard_cells(components):
    """Components that are neither macros nor physical-only cells"""
    return [c for c in components if not MACRO.match(c[1]) and not PHYSICAL_ONLY.match(c[1])]


def read_sizes(paths):
    """Width and height in um of every LEF macro"""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes
