#!/usr/bin/env python3
# Input edge dependence of a timing model

import argparse
import bisect
import re
import sys

CHECKS = {"setup_rising": "max", "hold_rising": "min"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DATA_AXIS = "constrained_pin_transition"


def read_timing(path):
    clocks = {}
    values = {}
    slew = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["clock"] and len(words) >= 3:
                for port in words[2:]:
                    clocks[port] = words[1]
            elif words[:1] == ["edge"] and len(words) == 2:
                slew = float(words[1])
            elif words[:1] == ["path"] and len(words) == 6 and slew is not None:
                _, port, clock, edge, side, value = words
                values.setdefault((port, clock, edge, side), []).append((slew, float(value)))
            elif words[:1] != ["none"]:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return clocks, {key: sorted(points) for key, points in values.items()}


def interpolate(points, slew):
    slews = [point[0] for point in points]
    index = min(max(bisect.bisect_left(slews, slew), 1), len(points) - 1)
    (left, low), (right, high) = points[index - 1], points[index]
    return low + (high - low) * (slew - left) / (right - left)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def number_text(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description="Takes the input edge dependence of a model's setup and hold "
                                     "constraints from timing of the block at each edge.")
    parser.add_argument("--model", required=True, help="Liberty model as written")
    parser.add_argument("--timing", required=True, help="setup and hold of each input at each edge")
    parser.add_argument("--out", required=True, help="corrected Liberty model")
    args = parser.parse_args()

    clocks, timing = read_timing(args.timing)
    with open(args.model) as handle:
        lines = handle.readlines()
    edges = sorted({slew for points in timing.values() for slew, _ in points})
    print(f"model_edges: {len(timing)} input paths timed at {' '.join(f'{slew:g}' for slew in edges)} ps")

    # Read the table templates
    templates = {}
    name = None
    for line in lines:
        match = re.match(r"\s*lu_table_template\((\S+)\)\s*\{", line)
        if match:
            name = match.group(1)
            templates[name] = {}
        elif name and re.match(r"\s*(variable_\d|index_\d)\b", line):
            key, value = re.match(r"\s*(\w+)\s*[:(]\s*(.*?)\s*\)?;", line).groups()
            templates[name][key] = value.strip('"') if key.startswith("variable") else numbers(value)
        elif name and line.strip() == "}":
            name = None

    # Correct each setup and hold table along its data edge axis
    # The model keeps the delay of a port net as it is for a sharp edge, while the net's late delay grows with
    # the edge. Each column is moved by what flat timing adds over the model's own step from the first column.
    pin = related = check = None
    tables = changed = 0
    missing = []
    largest = (0.0, "")
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin, related, check = match.group(1), None, None
        elif stripped.startswith("timing()"):
            related, check = None, None
        elif stripped.startswith("related_pin"):
            related = re.search(r'"([^"]+)"', stripped).group(1)
        elif stripped.startswith("timing_type"):
            check = CHECKS.get(stripped.split(":")[1].strip(" ;"))
        match = re.match(r"(rise_constraint|fall_constraint)\((\S+)\)\s*\{", stripped)
        if not (match and check and pin and related):
            index += 1
            continue
        template = dict(templates.get(match.group(2), {}))
        edge = TABLES[match.group(1)]
        end = index + 1
        while not lines[end].strip().startswith("}"):
            end += 1
        body = "".join(lines[index + 1:end])
        for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body):
            template[key] = numbers(value)
        axis = next((key[-1] for key, value in template.items() if value == DATA_AXIS), None)
        if axis is None:
            index = end
            continue
        values_start = next(i for i in range(index + 1, end) if "values(" in lines[i])
        rows = [numbers(text) for text in re.findall(r'"([^"]*)"', body[body.index("values("):])]
        slews = template[f"index_{axis}"]
        tables += 1
        points = timing.get((pin, clocks.get(related), edge, check))
        if not points or len(points) < 2:
            missing.append(f"{pin} {check} {edge}")
            index = end
            continue

        # Move each column by the difference of the two steps
        # Moves under 0.05 ps are the rounding of the written tables, so such a table is kept as written.
        across = axis == "2" or "variable_2" not in template
        grid = rows if across else [list(column) for column in zip(*rows)]
        base = interpolate(points, slews[0])
        moves = [(interpolate(points, slew) - base) - (grid[0][column] - grid[0][0])
                 for column, slew in enumerate(slews)]
        worst = max(moves, key=abs)
        if abs(worst) < 0.05:
            index = end
            continue
        grid = [[value + move for value, move in zip(row, moves)] for row in grid]
        rows = grid if across else [list(row) for row in zip(*grid)]
        changed += 1
        if abs(worst) > abs(largest[0]):
            largest = (worst, f"{pin} {'setup' if check == 'max' else 'hold'} {edge} at "
                              f"{slews[moves.index(worst)]:g} ps")

        # Write the table back in the model's own layout
        indent = re.match(r"\s*", lines[values_start]).group()
        text = ",\\\n".join(f'{indent if i else ""}"{",".join(number_text(value) for value in row)}"'
                             for i, row in enumerate(rows))
        closing = next(i for i in range(values_start, end) if ");" in lines[i])
        lines[values_start:closing + 1] = [f"{indent}values({text});\n"]
        end -= closing - values_start
        index = end

    if len(missing) == tables:
        print(f"model_edges: none of {tables} setup and hold tables has flat timing in {args.timing}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"model_edges: {tables} setup and hold tables of inputs, {changed} moved, the most by "
          f"{largest[0]:+.2f} ps ({largest[1] or 'none'})")
    if missing:
        print(f"model_edges: {len(missing)} tables without flat timing kept as written: "
              f"{', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
