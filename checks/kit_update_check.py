#!/usr/bin/env python3
"""Kit update check"""

import argparse
import concurrent.futures
import glob
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from kit_update import platform_file  # noqa: E402

FACTOR = 1.10
SCALED_LAYERS = range(1, 8)
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BANNED_INPUTS = 5

# Compare scaled values to a relative 1e-6, which covers the printing of the derived files and nothing more
TOLERANCE = 1e-6

NUMBER = r"-?[\d.]+(?:[eE][-+]?\d+)?"
RULES_HEADING = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)(?: \d+(?: UNDER \d+)?)?")
RULES_VALUES = re.compile(rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")
RULES_FIXED = re.compile(r"|Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate \d+ +\d+"
                         r"|(END )?DensityModel \d+|WIDTH Table \d+ entries: .*|DIST count \d+ width [\d.]+|END DIST")
LAYER_RC = re.compile(rf"set_layer_rc -layer M(\d) -resistance ({NUMBER}) -capacitance ({NUMBER})")
WIRE_RC = re.compile(rf"set_wire_rc -(signal|clock) -resistance ({NUMBER}) -capacitance ({NUMBER})")
VIA_RC = re.compile(rf"set_layer_rc -via V\d -resistance ({NUMBER})")
LIBERTY = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\b(\w+)\s*\(([^()]*)\)\s*\{'
                     r'|\b(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;|\}', re.S)
SUMMARY_ROWS = {"drive 0.33": "drive", "AOI/OAI function of 5+ inputs": "function", "banned": "any"}

problems = []
counts = {"scaled": 0, "kept": 0}


def problem(text):
    problems.append(text)
    if len(problems) <= 20:
        print(f"  {text}")


def compare(where, kit, derived, scale):
    """One coefficient, scaled or kept"""
    kit_value, derived_value = float(kit), float(derived)
    if scale and kit_value != 0:
        counts["scaled"] += 1
        if abs(derived_value / (kit_value * FACTOR) - 1) > TOLERANCE:
            problem(f"{where}: {derived} is not {FACTOR:.2f} times {kit}")
    else:
        counts["kept"] += 1
        if derived_value != kit_value:
            problem(f"{where}: {derived} differs from the kit's {kit}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL kit update: cannot read {path}: {error}")


def check_rules(kit_path, derived_path):
    """Extraction rules, line by line"""
    kit_lines, derived_lines = read_lines(kit_path), read_lines(derived_path)
    if len(kit_lines) != len(derived_lines):
        problem(f"rules: {len(derived_lines)} lines against the kit's {len(kit_lines)}")
        return
    layer = kind = None
    scaled_by_layer = {}
    for number, (kit, derived) in enumerate(zip(kit_lines, derived_lines), 1):
        where = f"rules line {number}"
        heading, values = RULES_HEADING.fullmatch(kit), RULES_VALUES.fullmatch(kit)
        if heading:
            layer, kind = int(heading.group(1)), heading.group(2)
        if heading or RULES_FIXED.fullmatch(kit):
            if derived != kit:
                problem(f"{where}: {derived!r} differs from the kit's {kit!r}")
        elif values and kind:
            derived_values = RULES_VALUES.fullmatch(derived)
            if not derived_values:
                problem(f"{where}: {derived!r} is not four numbers")
                continue
            # Expect coupling and fringe of M1 to M7 scaled, spacing and resistance kept
            scale = kind != "RESOVER" and layer in SCALED_LAYERS
            before = counts["scaled"]
            for field in range(4):
                compare(f"{where} field {field + 1} (M{layer} {kind})", values.group(field + 1),
                        derived_values.group(field + 1), scale and field in (1, 2))
            scaled_by_layer[layer] = scaled_by_layer.get(layer, 0) + counts["scaled"] - before
        else:
            problem(f"{where} of the kit is not understood: {kit!r}")
    unscaled = [f"M{layer}" for layer in SCALED_LAYERS if not scaled_by_layer.get(layer)]
    if unscaled:
        problem(f"rules: no capacitance coefficient of {' '.join(unscaled)} was found")
    print("rules: scaled coefficients by layer " + ", ".join(
        f"M{layer} {count}" for layer, count in sorted(scaled_by_layer.items())))


def check_layer_rc(kit_path, derived_path):
    """Estimate RC, line by line"""
    kit_lines, derived_lines = read_lines(kit_path), read_lines(derived_path)
    if len(kit_lines) != len(derived_lines):
        problem(f"layer RC: {len(derived_lines)} lines against the kit's {len(kit_lines)}")
        return
    for number, (kit, derived) in enumerate(zip(kit_lines, derived_lines), 1):
        where = f"layer RC line {number}"
        for pattern in (LAYER_RC, WIRE_RC, VIA_RC):
            kit_match, derived_match = pattern.fullmatch(kit), pattern.fullmatch(derived)
            if kit_match:
                break
        if kit_match and not derived_match:
            problem(f"{where}: {derived!r} does not match the kit's {kit!r}")
        elif kit_match and pattern is VIA_RC:
            compare(f"{where} via resistance", kit_match.group(1), derived_match.group(1), False)
        elif kit_match:
            if kit_match.group(1) != derived_match.group(1):
                problem(f"{where}: {derived!r} names another layer than {kit!r}")
                continue
            scale = pattern is WIRE_RC or int(kit_match.group(1)) in SCALED_LAYERS
            compare(f"{where} resistance", kit_match.group(2), derived_match.group(2), False)
            compare(f"{where} capacitance", kit_match.group(3), derived_match.group(3), scale)
        elif re.fullmatch(r"|#.*", kit):
            if derived != kit:
                problem(f"{where}: {derived!r} differs from the kit's {kit!r}")
        else:
            problem(f"{where} of the kit is not understood: {kit!r}")


def read_liberty(path):
    """Pins of every cell of one Liberty file, as {cell: {pin: (direction, function)}}"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    stack = []
    for token in LIBERTY.finditer(text):
        group, name, attribute, value = token.groups()
        if group:
            stack.append({"group": group, "name": name.strip().strip('"'), "attributes": {}})
        elif attribute and stack:
            stack[-1]["attributes"][attribute] = value.strip('"')
        elif token.group(0) == "}":
            if not stack:
                return path, None
            closed = stack.pop()

            # Record a pin with what its bus or bundle says for it
            if closed["group"] == "pin" and stack and stack[0]["group"] == "library" and len(stack) >= 2:
                cell = stack[1]["name"] if stack[1]["group"] == "cell" else None
                outer = stack[-1]["attributes"] if stack[-1]["group"] in ("bus", "bundle") else {}
                attributes = {**outer, **closed["attributes"]}
                if cell:
                    cells.setdefault(cell, {})[closed["name"]] = (attributes.get("direction"),
                                                                  attributes.get("function"))
            elif closed["group"] == "cell":
                cells.setdefault(closed["name"], {})
    return path, (cells if not stack else None)


def evaluate(function, inputs):
    """Output of a function over every input row, or None if it reads something else, such as a state"""
    # Accept the operators that the kit writes, ! * + and parentheses, and stop at any other.
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    if names - set(inputs):
        return None
    if re.search(r"[^\w\s!*+()]", function):
        raise ValueError(f"operator outside ! * + ( ) in {function!r}")
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"row[{inputs.index(name.group(0))}]", function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
    try:
        code = compile(expression, function, "eval")
    except SyntaxError:
        raise ValueError(f"cannot read {function!r}")
    return [bool(eval(code, {}, {"row": row})) for row in itertools.product((0, 1), repeat=len(inputs))]


def flipped(row, index):
    return row[:index] + (1 - row[index],) + row[index + 1:]


def inverting_and_or(outputs, inputs):
    """Whether a cell is an inverting AND-OR or OR-AND of 5 or more inputs"""
    if len(outputs) != 1 or outputs[0] is None:
        return False
    values = evaluate(outputs[0], inputs)
    if values is None:
        return False
    rows = list(itertools.product((0, 1), repeat=len(inputs)))
    value = dict(zip(rows, values))
    used = [index for index in range(len(inputs)) if any(value[row] != value[flipped(row, index)] for row in rows)]
    if len(used) < BANNED_INPUTS:
        return False

    # Expect the output never to rise with an input, and its complement to be no single AND or OR
    if any(not value[row] and value[flipped(row, index)] for row in rows for index in used if not row[index]):
        return False
    complement = {row: not value[row] for row in rows}
    single_and = all(complement[row] == all(row[index] for index in used) for row in rows)
    single_or = all(complement[row] == any(row[index] for index in used) for row in rows)
    return not (single_and or single_or)


def fresh_banned(platform):
    """Banned cells worked out again from the Liberty functions, by threshold voltage"""
    paths = []
    for threshold in THRESHOLDS:
        pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{threshold}_*_nldm_*.lib*")
        found = [path for path in sorted(glob.glob(pattern)) if path.endswith((".lib", ".lib.gz"))]
        if not found:
            problem(f"no Liberty file matches {pattern}")
        paths += [(threshold, path) for path in found]

    # Read every file in two processes
    views = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        for (threshold, _), (path, cells) in zip(paths, pool.map(read_liberty, [path for _, path in paths])):
            if not cells:
                problem(f"{os.path.basename(path)}: no cells or unbalanced braces")
                continue
            for cell, pins in cells.items():
                if not cell.endswith(f"_ASAP7_75t_{THRESHOLDS[threshold]}"):
                    problem(f"{cell} in {os.path.basename(path)} is not named for {threshold}")
                if views.setdefault(cell, (threshold, pins)) != (threshold, pins):
                    problem(f"{cell} has other pins or functions in {os.path.basename(path)}")

    # Apply the drive and function rules
    banned = {}
    for cell, (threshold, pins) in sorted(views.items()):
        if any(direction is None for direction, _ in pins.values()):
            problem(f"{cell} has a pin without a direction")
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        outputs = [function for direction, function in pins.values() if direction in ("output", "inout")]
        kinds = set()
        if re.search(r"x0?p33(f|DC)?$", cell.rsplit("_ASAP7_75t_", 1)[0]):
            kinds.add("drive")
        try:
            if inverting_and_or(outputs, inputs):
                kinds.add("function")
        except ValueError as error:
            problem(f"{cell}: {error}")
        if kinds:
            banned[cell] = (threshold, kinds)
    print(f"read {len(views)} cells from {len(paths)} Liberty files")
    return banned


def check_banned(platform, derived):
    """Banned list and its counts against a fresh derivation from the Liberty functions"""
    listed = [line.strip() for line in read_lines(os.path.join(derived, "banned_cells.txt")) if line.strip()]
    fresh = fresh_banned(platform)
    if not fresh:
        problem("the fresh derivation found no banned cell")
    if listed != sorted(listed) or len(set(listed)) != len(listed):
        problem("banned list: not sorted or holds a name twice")
    for cell in listed:
        if re.search(r"[^\w]", cell):
            problem(f"banned list: {cell!r} is no plain cell name")
    for cell in sorted(set(fresh) - set(listed)):
        problem(f"banned list: {cell} is missing ({', '.join(sorted(fresh[cell][1]))})")
    for cell in sorted(set(listed) - set(fresh)):
        problem(f"banned list: {cell} is banned by neither rule")
    print(f"banned list: {len(listed)} names, the fresh derivation gives {len(fresh)}")

    # Compare the counts of the summary
    summary = read_lines(os.path.join(derived, "kit_update.txt"))
    for label, kind in SUMMARY_ROWS.items():
        counts = [sum(threshold == vt and (kind == "any" or kind in kinds) for threshold, kinds in fresh.values())
                  for vt in THRESHOLDS]
        expected = f"{label:32s}" + "".join(f"{count:6d}" for count in counts) + f"{sum(counts):7d}"
        if expected not in summary:
            problem(f"summary: no line {expected!r}")
        print(f"{label}: " + ", ".join(f"{vt} {count}" for vt, count in zip(THRESHOLDS, counts))
              + f", total {sum(counts)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--derived", required=True, help="folder of the derived files")
    args = parser.parse_args()

    print("comparing the extraction rules")
    check_rules(platform_file(args.platform, "RCX_RULES"), os.path.join(args.derived, "rcx_patterns.rules"))
    print("comparing the layer RC")
    check_layer_rc(platform_file(args.platform, "SET_RC_TCL"), os.path.join(args.derived, "setRC.tcl"))
    print("deriving the banned cells again from the Liberty functions")
    check_banned(args.platform, args.derived)

    print(f"{counts['scaled']} coefficients checked at {FACTOR:.2f} times the kit's, "
          f"{counts['kept']} checked unchanged")
    if problems:
        sys.exit(f"FAIL kit update: {len(problems)} differences from the kit")
    print("PASS kit update: derived files match the kit with M1 to M7 capacitance raised by 10%, "
          "and the banned list matches the drive and function rules")


if __name__ == "__main__":
    main()
