#!/usr/bin/env python3
"""Replacements for banned cells"""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys

CELL = re.compile(r'\bcell\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{')
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?f?$")


def fail(message):
    sys.exit(f"FAIL swap plan: {message}")


def brace_pairs(text):
    """Index after the closing brace of each opening brace"""
    pairs, stack = {}, []
    for brace in re.finditer(r"[{}]", text):
        if brace.group(0) == "{":
            stack.append(brace.start())
        elif stack:
            pairs[stack.pop()] = brace.end()
        else:
            fail("unbalanced braces in Liberty")
    if stack:
        fail("unbalanced braces in Liberty")
    return pairs


def read_liberty(paths):
    """Input pins and output functions of every cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        pairs = brace_pairs(text)
        for cell in CELL.finditer(text):
            cell_end = pairs[cell.end() - 1]
            inputs, outputs = [], {}
            for pin in PIN.finditer(text, cell.end(), cell_end):
                pin_body = text[pin.end():pairs[pin.end() - 1]]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells[cell.group(1)] = (sorted(inputs), outputs)
    return cells


def evaluate(function, values):
    """Value of a Liberty function for a dict of pin values"""
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"v[{name.group(0)!r}]", function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {}, {"v": values}))


def truth_table(inputs, function):
    rows = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        rows.append(evaluate(function, dict(zip(inputs, bits))))
    return rows


def drive(cell):
    found = DRIVE.search(cell.split("_ASAP7_")[0])
    if not found or not (found.group(1) or found.group(2)):
        return 0.0
    return float(f"{found.group(1) or 0}.{found.group(2) or 0}")


def shapes(cell, inputs):
    """Ways to read a cell as an and-or or or-and form: (inverting, form, input groups)"""
    base = cell.split("_ASAP7_")[0]
    singles = [[pin] for pin in inputs]
    simple = re.match(r"(N?)(AND|OR)\d", base)
    if simple:
        inverting = simple.group(1) == "N"
        # An AND is one product of an and-or form, or single pins of an or-and form; OR is the dual.
        if simple.group(2) == "AND":
            return [(inverting, "and-or", [inputs]), (inverting, "or-and", singles)]
        return [(inverting, "and-or", singles), (inverting, "or-and", [inputs])]
    compound = re.match(r"(AOI|OAI|AO|OA)\d", base)
    if not compound:
        return []
    letters = {}
    for pin in inputs:
        letters.setdefault(re.match(r"[A-Z]+", pin).group(0), []).append(pin)
    groups = [letters[letter] for letter in sorted(letters)]
    form = "and-or" if compound.group(1).startswith("AO") else "or-and"
    return [(compound.group(1).endswith("I"), form, groups)]


def allowed(cell, banned, dont_use):
    return cell not in banned and not any(fnmatch.fnmatchcase(cell, pattern) for pattern in dont_use)


def same_threshold(cell, other):
    if "_ASAP7_" not in cell or "_ASAP7_" not in other:
        return False
    return cell.split("_ASAP7_")[1] == other.split("_ASAP7_")[1]


def compose(final, final_map, feeder, feeder_map, cells):
    """Function of a final cell with one input fed by a feeder, over the banned cell's pins"""
    final_inputs, final_outputs = cells[final]
    (final_output, final_function), = final_outputs.items()

    def value(values):
        final_values = {}
        for pin in final_inputs:
            source = final_map[pin]
            if source == "@":
                feeder_inputs, feeder_outputs = cells[feeder]
                (_, feeder_function), = feeder_outputs.items()
                final_values[pin] = evaluate(feeder_function, {p: values[feeder_map[p]] for p in feeder_inputs})
            else:
                final_values[pin] = values[source]
        return evaluate(final_function, final_values)
    return value


