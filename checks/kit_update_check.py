#!/usr/bin/env python3
"""Kit update check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from kit_update import platform_file, query_banned  # noqa: E402

FACTOR = 1.10
SCALED_LAYERS = range(1, 8)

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


def check_banned(platform, derived_path):
    """Banned list against a fresh query"""
    listed = [line.strip() for line in read_lines(derived_path) if line.strip()]
    fresh = sorted(query_banned(platform, report=lambda text: None)[0])
    if not fresh:
        problem("the fresh query found no banned cell")
    if listed != sorted(listed) or len(set(listed)) != len(listed):
        problem("banned list: not sorted or holds a name twice")
    for cell in sorted(set(fresh) - set(listed)):
        problem(f"banned list: {cell} is missing")
    for cell in sorted(set(listed) - set(fresh)):
        problem(f"banned list: {cell} is not banned by the query")
    print(f"banned list: {len(listed)} names, the fresh query gives {len(fresh)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--derived", required=True, help="folder of the derived files")
    args = parser.parse_args()

    print("comparing the extraction rules")
    check_rules(platform_file(args.platform, "RCX_RULES"), os.path.join(args.derived, "rcx_patterns.rules"))
    print("comparing the layer RC")
    check_layer_rc(platform_file(args.platform, "SET_RC_TCL"), os.path.join(args.derived, "setRC.tcl"))
    print("querying the banned cells again")
    check_banned(args.platform, os.path.join(args.derived, "banned_cells.txt"))

    print(f"{counts['scaled']} coefficients checked at {FACTOR:.2f} times the kit's, "
          f"{counts['kept']} checked unchanged")
    if problems:
        sys.exit(f"FAIL kit update: {len(problems)} differences from the kit")
    print("PASS kit update: derived files match the kit with M1 to M7 capacitance raised by 10%")


if __name__ == "__main__":
    main()
