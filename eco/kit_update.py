#!/usr/bin/env python3
"""Kit update derivation"""

import argparse
import concurrent.futures
import glob
import gzip
import os
import re
import sys

THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BANNED_DRIVE = 0.33
BANNED_INPUTS = 5
SCALED_LAYERS = range(1, 8)
CAPACITANCE_FACTOR = 1.10

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"'
    r'|\b(cell|pin|bus|bundle)\s*\(\s*"?([^)"\s]*)"?\s*\)\s*\{'
    r'|\bdirection\s*:\s*"?(\w+)|[{}]', re.S)
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?(?:f|DC)?$")


def fail(message):
    sys.exit(f"FAIL kit update: {message}")


def liberty_files(platform):
    """Liberty files of the standard cells in every threshold voltage"""
    files = {}
    for threshold in THRESHOLDS:
        pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{threshold}_*_nldm_*.lib*")
        found = sorted(path for path in glob.glob(pattern) if path.endswith((".lib", ".lib.gz")))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        files[threshold] = found
    return files


def read_cells(path):
    """Input pin names of every cell of one Liberty file"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    groups = []
    depth = 0
    for token in LIBERTY_TOKEN.finditer(text):
        kind, name, direction = token.groups()
        if kind:
            group = {"kind": kind, "name": name, "depth": depth, "direction": None, "pins": 0}
            if kind == "cell":
                cells[name] = []
            elif groups and groups[0]["kind"] == "cell":
                if kind == "pin":
                    cells[groups[0]["name"]].append(group)
                if groups[-1]["kind"] in ("bus", "bundle"):
                    group["parent"] = groups[-1]
                    groups[-1]["pins"] += 1
            groups.append(group)
            depth += 1
        elif direction:
            if groups and groups[-1]["depth"] == depth - 1:
                groups[-1]["direction"] = direction
        elif token.group(0) == "{":
            depth += 1
        elif token.group(0) == "}":
            depth -= 1
            if groups and groups[-1]["depth"] == depth:
                closed = groups.pop()
                if closed["kind"] in ("bus", "bundle") and closed["pins"] == 0:
                    fail(f"{path}: {closed['kind']} {closed['name']} has no member pin groups")
    if depth != 0:
        fail(f"{path} has unbalanced braces")

    # Give bundle members their bundle's direction
    inputs = {}
    for cell, pins in cells.items():
        inputs[cell] = []
        for pin in pins:
            direction = pin["direction"] or pin.get("parent", {}).get("direction")
            if direction is None:
                fail(f"{path}: pin {pin['name']} of {cell} has no direction")
            if direction == "input":
                inputs[cell].append(pin["name"])
        inputs[cell].sort()
    return inputs


def drive_strength(cell):
    """Drive strength written in a cell name (xp33 is 0.33, x1p5 is 1.5)"""
    base = cell.split("_ASAP7_")[0]
    found = DRIVE.search(base)
    if not found or not (found.group(1) or found.group(2)):
        return None
    return float(f"{found.group(1) or 0}.{found.group(2) or 0}")


def query_banned(platform, report=print):
    """Banned cells of the kit, as {name: (reasons, threshold)}"""
    inputs = {}
    threshold_of = {}
    files = [(threshold, path) for threshold, paths in liberty_files(platform).items() for path in paths]

    # Read the Liberty files in two processes
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        read = pool.map(read_cells, [path for _, path in files])
        for (threshold, path), cells in zip(files, read):
            report(f"read {len(cells)} cells from {os.path.basename(path)}")
            for cell, pins in cells.items():
                if not cell.endswith("_ASAP7_75t_" + THRESHOLDS[threshold]):
                    fail(f"{cell} in {os.path.basename(path)} is not named for {threshold}")
                if inputs.setdefault(cell, pins) != pins:
                    fail(f"{cell} has inputs {inputs[cell]} in one file and {pins} in {path}")
                threshold_of[cell] = threshold

    # Apply the two bans
    banned = {}
    for cell, pins in sorted(inputs.items()):
        reasons = []
        if drive_strength(cell) == BANNED_DRIVE:
            reasons.append("drive 0.33")
        if cell.startswith(("AOI", "OAI")) and len(pins) >= BANNED_INPUTS:
            reasons.append(f"AOI/OAI {len(pins)} inputs")
        if reasons:
            banned[cell] = (reasons, threshold_of[cell])
    return banned, len(inputs)


def platform_file(platform, variable):
    """File that the platform configuration names in VARIABLE"""
    with open(os.path.join(platform, "config.mk")) as handle:
        found = re.search(rf"^export {variable}\s*\??=\s*\$\(PLATFORM_DIR\)/(\S+)\s*$", handle.read(), re.M)
    if not found:
        fail(f"the platform configuration does not set {variable} under PLATFORM_DIR")
    return os.path.join(platform, found.group(1))


def scaled(token):
    """A coefficient times the capacitance factor, zero kept as written"""
    value = float(token)
    return token if value == 0 else f"{value * CAPACITANCE_FACTOR:.10g}"


def derive_rules(text):
    """Extraction rules with the capacitance of M1 to M7 raised"""
    # Scale the second and third fields of the OVER, UNDER, OVERUNDER and DIAGUNDER tables, which hold the
    # coupling and the fringe (total to ground) capacitance per unit length. The first field is the spacing and the
    # fourth the resistance, which the update leaves alone. RESOVER tables hold spacings and resistance only. A table
    # belongs to the wire's own layer, so M7 over M8 is scaled and M8 under M7 is not.
    output = []
    layer = kind = None
    scaled_fields = 0
    for number, line in enumerate(text.split("\n"), 1):
        heading = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)(?: \d+(?: UNDER \d+)?)?", line)
        fields = line.split()
        if heading:
            layer, kind = int(heading.group(1)), heading.group(2)
            output.append(line)
        elif len(fields) == 4 and all(re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", field) for field in fields):
            if kind is None:
                fail(f"rules line {number} holds values outside a table")
            if kind != "RESOVER" and layer in SCALED_LAYERS:
                fields[1:3] = [scaled(field) for field in fields[1:3]]
                scaled_fields += sum(float(field) != 0 for field in fields[1:3])
                line = " ".join(fields)
            output.append(line)
        elif re.fullmatch(r"|Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate \d+ +\d+"
                          r"|(END )?DensityModel \d+|WIDTH Table \d+ entries: .*|DIST count \d+ width [\d.]+"
                          r"|END DIST", line):
            output.append(line)
        else:
            fail(f"rules line {number} is not understood: {line!r}")
    return "\n".join(output), scaled_fields


def derive_layer_rc(text):
    """Estimate RC with the capacitance of M1 to M7 raised"""
    # Scale the signal and clock wire capacitance as well. They are averages over the routing layers, which all lie
    # within M1 to M7, and are what placement and the clock tree use before layer assignment.
    output = []
    for number, line in enumerate(text.split("\n"), 1):
        layer = re.fullmatch(r"(set_layer_rc -layer M(\d) -resistance \S+ -capacitance )(\S+)", line)
        wire = re.fullmatch(r"(set_wire_rc -(?:signal|clock) -resistance \S+ -capacitance )(\S+)", line)
        if layer and int(layer.group(2)) in SCALED_LAYERS:
            line = layer.group(1) + scaled(layer.group(3))
        elif wire:
            line = wire.group(1) + scaled(wire.group(2))
        elif not (layer or re.fullmatch(r"|#.*|set_layer_rc -via V\d -resistance \S+", line)):
            fail(f"layer RC line {number} is not understood: {line!r}")
        output.append(line)
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--out", required=True, help="folder for the derived files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "kit_update.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    # Query the banned cells
    banned, cell_count = query_banned(args.platform)
    if not banned:
        fail("the query found no banned cell")
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in sorted(banned)))
    print("banned cells:")
    for cell, (reasons, _) in sorted(banned.items()):
        print(f"  {cell}  ({', '.join(reasons)})")

    # Count them by kind and threshold voltage
    table = []
    for kind, label in (("drive", "drive 0.33"), ("AOI/OAI", "AOI/OAI of 5+ inputs")):
        counts = [sum(threshold == vt and any(reason.startswith(kind) for reason in reasons)
                      for reasons, threshold in banned.values()) for vt in THRESHOLDS]
        table.append(f"{label:22s}" + "  ".join(f"{vt} {count:3d}" for vt, count in zip(THRESHOLDS, counts)))
    both = sum(len(reasons) > 1 for reasons, _ in banned.values())
    table.append(f"{'both kinds':22s}{both}")
    table.append(f"{'banned':22s}{len(banned)} of {cell_count} cells")
    print("\n".join(table))

    # Derive the extraction rules
    rules_path = platform_file(args.platform, "RCX_RULES")
    with open(rules_path) as handle:
        rules, scaled_fields = derive_rules(handle.read())
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)
    print(f"extraction rules: {scaled_fields} nonzero capacitance coefficients of M1 to M7 scaled")

    # Derive the estimate RC
    layer_rc_path = platform_file(args.platform, "SET_RC_TCL")
    with open(layer_rc_path) as handle:
        layer_rc = derive_layer_rc(handle.read())
    with open(os.path.join(args.out, "setRC.tcl"), "w") as handle:
        handle.write(layer_rc)
    upper = [line for line in layer_rc.split("\n") if re.match(r"set_layer_rc -layer M[89] ", line)]
    print(f"layer RC: M1 to M7 and the wire averages scaled, {len(upper)} M8 or M9 lines copied")

    # Write the summary last, so that it marks a complete set
    if upper:
        upper_note = f"Its {len(upper)} M8 and M9 lines are copied unchanged.\n"
    else:
        upper_note = "The kit's layer RC has no M8 or M9 line, so the derived one has none either.\n"
    with open(summary_path, "w") as handle:
        handle.write(
            f"Kit update derived from {args.platform}\n\n"
            f"Banned cells: {len(banned)} of {cell_count} standard cells, in banned_cells.txt.\n"
            + "\n".join(table) + "\n\n"
            f"Capacitance per unit length times {CAPACITANCE_FACTOR:.2f} on M1 to M7, unchanged on M8 and M9.\n"
            f"Extraction rules: {scaled_fields} nonzero coupling and fringe coefficients scaled, "
            "in rcx_patterns.rules.\n"
            "Layer RC for estimates: M1 to M7 and the signal and clock averages scaled, in setRC.tcl.\n"
            + upper_note +
            "Resistances, spacings and every M8 and M9 coefficient are copied unchanged.\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
