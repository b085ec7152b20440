#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

DESIGN = "vtu"
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing")
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
DELAY_TYPES = {"rising_edge"}
KINDS = {"setup": "setup", "hold": "hold", "max": "late output", "min": "early output"}

# Conditions of the comparison
# Each is an edge (ps) at every input and a load (fF) at every output. A load of "limit" puts on each output what
# its max_capacitance leaves beside the model's own pin capacitance, the last index of its tables. The points
# take the corners of that range, with edges up to the inputs' smallest transition limit of 258 ps, a mid point,
# and the conditions given in the integration notes.
POINTS = "0:0 0:limit 250:0 250:limit 120:10 40:20 80:5 160:limit"
LOAD = r"limit|\d+(?:\.\d+)?"

ALLOWED_WARNINGS = {
    # The readback links the netlist from Liberty alone, which is enough for timing.
    "LPN-0068",
}


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"  problem: {text}", flush=True)


def step(text):
    print(f"check-views: {text}", flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-\[\]!$']+)
  | (?P<punct>[(){}:;,])
''', re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind in ("word", "punct"):
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            found = tokens[position] if position < len(tokens) else ("end", "end of file", tokens[-1][2])
            raise ValueError(f"{path}:{found[2]}: expected {kind!r}, found {found[1]!r}")
        position += 1
        return tokens[position - 1]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            _, name, line = expect("word")
            if tokens[position][0] == ":":
                position += 1
                _, value, _ = expect("word")
                expect(";")
                group.attributes.setdefault(name, []).append(value)
                continue
            expect("(")
            args = []
            while tokens[position][0] != ")":
                if args:
                    expect(",")
                args.append(expect("word")[1])
            expect(")")
            if tokens[position][0] == "{":
                position += 1
                child = Group(name, args, line)
                statements(child)
                expect("}")
                group.children.append(child)
            else:
                expect(";")
                group.attributes.setdefault(name, []).append(args)

    top = Group("file", [], 1)
    statements(top)
    if position != len(tokens) or len(top.children) != 1 or top.children[0].kind != "library":
        raise ValueError(f"{path}: the file is not one library group")
    return top.children[0]


class Model:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        cells = [cell for cell in self.library.groups("cell") if cell.name() == DESIGN]
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells named {DESIGN}")
        self.pins = {pin.name(): pin for pin in cells[0].groups("pin")}
        for bus in cells[0].groups("bus"):
            for pin in bus.groups("pin"):
                name = pin.name() if "[" in pin.name() else f"{bus.name()}[{pin.name()}]"
                self.pins[name] = pin

        # Find the load that brings each output to its limit
        # The model counts its own pin capacitance into the load, so the limit is max_capacitance less that.
        self.limits = {}
        for name, pin in self.pins.items():
            if pin.attributes.get("direction") == ["output"] and "max_capacitance" in pin.attributes:
                self.limits[name] = float(pin.attributes["max_capacitance"][0]) - \
                    float(pin.attributes.get("capacitance", ["0"])[0])

    def unexpected_types(self, clocks):
        found = []
        for name, pin in self.pins.items():
            allowed = set(CHECK_TYPES) | DELAY_TYPES | (CLOCK_TYPES if name in clocks else set())
            for timing in pin.groups("timing"):
                kind = timing.attributes.get("timing_type", ["combinational"])[0]
                if kind not in allowed:
                    found.append(f"{name} {kind}")
        return found


# Layout and constraint files

def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(corners) != 4:
                    raise ValueError(f"{path}: the die is no rectangle")
                die = corners
            elif words[:1] == ["PINS"]:
                entry = ""
                for pin_line in lines:
                    if pin_line.startswith("END PINS"):
                        break
                    if pin_line.lstrip().startswith("- ") and entry:
                        add_pin(pins, entry)
                        entry = ""
                    entry += pin_line
                if entry:
                    add_pin(pins, entry)
                break
    if units is None or die is None or not pins:
        raise ValueError(f"{path}: no units, die or pins found")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), pins


def add_pin(pins, entry):
    words = entry.split()
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    pins[words[1].replace("\\", "")] = (direction, use)


def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def clock_ports(path):
    ports = set()
    for command in sdc_commands(path):
        if command.split()[0] == "create_clock":
            ports.update(re.findall(r"get_ports \{([^}]*)\}", command))
    return ports


def excepted_ports(path):
    ports = set()
    for command in sdc_commands(path):
        if command.split()[0] in EXCEPTIONS:
            ports.update(re.findall(r"get_ports \{([^}]*)\}", command))
    return ports


# Layout tool sessions

def run_session(args, script, log, variables):
    environment = dict(os.environ)
    environment.update(variables)
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.session) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment).returncode
    step(f"{os.path.basename(log)} took {time.time() - started:.0f} s")
    return status


def session_warnings(log):
    found = []
    with open(log) as handle:
        for line in handle:
            match = re.match(r"\[(WARNING|ERROR) (\S+)\] (.*)", line)
            if match and (match.group(1) == "ERROR" or match.group(2) not in ALLOWED_WARNINGS):
                found.append((match.group(2), match.group(3)))
    return found


def read_views_report(path, problems):
    abstract = {"size": None, "pins": {}}
    models = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["abstract", "size"] and len(words) == 4:
                abstract["size"] = (float(words[2]), float(words[3]))
            elif words[:2] == ["abstract", "pin"] and len(words) == 5:
                abstract["pins"][words[2]] = (words[3], words[4])
            elif words[:1] == ["model"] and len(words) == 4 and words[1] != "pin":
                models[words[1]] = {"library": words[2], "cells": int(words[3]), "pins": {}}
            elif words[:2] == ["model", "pin"] and len(words) == 5:
                for model in models.values():
                    if model["library"] == words[2]:
                        model["pins"][words[3]] = words[4]
            elif words == ["abstract", "missing"]:
                problems.add(f"the abstract holds no cell {DESIGN}")
            else:
                problems.add(f"unparsed readback line: {line.strip()}")
    return abstract, models


PATH_LINE = re.compile(r"path (in|out) (\S+) (max|min) (rise|fall) (\S+) (\S+) (\S+) (\S+) (\S+) "
                       r"(port|memory|cell) (\S+)$")
NONE_LINE = re.compile(r"none (in|out) (\S+) (max|min) (rise|fall)$")


def read_timing_report(path, problems):
    result = {"clocks": {}, "points": [], "slack": {}, "unannotated": [], "untimed": set()}
    point = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            words = line.split()
            match = PATH_LINE.match(line)
            if match and point is not None:
                direction, port, side, edge, start_clock, end_clock, start, arrival, required, far_kind, far = \
                    match.groups()
                point["paths"].setdefault((direction, port, side, edge), []).append(
                    (start_clock, end_clock, float(start), float(arrival), float(required), far_kind, far))
            elif NONE_LINE.match(line) and point is not None:
                direction, port, side, edge = NONE_LINE.match(line).groups()
                point["paths"].setdefault((direction, port, side, edge), [])
            elif words[:1] == ["point"] and len(words) == 3 and re.fullmatch(LOAD, words[2]):
                point = {"slew": float(words[1]), "load": words[2], "paths": {}}
                result["points"].append(point)
            elif words[:1] == ["clock"] and len(words) == 3:
                result["clocks"][words[1]] = float(words[2])
            elif words[:1] == ["slack"] and len(words) == 3:
                result["slack"][words[1]] = float(words[2])
            elif words[:1] in (["unannotated"], ["unknown"]) and len(words) == 2:
                result["unannotated"].append(words[1])
            else:
                problems.add(f"unparsed readback line in {os.path.basename(path)}: {line}")
    return result


# Port timing of a report, as the model states it

def port_values(point, clocks, memories=None):
    values = {}
    for (direction, port, side, edge), paths in point["paths"].items():
        for start_clock, end_clock, start, arrival, required, far_kind, _ in paths:
            if far_kind == "port" or start_clock != end_clock or start_clock not in clocks:
                continue
            if far_kind == "memory" and memories is not None:
                memories.add(port)
            if direction == "in" and side == "max":
                key, value, pick = "setup", (arrival - start) - (required - clocks[end_clock]), max
            elif direction == "in":
                key, value, pick = "hold", required - (arrival - start), max
            else:
                key, value, pick = side, arrival, max if side == "max" else min
            entry = (port, key, edge, start_clock)
            values[entry] = pick(values[entry], value) if entry in values else value
    return values


def compare_corner(corner, flat, model, excepted, tolerance, problems):
    worst = (0.0, None)
    compared = 0
    model_only = set()
    memories = set()
    groups = {}
    if [(point["slew"], point["load"]) for point in flat["points"]] != \
            [(point["slew"], point["load"]) for point in model["points"]]:
        problems.add(f"{corner}: flat and model timing have different conditions")
    for flat_point, model_point in zip(flat["points"], model["points"]):
        load = flat_point["load"]
        condition = f"at {flat_point['slew']:g} ps, " + \
            ("each output at its limit" if load == "limit" else f"{float(load):g} fF")
        flat_values = port_values(flat_point, flat["clocks"], memories)
        model_values = port_values(model_point, model["clocks"])
        point_worst = {}
        for (port, key, edge, clock), value in sorted(flat_values.items()):
            if port in excepted:
                continue
            stated = model_values.get((port, key, edge, clock))
            if stated is None:
                problems.add(f"{corner}: the model gives no {key} {edge} of {port} to {clock}")
                continue
            difference = stated - value
            compared += 1
            groups.setdefault(port.split("[")[0], set()).add(port)
            count, largest, where = point_worst.get(key, (0, 0.0, ""))
            if abs(difference) >= abs(largest):
                largest, where = difference, f"{port} {edge}"
            point_worst[key] = (count + 1, largest, where)
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {key} {edge} {condition}")
            if abs(difference) > tolerance:
                problems.add(f"{corner}: {port} {key} {edge} {condition}: model {stated:.2f} ps, "
                             f"flat {value:.2f} ps, off by {difference:+.2f} ps")
        step(f"{corner} {condition}: " + ", ".join(
            f"{KINDS[key]} {point_worst[key][0]} values, worst {point_worst[key][1]:+.2f} ps ({point_worst[key][2]})"
            for key in KINDS if key in point_worst))
        model_only.update(port for port, _, _, _ in set(model_values) - set(flat_values) if port not in excepted)
    step(f"{corner}: ports compared by group: " +
         ", ".join(f"{name} {len(ports)}" for name, ports in sorted(groups.items())))
    return compared, worst, model_only, memories - excepted


# Model in a wrapper

def netlist_ports(path, design):
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^module\s+{re.escape(design)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module {design}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              body.group(1), re.M):
        ports.extend((direction, width, name.strip()) for name in names.split(","))
    return ports


def write_wrapper(netlist, sdc, verilog, constraints, excepted):
    ports = netlist_ports(netlist, DESIGN)
    with open(verilog, "w") as handle:
        handle.write(f"module {DESIGN}_wrapper ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        handle.write(f"  {DESIGN} u_{DESIGN} (\n    {connections});\nendmodule\n")

    # Give each port a zero delay on the clock of its budget
    # The model's delays are nominal, while its checks hold the block's derates. The block's design-wide derates
    # are therefore applied, as the top applies its own. A port under a path exception is not compared and gets no
    # delay, since without its exception an asynchronous input would ask for a relation between unrelated clocks.
    settings = []
    delays = {}
    for command in sdc_commands(sdc):
        words = command.split()
        if words[0] == "create_clock" or (words[0] == "set_timing_derate" and "[" not in command):
            settings.append(command)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", command)
            for port in re.findall(r"\[get_ports \{([^}]+)\}\]\s*$", command):
                if clock and port not in excepted:
                    delays.setdefault((words[0], port), set()).add(clock.group(1))
    with open(constraints, "w") as handle:
        handle.write("\n".join(settings) + "\nset_propagated_clock [all_clocks]\n")
        for (command, port), names in sorted(delays.items()):
            for name in sorted(names):
                handle.write(f"{command} 0 -clock [get_clocks {{{name}}}] -add_delay [get_ports {{{port}}}]\n")
    return len(ports)


def write_limit_loads(model, path):
    with open(path, "w") as handle:
        for name, load in sorted(model.limits.items()):
            handle.write(f"{name} {max(load, 0.0):.4f}\n")
    return len(model.limits)


def time_ports(args, name, variables, problems):
    report = os.path.join(args.work, f"{name}.txt")
    log = os.path.join(args.work, f"{name}.log")
    variables["REPORT"] = report
    status = run_session(args, os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl"), log,
                         variables)
    if status != 0 or not os.path.isfile(report):
        problems.add(f"{name} ended with {status}, see {log}")
        return None
    timing = read_timing_report(report, problems)
    for code, text in session_warnings(log):
        match = re.match(r".*\.lib line \d+, pin (\S+) of \S+ has no timing group", text)
        if code == "STA-9716" and match:
            timing["untimed"].add(match.group(1))
        else:
            problems.add(f"{name}: {code} {text}")
    if set(timing["slack"]) != {"max", "min"}:
        problems.add(f"{name} gave no slack")
        return None
    return timing


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and compares the timing models "
                                     "with flat timing of the netlist.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the block the views stand for")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--session", required=True, help="command that runs a layout tool script")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner of the parasitics and its cell Liberty, as one word list")
    parser.add_argument("--model-corners", default="SS FF", help="corners that have a timing model")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=FILE",
                        help="a timing model to check in place of the view's own")
    parser.add_argument("--points", default=POINTS,
                        help="port slews (ps) and output loads (fF) at which model and flat timing are compared")
    parser.add_argument("--no-frozen", action="store_true", help="the views hold no frozen database")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference allowed, in ps")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and reports")
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    views = args.views
    corners = dict(args.corner)
    model_corners = args.model_corners.split()
    models = {corner: os.path.join(views, f"{DESIGN}_{corner}.lib") for corner in model_corners}
    models.update(dict(entry.split("=", 1) for entry in args.model))
    os.makedirs(args.work, exist_ok=True)
    problems = Problems()
    for point in args.points.split():
        if not re.fullmatch(rf"\d+(?:\.\d+)?:(?:{LOAD})", point):
            problems.add(f"condition {point} is not EDGE:LOAD")
    for corner in set(models) - set(corners):
        problems.add(f"model corner {corner} has no cell Liberty")

    # Check that every view is there
    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"] + \
        [f"{DESIGN}_{corner}.spef" for corner in corners] + \
        ([] if args.no_frozen else [f"frozen/{DESIGN}.{suffix}" for suffix in ("odb", "def", "v", "gds")])
    for name in files:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.add(f"view {name} is missing or empty")
    for corner, path in models.items():
        if not os.path.isfile(path):
            problems.add(f"timing model {path} of {corner} is missing")
    for gds in [f"{DESIGN}.gds"] + ([] if args.no_frozen else [f"frozen/{DESIGN}.gds"]):
        path = os.path.join(views, gds)
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                if handle.read(4) != b"\x00\x06\x00\x02":
                    problems.add(f"{gds} does not begin with a GDS header")
    if problems.items:
        return finish(problems, {})
    step(f"every view is in {views}")

    # Read the block's die and ports
    size, ports = read_def(args.def_file)
    signals = {name: direction for name, (direction, use) in ports.items() if use not in ("POWER", "GROUND")}
    step(f"{args.def_file}: die {size[0]:g} x {size[1]:g} um, {len(ports)} pins")

    # Load the abstract, and each model in a session of its own
    abstract, loaded, untimed = {"size": None, "pins": {}}, {}, set()
    for name, lef, model_files in [("abstract", os.path.join(views, f"{DESIGN}.lef"), [])] + \
            [(f"model_{corner}", "", [path]) for corner, path in models.items()]:
        report = os.path.join(args.work, f"{name}.txt")
        log = os.path.join(args.work, f"{name}.log")
        status = run_session(args, os.path.join(here, "read_views.tcl"), log,
                             {"TECH_LEF": args.tech_lef, "LEF": lef, "MODELS": " ".join(model_files),
                              "DESIGN": DESIGN, "REPORT": report})
        if status != 0 or not os.path.isfile(report):
            problems.add(f"the readback of the {name.replace('_', ' ')} ended with {status}, see {log}")
            continue
        found, found_models = read_views_report(report, problems)
        if lef:
            abstract = found
        loaded.update(found_models)
        for code, text in session_warnings(log):
            match = re.match(r".*\.lib line \d+, pin (\S+) of \S+ has no timing group", text)
            if code == "STA-9716" and match:
                untimed.add(match.group(1))
            else:
                problems.add(f"{name} readback: {code} {text}")

    # Compare the abstract with the die and the ports
    if abstract["size"] is None:
        problems.add("the abstract has no size")
    elif any(abs(a - b) > 0.0005 for a, b in zip(abstract["size"], size)):
        problems.add(f"abstract size {abstract['size']} differs from the die {size}")
    if set(abstract["pins"]) != set(ports):
        problems.add(f"abstract pins differ from the design's ports: missing "
                     f"{sorted(set(ports) - set(abstract['pins']))[:10]}, extra "
                     f"{sorted(set(abstract['pins']) - set(ports))[:10]}")
    for name, (direction, use) in abstract["pins"].items():
        if name in ports and (direction, use) != ports[name]:
            problems.add(f"abstract pin {name} is {direction} {use}, the port {ports[name]}")
    step(f"abstract: {abstract['size'][0]:g} x {abstract['size'][1]:g} um, {len(abstract['pins'])} pins"
         if abstract["size"] else "abstract: no size")

    # Compare each model's ports with the design's
    parsed_models = {}
    for corner, path in models.items():
        model = loaded.get(path)
        if model is None or model["cells"] != 1:
            problems.add(f"{path} did not load with one cell {DESIGN}")
            continue
        if set(model["pins"]) != set(signals):
            problems.add(f"{path}: ports differ from the design's: missing "
                         f"{sorted(set(signals) - set(model['pins']))[:10]}, extra "
                         f"{sorted(set(model['pins']) - set(signals))[:10]}")
        for name, direction in model["pins"].items():
            if name in signals and direction != signals[name].lower():
                problems.add(f"{path}: {name} is {direction}, the port {signals[name].lower()}")
        try:
            parsed = Model(path)
        except (ValueError, IndexError) as error:
            problems.add(f"{path} does not parse: {error}")
            continue
        parsed_models[corner] = parsed
        for found in parsed.unexpected_types(clock_ports(os.path.join(views, f"{DESIGN}_func.sdc"))):
            problems.add(f"{corner}: unexpected timing type {found}")
        step(f"model {corner}: library {model['library']}, {len(model['pins'])} ports, {len(parsed.pins)} pin groups")

    # Check that both modes' constraints stand alone
    func_sdc = os.path.join(views, f"{DESIGN}_func.sdc")
    shift_sdc = os.path.join(views, f"{DESIGN}_shift.sdc")
    for sdc in (func_sdc, shift_sdc):
        for command in sdc_commands(sdc):
            if command.split()[0] in ("source", "package") or "at_mean_arrival" in command:
                problems.add(f"{os.path.basename(sdc)} still sources a script: {command[:80]}")

    # Prepare the constraints of the flat timing
    # The models are written from constraints without driving cells, so the flat timing drops them too.
    resolved = os.path.join(args.work, "func_no_drivers.sdc")
    with open(func_sdc) as source, open(resolved, "w") as target:
        target.writelines(line for line in source if not line.startswith("set_driving_cell"))
    excepted = excepted_ports(func_sdc)
    wrapper = os.path.join(args.work, "wrapper.v")
    wrapper_sdc = os.path.join(args.work, "wrapper.sdc")
    count = write_wrapper(os.path.join(views, f"{DESIGN}.v"), func_sdc, wrapper, wrapper_sdc, excepted)
    step(f"wrapper of the model with {count} ports in {wrapper}")

    # Load both modes' constraints at every corner
    netlist = os.path.join(views, f"{DESIGN}.v")
    for corner in corners:
        for mode, sdc in (("func", func_sdc), ("shift", shift_sdc)):
            timing = time_ports(args, f"{mode}_{corner}",
                                {"LIB_FILES": corners[corner], "NETLIST": netlist, "DESIGN": DESIGN,
                                 "SPEF": os.path.join(views, f"{DESIGN}_{corner}.spef"), "SDC": sdc,
                                 "PORT_POINTS": ""}, problems)
            if timing is None:
                continue
            for name in timing["unannotated"]:
                problems.add(f"{corner} parasitics: loaded driver {name} has none")
            step(f"{mode} at {corner}: {len(timing['unannotated'])} loaded drivers without parasitics, worst slack "
                 f"{timing['slack']['max']:.1f} ps setup, {timing['slack']['min']:.1f} ps hold")

    # Time the netlist flat, and each model in its wrapper
    summary = {}
    for corner in models:
        if corner not in parsed_models:
            continue
        if not parsed_models[corner].limits:
            problems.add(f"{corner}: the model gives no output a max_capacitance")
            continue
        loads = os.path.join(args.work, f"limit_loads_{corner}.txt")
        count = write_limit_loads(parsed_models[corner], loads)
        step(f"{corner}: {count} outputs loaded to their limit where a condition asks for it, from "
             f"{min(parsed_models[corner].limits.values()):.1f} fF up")
        flat = time_ports(args, f"flat_{corner}",
                          {"LIB_FILES": corners[corner], "NETLIST": netlist, "DESIGN": DESIGN,
                           "SPEF": os.path.join(views, f"{DESIGN}_{corner}.spef"), "SDC": resolved,
                           "PORT_POINTS": args.points, "LIMIT_LOADS": loads}, problems)
        if flat is None:
            continue
        model = time_ports(args, f"model_{corner}_wrapped",
                           {"LIB_FILES": models[corner], "NETLIST": wrapper, "DESIGN": f"{DESIGN}_wrapper",
                            "SPEF": "", "SDC": wrapper_sdc, "PORT_POINTS": args.points, "LIMIT_LOADS": loads},
                           problems)
        if model is None:
            continue
        untimed |= model["untimed"]

        # Compare the model with the flat timing
        compared, worst, model_only, memories = compare_corner(corner, flat, model, excepted, args.tolerance,
                                                               problems)
        flat_ports = {key[1] for point in flat["points"] for key, paths in point["paths"].items() if paths}
        for name in sorted(untimed & flat_ports - excepted):
            problems.add(f"{corner}: {name} has flat paths but no arc in the model")
        if not compared:
            problems.add(f"{corner}: no port timing was compared")
        summary[corner] = (compared, worst)
        step(f"{corner}: {compared} values compared at {args.points}, worst difference {worst[0]:+.2f} ps "
             f"({worst[1]})")
        if memories:
            step(f"{corner}: {len(memories)} ports meet an SRAM first or last, so their figures are estimates: "
                 f"{', '.join(sorted(memories)[:10])}")
        if model_only:
            step(f"{corner}: the model times {', '.join(sorted(model_only)[:8])}, which flat timing does not")
    step(f"left out of the comparison, under path exceptions or case analysis: {', '.join(sorted(excepted))}")
    return finish(problems, summary, args.tolerance)


def finish(problems, summary, tolerance=None):
    if problems.items:
        print(f"FAIL check-views: {len(problems.items)} problems, the first: {problems.items[0]}")
        return 1
    worst = ", ".join(f"{corner} {abs(worst[0]):.2f} ps over {compared} values"
                      for corner, (compared, worst) in summary.items())
    print(f"PASS check-views: every view reads back, and the models agree with flat timing within "
          f"{tolerance:g} ps (worst {worst})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
