#!/usr/bin/env python3
"""Reset-token ECO summary"""

import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from eco_summary import components, figures  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    sys.exit(f"FAIL token summary: {message}")


def net_wiring(path):
    """Signal nets of a DEF: name -> (digest of the net's text, wire length in database units), and the units"""
    nets = {}
    units = None
    with open(path) as handle:
        inside = False
        name, text = None, []
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name, text = stripped.split()[1], []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = (hashlib.sha1("\n".join(text[1:]).encode()).hexdigest(), wire_length(text))
                name = None
    if not nets or units is None:
        fail(f"{path} has no NETS section or no units")
    return nets, units


def wire_length(text):
    """Manhattan length of a net's routed segments, each path starting at its layer name"""
    length = 0
    for line in text:
        for path in re.split(r"\b(?:ROUTED|NEW)\b", line)[1:]:
            last = None
            for x, y in POINT.findall(path):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    return length


def watch_rows(paths):
    """Watched groups of timing reports: (label, mode, corner) -> (setup, hold)"""
    rows = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if line.startswith("watch "):
                    label, mode, corner, setup, hold = line[6:].rstrip("\n").split("|")
                    rows[(label, mode, corner)] = (setup, hold)
    if not rows:
        fail(f"no watched paths in {' '.join(paths)}")
    return rows


def slack(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="timing reports of vtu_eco's layout")
    parser.add_argument("--after", nargs="+", required=True, help="timing reports of the ECO")
    parser.add_argument("--start-def", required=True, help="vtu_eco's final DEF")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--drc", required=True, help="routing markers of the final database")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--max-share", type=float, default=15.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, after = {}, {}
    for path in args.before:
        before.update(figures(path))
    for path in args.after:
        after.update(figures(path))
    start = components(args.start_def)
    final = components(args.final_def)
    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip()}
    print(f"token summary: reading the wiring of {args.start_def} and {args.final_def}")
    start_nets, units = net_wiring(args.start_def)
    final_nets, _ = net_wiring(args.final_def)
    with open(args.drc) as handle:
        markers = sum(1 for line in handle if line.strip().startswith("violation type"))
        handle.seek(0)
        drc_bytes = len(handle.read())

    # Count the changes against vtu_eco
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(final) & set(start) if final[name][0] != start[name][0])
    moved = sorted(name for name in set(final) & set(start) if final[name][1] != start[name][1])
    share = 100.0 * (len(added) + len(resized) + len(removed)) / len(start)
    banned_cells = sorted(name for name, (master, _) in final.items() if master in banned)
    kinds = collections.Counter(final[name][0] for name in added)
    rerouted = sorted(name for name in final_nets if name not in start_nets or final_nets[name][0] != start_nets[name][0])
    wire_before = sum(length for _, length in start_nets.values()) / units
    wire_after = sum(length for _, length in final_nets.values()) / units

    lines = ["Reset-token ECO summary", "", "New cells by kind", ""]
    lines += [f"  {kind:28s}{count:6d}" for kind, count in sorted(kinds.items())]
    lines += [f"  {'total':28s}{len(added):6d}", "",
              f"{'cells in vtu_eco':40s}{len(start):12d}",
              f"{'cells in the ECO':40s}{len(final):12d}",
              f"{'cells added, resized, removed':40s}{len(added):6d}{len(resized):6d}{len(removed):6d}",
              f"{'cells of vtu_eco moved':40s}{len(moved):12d}",
              f"{'changed share (%)':40s}{share:12.2f}   limit {args.max_share:.0f}",
              f"{'banned instances':40s}{len(banned_cells):12d}",
              f"{'nets routed again or new':40s}{len(rerouted):12d}",
              f"{'signal wire length before (um)':40s}{wire_before:12.1f}",
              f"{'signal wire length after (um)':40s}{wire_after:12.1f}",
              f"{'router markers in the final database':40s}{markers:12d}"]
    misses = []
    if share >= args.max_share:
        misses.append(f"{share:.2f}% of vtu_eco's cells changed")
    if banned_cells:
        misses.append(f"banned instances: {' '.join(banned_cells[:20])}")
    if moved or removed:
        misses.append(f"{len(moved)} cells of vtu_eco moved and {len(removed)} removed")
    if markers or drc_bytes:
        misses.append(f"{markers} router markers in {args.drc}")

    # Whole design
    lines += ["", "Whole design (ps)", "", f"{'figure':34s}{'vtu_eco':>10s}{'ECO':>10s}"]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for figure in ("setup_wns", "hold_wns", "slew_violations", "cap_violations"):
                key = f"{figure}_{mode}_{corner}"
                if key not in after or key not in before:
                    misses.append(f"{key} missing from the reports")
                    continue
                lines.append(f"{figure.replace('_', ' ') + ' ' + mode + ' ' + corner:34s}{before[key]:10.1f}{after[key]:10.1f}")
                if figure == "setup_wns" and after[key] < args.setup_margin:
                    misses.append(f"worst setup {mode} {corner} is {after[key]:.1f} ps")
                if figure == "hold_wns" and after[key] < args.hold_margin:
                    misses.append(f"worst hold {mode} {corner} is {after[key]:.1f} ps")
                if figure.endswith("violations") and after[key] > 0:
                    misses.append(f"{key}: {after[key]:.0f}")
    worst_setup = {side: min(values[f"setup_wns_{mode}_{corner}"] for mode in ("func", "shift") for corner in ("SS", "FF"))
                   for side, values in (("before", before), ("after", after))}
    worst_hold = {side: min(values[f"hold_wns_{mode}_{corner}"] for mode in ("func", "shift") for corner in ("SS", "FF"))
                  for side, values in (("before", before), ("after", after))}
    lines += [f"{'worst setup, every mode and corner':34s}{worst_setup['before']:10.1f}{worst_setup['after']:10.1f}",
              f"{'worst hold, every mode and corner':34s}{worst_hold['before']:10.1f}{worst_hold['after']:10.1f}"]

    # Watched paths
    old_rows = watch_rows(args.before)
    new_rows = watch_rows(args.after)
    lines += ["", "Paths through a new cell or a loaded or rerouted net (slack in ps, '-' where there is no such path)", "",
              f"{'group':58s}{'mode':>6s}{'corner':>7s}{'setup':>9s}{'':>9s}{'hold':>9s}{'':>9s}",
              f"{'':58s}{'':6s}{'':7s}{'before':>9s}{'after':>9s}{'before':>9s}{'after':>9s}"]
    for key, (setup, hold) in new_rows.items():
        old_setup, old_hold = old_rows.get(key, ("-", "-"))
        label, mode, corner = key
        lines.append(f"{label:58s}{mode:>6s}{corner:>7s}{old_setup:>9s}{setup:>9s}{old_hold:>9s}{hold:>9s}")
        if slack(setup) is not None and slack(setup) < args.setup_margin:
            misses.append(f"{label}, {mode} {corner}: setup {setup} ps")
        if slack(hold) is not None and slack(hold) < args.hold_margin:
            misses.append(f"{label}, {mode} {corner}: hold {hold} ps")
    missing = sorted(set(old_rows) - set(new_rows))
    if missing:
        misses.append(f"{len(missing)} watched rows missing from the ECO's reports")

    lines.append("")
    lines += [f"FAIL {miss}" for miss in misses] or ["PASS every figure within its limit"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