def plan_cell(cell, cells, banned, dont_use):
    """Every verified replacement of one banned cell"""
    inputs, outputs = cells[cell]
    if len(outputs) != 1:
        fail(f"{cell} has {len(outputs)} outputs")
    (output, function), = outputs.items()
    table = truth_table(inputs, function)
    candidates = [name for name in cells if allowed(name, banned, dont_use) and same_threshold(name, cell)]
    plans = []

    # Same function at another drive
    for other in candidates:
        other_inputs, other_outputs = cells[other]
        if other_inputs != inputs or list(other_outputs) != [output]:
            continue
        if truth_table(other_inputs, other_outputs[output]) == table:
            plans.append((drive(other) < drive(cell), drive(other), other, {p: p for p in inputs}, "-", {}, inputs))
    if plans:
        plans.sort()
        _, _, other, final_map, _, _, kept = plans[0]
        return [(other, {**final_map, output: output}, "-", {}, kept)]

    # Final cell of some groups, the others through a feeder
    banned_shapes = [one for one in shapes(cell, inputs) if one[0] and len(one[2]) > 1]
    if not banned_shapes:
        fail(f"{cell} has no allowed cell of its function and no and-or form")
    _, form, groups = banned_shapes[0]
    found = []
    final_forms = [(final, one[2]) for final in candidates for one in shapes(final, cells[final][0])
                   if one[:2] == (True, form) and len(cells[final][1]) == 1]
    feeder_forms = [(feeder, one[2]) for feeder in candidates for one in shapes(feeder, cells[feeder][0])
                    if one[:2] == (False, form) and len(cells[feeder][1]) == 1]
    for final, final_groups in final_forms:
        for fed_index, fed_group in enumerate(final_groups):
            if len(fed_group) != 1:
                continue
            rest = [group for index, group in enumerate(final_groups) if index != fed_index]
            for kept in itertools.permutations(range(len(groups)), len(rest)):
                if any(len(groups[k]) != len(group) for k, group in zip(kept, rest)):
                    continue
                left = [groups[index] for index in range(len(groups)) if index not in kept]
                if not left:
                    continue
                final_map = {fed_group[0]: "@"}
                for k, group in zip(kept, rest):
                    final_map.update(zip(group, groups[k]))
                for feeder, feeder_groups in feeder_forms:
                    if sorted(map(len, feeder_groups)) != sorted(map(len, left)):
                        continue
                    feeder_map = {}
                    free = list(left)
                    for group in feeder_groups:
                        match = next(g for g in free if len(g) == len(group))
                        free.remove(match)
                        feeder_map.update(zip(group, match))
                    # Keep only pairs whose truth table is the banned cell's
                    value = compose(final, final_map, feeder, feeder_map, cells)
                    bits = itertools.product((False, True), repeat=len(inputs))
                    if [value(dict(zip(inputs, row))) for row in bits] != table:
                        continue
                    kept_pins = [pin for k in kept for pin in groups[k]]
                    found.append((final, feeder, final_map, feeder_map, kept_pins))
    if not found:
        fail(f"{cell}: no final and feeder cell pair of its function")

    # Keep one pair of cells for each kept set, the smallest drives that reach the banned cell's
    best = {}
    for final, feeder, final_map, feeder_map, kept_pins in found:
        key = tuple(sorted(kept_pins))
        rank = (drive(final) < drive(cell), drive(final), drive(feeder), final, feeder)
        if key not in best or rank < best[key][0]:
            best[key] = (rank, final, feeder, final_map, feeder_map, kept_pins)
    plans = []
    for _, final, feeder, final_map, feeder_map, kept_pins in best.values():
        (final_output,) = cells[final][1]
        (feeder_output,) = cells[feeder][1]
        plans.append((final, {**final_map, final_output: output}, feeder, {**feeder_map, feeder_output: "@"},
                      kept_pins))
    return plans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--masters", nargs="*", help="masters in the design; plans only for the banned ones")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip()}
    dont_use = args.dont_use.split()
    wanted = sorted(banned)
    if args.masters is not None:
        wanted = [cell for cell in wanted if cell in set(args.masters)]
    missing = [cell for cell in wanted if cell not in cells]
    if missing:
        fail(f"no Liberty view of {' '.join(missing)}")

    # Write one line a replacement
    with open(args.out, "w") as handle:
        for cell in wanted:
            for final, final_map, feeder, feeder_map, kept in plan_cell(cell, cells, banned, dont_use):
                pins = lambda mapping: ",".join(f"{pin}={source}" for pin, source in mapping.items()) or "-"
                handle.write(f"{cell}\t{final}\t{pins(final_map)}\t{feeder}\t{pins(feeder_map)}\t{','.join(kept)}\n")
                print(f"swap plan: {cell} -> {final}({pins(final_map)})"
                      + (f" fed by {feeder}({pins(feeder_map)})" if feeder != "-" else ""))
    print(f"swap plan: {len(wanted)} banned masters in the design, written to {args.out}")


if __name__ == "__main__":
    main()
