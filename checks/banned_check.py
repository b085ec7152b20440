#!/usr/bin/env python3
"""Banned cell check"""

import argparse
import sys

from eco_share_check import read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final netlist (DEF or Verilog)")
parser.add_argument("--banned", required=True, help="banned master names, one a line")
args = parser.parse_args()

# Read the list and the netlist
try:
    with open(args.banned) as handle:
        banned = set(handle.read().split())
except OSError as error:
    sys.exit(f"FAIL banned cells: cannot read {args.banned}: {error}")
if not banned:
    sys.exit(f"FAIL banned cells: the list {args.banned} is empty")
print(f"{len(banned)} banned masters in {args.banned}")
kind, instances = read_netlist(args.netlist, connections=False)
if not instances:
    sys.exit(f"FAIL banned cells: {args.netlist} has no instances")

# Find the banned instances
found = sorted((master, name) for name, (master, _) in instances.items() if master in banned)
masters = {}
for master, name in found:
    masters[master] = masters.get(master, 0) + 1
    print(f"  {name} ({master})")
for master, count in sorted(masters.items()):
    print(f"{master:28s}{count:6d}")
verdict = "FAIL" if found else "PASS"
print(f"{verdict} banned cells: {len(found)} of {len(instances)} instances in the {kind} netlist are banned")
sys.exit(verdict != "PASS")
