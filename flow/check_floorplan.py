#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Targets
# The start utilization is the level's own (--utilization, 52% unless given); a floor (--at-least) passes up to
# the tolerance above it.
START_UTILIZATION = 52.0
UTILIZATION_AT_LEAST = False
UTILIZATION_TOLERANCE = 1.0
DIE_ASPECT = 2.0
NORTH_BAND_UM = 44.0
BANK_CHANNEL_UM = 16.0
MACRO_HALO_UM = 2.0
# Edge macros stand up to one M5 track (48 nm) inside the core, so that their pins lie on a track.
EDGE_TOLERANCE_UM = 0.05
ROW_HEIGHT_UM = 0.27
ROUTING_LAYERS = ("M2", "M7")
PIN_LAYERS = {"M5", "M7"}
SCAN_CHAINS = 16
NORTH_CHANNELS = [
    ("request", ["req_valid", "req_ready"], ["req_data"]),
    ("result", ["res_valid", "res_credit"], ["res_data"]),
    ("miss", ["miss_valid", "miss_ready"], ["miss_data"]),
    ("fill", ["fill_valid", "fill_ready"], ["fill_data"]),
]
SOUTH_WEST = ["rst_n", "scan_en"] + [f"scan_in[{i}]" for i in range(15)] + [f"scan_out[{i}]" for i in range(15)]
SOUTH_EAST = ["apb_clk", "apb_rst_n", "scan_in[15]", "scan_out[15]", "apb_psel", "apb_penable", "apb_pwrite",
              "apb_paddr", "apb_pwdata", "apb_pstrb", "apb_prdata", "apb_pready", "apb_pslverr"]
CHAIN_CELLS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")

failures = []
NET_OF = {}


def fail(message):
    failures.append(message)
    print(f"check: FAIL {message}")


def passed(message):
    print(f"check: ok   {message}")


def unescape(name):
    return name.replace("\\", "")


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bus_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


# Read settings
# A level's settings file that includes the settings of vtu from its own folder is read with them.
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^\s*include\s+.*?([\w.]+\.mk)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            dropped = re.match(r"^\s*undefine\s+(\w+)", line)
            if dropped:
                settings.pop(dropped.group(1), None)
                continue
            found = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# Read cell sizes and pin directions
