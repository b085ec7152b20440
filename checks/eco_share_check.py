#!/usr/bin/env python3
"""ECO share check"""

import argparse
import re
import sys

LIMIT_PCT = 15.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1",
                    "parameter", "localparam", "defparam"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VERILOG_INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
VERILOG_PIN = re.compile(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_def(text, path, connections):
    """Components and, if asked, the pins of each net of a DEF"""
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components, {len(components)} were read")
    instances = {name: [master, {}] for name, master in components}
    if not connections:
        return instances

    # Read the connections of each net, which stand before its first option
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{path} has no NETS section")
    count = 0
    net = None
    for line in nets.group(2).split("\n"):
        stripped = line.strip()
        if stripped.startswith("- "):
            net, _, stripped = stripped[2:].partition(" ")
            count += 1
        elif not (net and stripped.startswith("(")):
            net = None
            continue
        head = re.split(r"(?:^|\s)[+;]", stripped)[0]
        for instance, pin in CONNECTION.findall(head):
            if instance in ("PIN", "*"):
                continue
            if instance not in instances:
                fail(f"{path}: net {net} connects to {instance}, which is not a component")
            instances[instance][1][pin] = net
        if head != stripped:
            net = None
    if count != int(nets.group(1)):
        fail(f"{path} declares {nets.group(1)} nets, {count} were read")
    return instances


def read_verilog(text, path):
    """Cell instances and their pins of a structural Verilog netlist"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    instances = {}
    for statement in text.split(";"):
        found = VERILOG_INSTANCE.fullmatch(statement)
        if not found or found.group(1) in VERILOG_KEYWORDS:
            continue
        master, name, body = found.groups()
        if name in instances:
            fail(f"{path}: instance {name} is written twice")
        instances[name] = [master, dict(VERILOG_PIN.findall(body))]
    return instances


def read_netlist(path, connections=True):
    """Instances of a DEF or Verilog netlist, as {name: [master, {pin: net}]}"""
    print(f"reading {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if re.search(r"^COMPONENTS \d+ ;", text, re.M):
        return "DEF", read_def(text, path, connections)
    if re.search(r"^\s*module\s", text, re.M):
        return "Verilog", read_verilog(text, path)
    fail(f"{path} is neither a DEF with components nor a Verilog module")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen design (DEF or Verilog)")
    parser.add_argument("--eco", required=True, help="netlist after the ECO, of the same kind")
    args = parser.parse_args()

    # Read both netlists without their physical-only cells
    frozen_kind, frozen = read_netlist(args.frozen)
    eco_kind, eco = read_netlist(args.eco)
    if frozen_kind != eco_kind:
        fail(f"ECO share: the frozen netlist is {frozen_kind} and the ECO netlist {eco_kind}")
    left_out = []
    for netlist in (frozen, eco):
        physical = [name for name, (master, _) in netlist.items() if PHYSICAL_ONLY.match(master)]
        for name in physical:
            del netlist[name]
        left_out.append(len(physical))
    print(f"physical-only cells (FILLER, DECAP, TAPCELL) left out of both counts: "
          f"{left_out[0]} frozen, {left_out[1]} after the ECO")
    if not frozen:
        fail(f"ECO share: the frozen netlist {args.frozen} has no instances")
    if not eco:
        fail(f"ECO share: the ECO netlist {args.eco} has no instances")

    # Sort the instances by change
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    common = set(frozen) & set(eco)
    resized = sorted(name for name in common if frozen[name][0] != eco[name][0])
    reconnected = sorted(name for name in common if frozen[name][0] == eco[name][0]
                         and frozen[name][1] != eco[name][1])
    changed = len(resized) + len(reconnected)
    share = 100.0 * (len(added) + changed + len(removed)) / len(frozen)

    # Report
    print(f"{'frozen instances':24s}{len(frozen):8d}")
    print(f"{'instances after the ECO':24s}{len(eco):8d}")
    examples = {
        "added": [f"{name} ({eco[name][0]})" for name in added[:5]],
        "removed": [f"{name} ({frozen[name][0]})" for name in removed[:5]],
        "resized": [f"{name} ({frozen[name][0]} to {eco[name][0]})" for name in resized[:5]],
        "re-connected": [f"{name} ({eco[name][0]})" for name in reconnected[:5]],
    }
    for label, names in (("added", added), ("removed", removed), ("resized", resized),
                         ("re-connected", reconnected)):
        more = " ..." if len(names) > 5 else ""
        print(f"{label:24s}{len(names):8d}   {' '.join(examples[label])}{more}")
    masters = {}
    for name in added:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1
    if masters:
        print("added by master: " + ", ".join(f"{master} {count}" for master, count in
                                               sorted(masters.items(), key=lambda item: -item[1])[:10]))
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"{verdict} ECO share: (added {len(added)} + changed {changed} + removed {len(removed)}) / "
          f"{len(frozen)} frozen instances = {share:.2f}% (the specification's limit is under {LIMIT_PCT:g}%)")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
