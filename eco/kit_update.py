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
MAX_INPUTS = 16
SCALED_LAYERS = range(1, 8)
CAPACITANCE_FACTOR = 1.10

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"'
    r'|\b(cell|pin|bus|bundle)\s*\(\s*"?([^)"\s]*)"?\s*\)\s*\{'
    r'|\bdirection\s*:\s*"?(\w+)|\bfunction\s*:\s*(?:"([^"]*)"|([^;"\s]+))|[{}]', re.S)
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.\[\]]*)|([01])|([!'*&+|^()]))")
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?(?:f|DC)?$")
BAN_KINDS = (("drive", "drive 0.33"), ("function", "AOI/OAI function of 5+ inputs"))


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
    """Input pins and output functions of every cell of one Liberty file"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    groups = []
    depth = 0
    for token in LIBERTY_TOKEN.finditer(text):
        kind, name, direction, quoted, bare = token.groups()
        function = quoted if quoted is not None else bare
        if kind:
            group = {"kind": kind, "name": name, "depth": depth, "direction": None, "function": None, "pins": 0}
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
        elif function is not None:
            if groups and groups[-1]["depth"] == depth - 1:
                groups[-1]["function"] = function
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

    # Give bundle members their bundle's direction and function
    views = {}
    for cell, pins in cells.items():
        inputs, outputs = [], {}
        for pin in pins:
            direction = pin["direction"] or pin.get("parent", {}).get("direction")
            if direction is None:
                fail(f"{path}: pin {pin['name']} of {cell} has no direction")
            if direction == "input":
                inputs.append(pin["name"])
            elif direction in ("output", "inout"):
                outputs[pin["name"]] = pin["function"] or pin.get("parent", {}).get("function")
        views[cell] = (sorted(inputs), outputs)
    return views


def drive_strength(cell):
    """Drive strength written in a cell name (xp33 is 0.33, x1p5 is 1.5)"""
    base = cell.split("_ASAP7_")[0]
    found = DRIVE.search(base)
    if not found or not (found.group(1) or found.group(2)):
        return None
    return float(f"{found.group(1) or 0}.{found.group(2) or 0}")


def truth_table(function, inputs):
    """Liberty function as an integer whose bit r is its value on input row r, or None if it reads a state"""
    # Read ! and ' as inversion and let ^ bind closer than AND (* & or a space), and AND closer than OR (+ |).
    size = 1 << len(inputs)
    ones = (1 << size) - 1
    columns = {pin: sum(1 << row for row in range(size) if row >> index & 1) for index, pin in enumerate(inputs)}
    tokens = []
    position = 0
    while position < len(function.rstrip()):
        token = FUNCTION_TOKEN.match(function, position)
        if not token:
            raise ValueError(f"cannot read {function[position:]!r}")
        tokens.append(token.group(token.lastindex))
        position = token.end()
    tokens.append(None)
    state = {"next": 0, "internal": False}

    def peek():
        return tokens[state["next"]]

    def take():
        state["next"] += 1
        return tokens[state["next"] - 1]

    def primary():
        token = take()
        if token == "!":
            return ones ^ primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {function!r}")
        elif token in ("0", "1"):
            value = ones if token == "1" else 0
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in columns:
                state["internal"] = True
            value = columns.get(token, 0)
        else:
            raise ValueError(f"unexpected {token!r} in {function!r}")
        while peek() == "'":
            take()
            value ^= ones
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&", "!", "(", "0", "1") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    value = either()
    if peek() is not None:
        raise ValueError(f"unexpected {peek()!r} in {function!r}")
    return None if state["internal"] else value


def and_or_form(table, inputs):
    """Inputs, kind and form of an inverting AND-OR or OR-AND function, or None and why it is not one"""
    # A function qualifies when its complement never falls as an input rises, so that it is a sum of products of
    # plain inputs, and is neither one product nor one sum. A2O1A1O1I qualifies although its name is not AOI or OAI.
    size = 1 << len(inputs)
    rows = [not table >> row & 1 for row in range(size)]
    used = [index for index in range(len(inputs))
            if any(rows[row] != rows[row ^ 1 << index] for row in range(size))]
    if not used:
        return None, "constant", None
    if any(rows[row] and not rows[row | 1 << index] for row in range(size) for index in used):
        return None, "not inverting in every input", None

    # Find the products of the complement and their duals, the sums
    full = sum(1 << index for index in used)
    products = [row for row in range(size) if row & ~full == 0 and rows[row]
                and not any(rows[row & ~(1 << index)] for index in used if row >> index & 1)]
    dual = [not rows[full & ~row] for row in range(size)]
    sums = [row for row in range(size) if row & ~full == 0 and dual[row]
            and not any(dual[row & ~(1 << index)] for index in used if row >> index & 1)]
    if len(products) < 2:
        return None, "one level, a NAND", None
    if all(bin(row).count("1") == 1 for row in products):
        return None, "one level, a NOR", None

    # Write the shorter of the two forms
    def names(row):
        return [inputs[index] for index in used if row >> index & 1]
    and_or = " + ".join("*".join(names(row)) for row in products)
    or_and = "*".join(f"({'+'.join(names(row))})" if len(names(row)) > 1 else names(row)[0] for row in sums)
    if len(and_or) <= len(or_and):
        return [inputs[index] for index in used], "inverting AND-OR", f"!({and_or})"
    return [inputs[index] for index in used], "inverting OR-AND", f"!({or_and})"


def function_ban(inputs, outputs, tables):
    """Text of the function ban on one cell, or None and the reason it does not apply"""
    if len(outputs) != 1:
        return None, f"{len(outputs)} outputs"
    (pin, table), = tables.items()
    if outputs[pin] is None:
        return None, "output without a function"
    if table is None:
        return None, "output holds a state"
    used, kind, form = and_or_form(table, inputs)
    if used is None:
        return None, kind
    if len(used) < BANNED_INPUTS:
        return None, f"{kind} of {len(used)} inputs"
    return f"{kind} of {len(used)} inputs, {pin} = {form}", None


def query_banned(platform, report=print):
    """Banned cells of the kit as {name: (reasons, threshold)}, kept cells of 5+ inputs as {name: reason}"""
    views = {}
    tables = {}
    threshold_of = {}
    files = [(threshold, path) for threshold, paths in liberty_files(platform).items() for path in paths]

    # Read the Liberty files in two processes
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        read = pool.map(read_cells, [path for _, path in files])
        for (threshold, path), cells in zip(files, read):
            report(f"read {len(cells)} cells from {os.path.basename(path)}")
            for cell, (inputs, outputs) in cells.items():
                if not cell.endswith("_ASAP7_75t_" + THRESHOLDS[threshold]):
                    fail(f"{cell} in {os.path.basename(path)} is not named for {threshold}")
                if len(inputs) > MAX_INPUTS:
                    fail(f"{cell} has {len(inputs)} inputs, more than {MAX_INPUTS}")
                if views.setdefault(cell, (inputs, outputs))[0] != inputs:
                    fail(f"{cell} has inputs {views[cell][0]} in one file and {inputs} in {path}")
                if sorted(views[cell][1]) != sorted(outputs):
                    fail(f"{cell} has outputs {sorted(views[cell][1])} in one file and {sorted(outputs)} in {path}")
                threshold_of[cell] = threshold

                # Compare the functions as truth tables, so that the files may write them differently
                for pin, function in outputs.items():
                    try:
                        table = None if function is None else truth_table(function, inputs)
                    except ValueError as error:
                        fail(f"{path}: function of {cell} pin {pin}: {error}")
                    if tables.setdefault((cell, pin), table) != table:
                        fail(f"{cell} pin {pin} has another function in {path}")

    # Apply the two bans
    banned = {}
    kept = {}
    for cell, (inputs, outputs) in sorted(views.items()):
        reasons = []
        if drive_strength(cell) == BANNED_DRIVE:
            reasons.append(("drive", "drive 0.33"))
        text, reason = function_ban(inputs, outputs, {pin: tables[cell, pin] for pin in outputs})
        if text:
            reasons.append(("function", text))
        elif len(inputs) >= BANNED_INPUTS:
            kept[cell] = f"{len(inputs)} inputs, {reason}"
        if reasons:
            banned[cell] = (reasons, threshold_of[cell])
    return banned, kept, len(views)


def by_base_name(entries):
    """Lines of NAME  THRESHOLDS  TEXT for cells that share a text across threshold voltages"""
    groups = {}
    for cell, text in sorted(entries.items()):
        base, suffix = cell.rsplit("_ASAP7_75t_", 1)
        groups.setdefault((base, text), []).append(suffix)
    order = list(THRESHOLDS.values())
    return [f"  {base:18s}{' '.join(sorted(suffixes, key=order.index)):10s}{text}"
            for (base, text), suffixes in sorted(groups.items())]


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
    banned, kept, cell_count = query_banned(args.platform)
    if not banned:
        fail("the query found no banned cell")
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in sorted(banned)))
    print("banned cells:")
    for cell, (reasons, _) in sorted(banned.items()):
        print(f"  {cell}  ({'; '.join(text for _, text in reasons)})")
    print("cells of 5 or more inputs kept by their function:")
    print("\n".join(by_base_name(kept)))

    # Count them by kind and threshold voltage
    table = [f"{'':32s}" + "".join(f"{vt:>6s}" for vt in THRESHOLDS) + f"{'total':>7s}"]
    rows = [(label, lambda kinds, kind=kind: kind in kinds) for kind, label in BAN_KINDS]
    rows += [("both kinds", lambda kinds: len(kinds) > 1), ("banned", lambda kinds: True)]
    for label, test in rows:
        counts = [sum(threshold == vt and test({kind for kind, _ in reasons}) for reasons, threshold in banned.values())
                  for vt in THRESHOLDS]
        table.append(f"{label:32s}" + "".join(f"{count:6d}" for count in counts) + f"{sum(counts):7d}")
    print("\n".join(table))
    listing = by_base_name({cell: "; ".join(text for _, text in reasons) for cell, (reasons, _) in banned.items()})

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
            "Resistances, spacings and every M8 and M9 coefficient are copied unchanged.\n\n"
            "Banned cells by name, with the threshold voltages (R, L, SL) they are banned in:\n"
            + "\n".join(listing) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