def read_lefs(paths):
    cells = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "outputs": set(), "inputs": set(), "pins": {}}
                    cells[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    current["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "RECT" and pin is not None:
                    current["pins"].setdefault(pin, (float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in cells:
                    current = None
    return cells


# Read a DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for found in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        design["tracks"].setdefault((found.group(5), found.group(1)), (int(found.group(2)) / units, int(found.group(4)) / units))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(sx) / units) for x, y, n, _, sx, _ in rows]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            design["nets"][unescape(words[1])] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return design


# Outline and start utilization
def check_outline(floorplan, cells, settings):
    print("check: outline and utilization")
    llx, lly, urx, ury = floorplan["die"]
    aspect = (urx - llx) / (ury - lly)
    if abs(aspect - DIE_ASPECT) > 0.01 * DIE_ASPECT:
        fail(f"die is {urx - llx:.2f} x {ury - lly:.2f} um, aspect {aspect:.3f}, not {DIE_ASPECT}:1")
    else:
        passed(f"die {urx - llx:.2f} x {ury - lly:.2f} um, aspect {aspect:.3f}")
    macro_area = 0.0
    cell_area = 0.0
    for name, component in floorplan["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            fail(f"no LEF for {component['master']} of {name}")
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in cell["class"]:
            cell_area += area
    core = floorplan_core(floorplan, cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if UTILIZATION_AT_LEAST:
        missed = not START_UTILIZATION <= utilization <= START_UTILIZATION + UTILIZATION_TOLERANCE
        target = f"at least {START_UTILIZATION:g}%"
    else:
        missed = abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE
        target = f"{START_UTILIZATION:g}%"
    if missed:
        fail(f"start utilization {utilization:.2f}%, target {target}")
    else:
        passed(f"start utilization {utilization:.2f}%, target {target} ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, core {core_area:.0f} um2)")
    setting = settings.get("START_UTILIZATION")
    try:
        value = float(setting)
    except (TypeError, ValueError):
        value = None
    if value is None or (value < START_UTILIZATION if UTILIZATION_AT_LEAST else setting != f"{START_UTILIZATION:g}"):
        fail(f"START_UTILIZATION is {setting}, target {target}")
    return core


def floorplan_core(design, cells):
    """Core box: the rows and the macros that cut them"""
    xs = [x for x, _, _ in design["rows"]] + [x + width for x, _, width in design["rows"]]
    ys = [y for _, y, _ in design["rows"]]
    llx, lly, urx, ury = min(xs), min(ys), max(xs), max(ys) + ROW_HEIGHT_UM
    for component in design["components"].values():
        cell = cells.get(component["master"], {"class": "", "size": (0, 0)})
        if cell["class"].startswith("BLOCK") and component["x"] is not None:
            llx = min(llx, component["x"])
            lly = min(lly, component["y"])
            urx = max(urx, component["x"] + cell["size"][0])
            ury = max(ury, component["y"] + cell["size"][1])
    return llx, lly, urx, ury


def macro_box(component, cell):
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# Macro placement
def check_macros(design, cells, core):
    print("check: macros")
    macros = {name: c for name, c in design["components"].items()
              if cells.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    kinds = defaultdict(list)
    for name, component in macros.items():
        kinds[component["master"]].append(name)
        if component["status"] != "FIXED":
            fail(f"macro {name} is {component['status']}, not FIXED")
    expected = {"fakeram7_64x256": 8, "fakeram7_128x64": 2, "fakeregfile_128x64": 2}
    wrong = [master for master, count in expected.items() if len(kinds[master]) != count]
    for master in wrong:
        fail(f"{len(kinds[master])} {master} found, {expected[master]} expected")
    if wrong:
        return {}

    # Bank columns
    banks = kinds["fakeram7_64x256"]
    columns = defaultdict(list)
    for name in banks:
        columns[macros[name]["x"]].append(name)
    width, height = cells["fakeram7_64x256"]["size"]
    if len(columns) != 4 or any(len(v) != 2 for v in columns.values()):
        fail(f"bank macros stand in {len(columns)} columns, not 4 of 2")
    for x, names in sorted(columns.items()):
        names.sort(key=lambda n: macros[n]["y"])
        lower, upper = names
        if "tag" not in upper.lower() or "tag" in lower.lower():
            fail(f"column at {x:.2f}: tags {upper} must stand above page entries {lower}")
        if abs(macros[lower]["y"] - core[1]) > 0.01:
            fail(f"column at {x:.2f} does not start at the south edge of the core")
        for name in names:
            if macros[name]["orient"] != "N":
                fail(f"{name} is {macros[name]['orient']}; bank pins must face west (N)")
    middle = (core[0] + core[2]) / 2
    span = (min(columns) - BANK_CHANNEL_UM, max(columns) + width)
    if abs((span[0] + span[1]) / 2 - middle) > 0.05 * (core[2] - core[0]):
        fail(f"bank columns from {span[0]:.1f} to {span[1]:.1f} um are not centred on {middle:.1f}")
    else:
        passed(f"bank columns from {span[0]:.1f} to {span[1]:.1f} um, centred")
    stack_top = max(macros[name]["y"] + height for name in banks)
    north_band = core[3] - stack_top - MACRO_HALO_UM
    if north_band < NORTH_BAND_UM:
        fail(f"north band {north_band:.1f} um, at least {NORTH_BAND_UM} needed")
    else:
        passed(f"north band {north_band:.1f} um")

    # Channels west of the columns
    boxes = {name: macro_box(c, cells[c["master"]]) for name, c in macros.items()}
    for x in sorted(columns):
        lower, upper = x - BANK_CHANNEL_UM, x
        for name, box in boxes.items():
            if box[0] < upper - 0.01 and box[2] > lower + 0.01 and box[1] < stack_top and name not in columns[x]:
                fail(f"{name} lies in the channel west of the column at {x:.2f}")
    passed_channels = not any("channel" in f for f in failures)
    if passed_channels:
        passed(f"{BANK_CHANNEL_UM:g} um channels west of every column")

    # Overlaps and the core
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        if a[0] < core[0] - 0.01 or a[1] < core[1] - 0.01 or a[2] > core[2] + 0.01 or a[3] > core[3] + 0.01:
            fail(f"{first} lies outside the core")
        for second in names[i + 1:]:
            b = boxes[second]
            if a[0] < b[2] - 0.01 and b[0] < a[2] - 0.01 and a[1] < b[3] - 0.01 and b[1] < a[3] - 0.01:
                fail(f"{first} overlaps {second}")

    # Segment memories and park buffer
    for name in kinds["fakeram7_128x64"]:
        if abs(macros[name]["x"] - core[0]) > EDGE_TOLERANCE_UM or macros[name]["orient"] != "FN":
            fail(f"{name} must stand at the west edge with its pins facing east (FN)")
    for name in kinds["fakeregfile_128x64"]:
        if abs(boxes[name][2] - core[2]) > EDGE_TOLERANCE_UM or macros[name]["orient"] != "N":
            fail(f"{name} must stand at the east edge with its pins facing west (N)")

    # Grid and tracks
    offset, step = design["tracks"].get(("M4", "Y"), (0.012, 0.048))
    for name, component in macros.items():
        cell = cells[component["master"]]
        for position in (component["x"], component["y"]):
            if abs(position * 1000 - round(position * 1000)) > 1e-6:
                fail(f"{name} is off the manufacturing grid")
        off_track = [pin for pin, centre in cell["pins"].items()
                     if pin not in ("VDD", "VSS") and abs(((component["y"] + centre - offset) / step) - round((component["y"] + centre - offset) / step)) > 1e-3]
        if off_track:
            fail(f"{name}: {len(off_track)} pins off the M4 tracks")
    if not any(k in f for f in failures for k in ("must stand", "grid", "tracks", "overlaps", "outside")):
        passed("segment memories west, park buffer east, all on grid and track")
    return boxes


# Keep-outs round the macros
def check_keepouts(design, cells, boxes):
    print("check: keep-outs")
    inside = 0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"].startswith("BLOCK") or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + cell["size"][0], y0 + cell["size"][1]
        for box in boxes.values():
            if x0 < box[2] + MACRO_HALO_UM and x1 > box[0] - MACRO_HALO_UM and y0 < box[3] + MACRO_HALO_UM and y1 > box[1] - MACRO_HALO_UM:
                inside += 1
                if inside <= 5:
                    fail(f"{name} lies within {MACRO_HALO_UM} um of a macro")
                break
    if inside:
        fail(f"{inside} cells in macro halos")
    else:
        passed(f"no cell within {MACRO_HALO_UM:g} um of a macro")


# Pin sides and order
def check_pins(design):
    print("check: pins")
    pins = design["pins"]
    llx, lly, urx, ury = design["die"]
    order = []
    for channel, handshake, data in NORTH_CHANNELS:
        order += handshake_bits(pins, handshake)
        for base in data:
            order += sorted((p for p in pins if bus_base(p) == base), key=bus_index)
    missing = [p for p in order if pins[p]["x"] is None]
    if missing:
        fail(f"{len(missing)} north pins unplaced")
        return
    off_edge = [p for p in order if abs(pins[p]["y"] - ury) > 0.5]
    if off_edge:
        fail(f"{len(off_edge)} channel pins are not on the north edge, such as {off_edge[0]}")
    xs = [pins[p]["x"] for p in order]
    turns = [order[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    if turns:
        fail(f"north pins out of order at {len(turns)} places, first at {turns[0]}")
    else:
        passed(f"{len(order)} north pins in channel order, west to east")
    layers = {pins[p]["layer"] for p in pins}
    if not layers <= PIN_LAYERS:
        fail(f"pins on {sorted(layers - PIN_LAYERS)}, only {sorted(PIN_LAYERS)} allowed")
    else:
        passed(f"pins on {sorted(layers)}")
    middle = (llx + urx) / 2
    south = [p for p in pins if p not in order]
    for pin in south:
        if abs(pins[pin]["y"] - lly) > 0.5:
            fail(f"{pin} is not on the south edge")
    if abs(pins["clk"]["x"] - middle) > 0.05 * (urx - llx):
        fail(f"clk at {pins['clk']['x']:.1f} um is not in the middle of the south edge")
    west = [p for p in south if match_any(p, SOUTH_WEST)]
    east = [p for p in south if match_any(p, SOUTH_EAST)]
    if any(pins[p]["x"] > middle for p in west) or any(pins[p]["x"] < middle for p in east):
        fail("south pins on the wrong side: reset and core scan go west, APB east")
    if len(west) + len(east) + 1 != len(south):
        fail(f"{len(south) - len(west) - len(east) - 1} south pins belong to no group")
    if not [f for f in failures if "south" in f or "clk" in f]:
        passed(f"clk mid south, {len(west)} pins south west, {len(east)} south east")


def handshake_bits(pins, names):
    bits = []
    for name in names:
        bits += sorted((p for p in pins if bus_base(p) == name), key=bus_index)
    return bits


def match_any(pin, names):
    return pin in names or bus_base(pin) in names


# Scan chains
def check_chains(design, cells, settings):
    print("check: scan chains")
    if settings.get("SCAN_CHAINS") != str(SCAN_CHAINS):
        fail(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, target {SCAN_CHAINS}")
    components = design["components"]
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    if plain:
        fail(f"{len(plain)} flops have no scan, such as {plain[0]}")
    if not flops:
        fail("no scan flops")
        return
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            cell = cells.get(components.get(inst, {}).get("master"), {"outputs": set()})
            if pin in cell["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = NET_OF
    net_of.clear()
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    seconds = {}
    for flop in flops:
        stage = re.match(r"^(.*)\.second\$", flop)
        if stage:
            seconds[stage.group(1)] = flop
    seen = set()
    chains = 0
    for c in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{c}]"))
        chain = []
        while net is not None and len(chain) <= len(flops):
            scan, out = follow(net, loads, components, f"scan_out[{c}]")
            if out and not scan:
                break
            if len(scan) != 1:
                net = None
                break
            chain.append(scan[0])
            net = net_of.get((scan[0], "QN"))
        if not chain or net is None:
            if chain or net_of.get(("PIN", f"scan_in[{c}]")):
                fail(f"chain {c} is broken after {len(chain)} flops")
            continue
        chains += 1
        seen.update(chain)
        domains = {clock_of(design, cells, f, driver, net_of) for f in chain}
        if len(domains) != 1:
            fail(f"chain {c} mixes clocks {sorted(domains)}")
        for position, flop in enumerate(chain):
            stage = re.match(r"^(.*)\.first\$", flop)
            partner = seconds.get(stage.group(1)) if stage else None
            if partner:
                if position + 1 == len(chain):
                    fail(f"chain {c} ends on the synchronizer stage {flop}")
                elif chain[position + 1] != partner:
                    fail(f"chain {c}: the synchronizer stage {flop} is not followed by {partner}")
    if chains == 0:
        print("check: note: the chains are not stitched yet")
        return
    if chains != SCAN_CHAINS:
        fail(f"{chains} chains stitched, {SCAN_CHAINS} expected")
    missing = flops - seen
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if not [f for f in failures if "chain" in f]:
        passed(f"{chains} chains hold all {len(flops)} scan flops, one clock each")


def follow(net, loads, components, scan_out):
    """Scan inputs and the scan output reached from a net through buffers and inverters"""
    scan, out, queue, visited = [], False, [net], {net}
    while queue:
        current = queue.pop()
        for inst, pin in loads[current]:
            if inst == "PIN":
                out = out or pin == scan_out
            elif pin == "SI":
                scan.append(inst)
            elif CHAIN_CELLS.match(components.get(inst, {}).get("master", "")):
                following = NET_OF.get((inst, "Y"))
                if following and following not in visited:
                    visited.add(following)
                    queue.append(following)
    return scan, out


def clock_of(design, cells, inst, driver, net_of):
    net = net_of.get((inst, "CLK"))
    for _ in range(32):
        if net is None or net not in driver:
            return None
        source, pin = driver[net]
        if source == "PIN":
            return pin
        inputs = [p for p in ("CLK", "A") if (source, p) in net_of]
        if not inputs:
            return None
        net = net_of[(source, inputs[0])]
    return None


# Routing layers
def check_layers(settings):
    print("check: routing layers")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        fail(f"routing layers {layers[0]} to {layers[1]}, target {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    else:
        passed(f"signals on {layers[0]} to {layers[1]}")


def main():
    global START_UTILIZATION, UTILIZATION_AT_LEAST
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=START_UTILIZATION,
                        help="the level's start utilization in percent")
    parser.add_argument("--at-least", action="store_true", help="the start utilization is a floor")
    args = parser.parse_args()
    START_UTILIZATION = args.utilization
    UTILIZATION_AT_LEAST = args.at_least

    settings = read_settings(args.config)
    cells = read_lefs(args.lef)
    print(f"check: reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    print(f"check: reading {args.placed}")
    placed = read_def(args.placed)

    check_layers(settings)
    core = check_outline(floorplan, cells, settings)
    boxes = check_macros(placed, cells, core)
    if boxes:
        check_keepouts(placed, cells, boxes)
    check_pins(placed)
    check_chains(placed, cells, settings)

    if failures:
        print(f"check: {len(failures)} failed")
        return 1
    print("check: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
