#!/usr/bin/env python3
"""ECO summary"""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NO_FUNCTION = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    """Standard cells of a DEF with function: name -> (master, place)"""
    cells = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                name, master = fields[1].replace("\\", ""), fields[2]
                if not STANDARD_CELL.search(master) or NO_FUNCTION.match(master):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|LOCKED) \( (\S+) (\S+) \) (\S+)", line)
                cells[name] = (master, place.groups() if place else None)
    if not cells:
        sys.exit(f"FAIL eco summary: no cells in {path}")
    return cells


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("figure "):
                _, name, value = line.split()
                values[name] = float(value)
    if not values:
        sys.exit(f"FAIL eco summary: no figures in {path}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="timing reports of the frozen design")
    parser.add_argument("--after", nargs="+", required=True, help="timing reports of the ECO")
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--max-share", type=float, default=15.0, help="percent of frozen cells changed")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of SLVT cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, after = {}, {}
    for path in args.before:
        before.update(figures(path))
    for path in args.after:
        after.update(figures(path))
    frozen = components(args.frozen_def)
    final = components(args.final_def)
    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip()}

    # Count the changes against the frozen netlist
    added = sorted(set(final) - set(frozen))
    removed = sorted(set(frozen) - set(final))
    resized = sorted(name for name in set(final) & set(frozen) if final[name][0] != frozen[name][0])
    moved = sorted(name for name in set(final) & set(frozen) if final[name][1] != frozen[name][1])
    changed = len(added) + len(resized) + len(removed)
    share = 100.0 * changed / len(frozen)
    banned_left = sorted(name for name, (master, _) in final.items() if master in banned)
    slvt = 100.0 * sum(master.endswith("_SL") for master, _ in final.values()) / len(final)
    frozen_slvt = 100.0 * sum(master.endswith("_SL") for master, _ in frozen.values()) / len(frozen)

    # Write the table
    lines = ["ECO summary", "", f"{'figure':34s}{'frozen':>12s}{'ECO':>12s}"]
    misses = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for figure, unit in (("setup_wns", "ps"), ("setup_tns", "ps"), ("hold_wns", "ps"), ("hold_tns", "ps"),
                                 ("slew_violations", ""), ("cap_violations", "")):
                key = f"{figure}_{mode}_{corner}"
                if key not in after:
                    misses.append(f"{key} missing from the ECO reports")
                    continue
                label = f"{figure.replace('_', ' ')} {mode} {corner}" + (f" ({unit})" if unit else "")
                old = before.get(key, float("nan"))
                lines.append(f"{label:34s}{old:12.1f}{after[key]:12.1f}")
                if figure.endswith("wns") and after[key] < 0:
                    misses.append(f"{label} is {after[key]:.1f}")
                if figure.endswith("violations") and after[key] > 0:
                    misses.append(f"{label}: {after[key]:.0f}")
    for key, label in (("north_to_bank_setup_func_SS", "north band to banks func SS (ps)"),
                       ("bank_to_crossbar_setup_func_SS", "banks to crossbar func SS (ps)")):
        if key in after:
            lines.append(f"{label:34s}{before.get(key, float('nan')):12.1f}{after[key]:12.1f}")
    lines += ["",
              f"{'cells in the frozen netlist':34s}{len(frozen):12d}",
              f"{'cells in the ECO netlist':34s}{len(final):12d}",
              f"{'cells added':34s}{len(added):12d}",
              f"{'cells resized':34s}{len(resized):12d}",
              f"{'cells removed':34s}{len(removed):12d}",
              f"{'cells moved':34s}{len(moved):12d}",
              f"{'changed share (%)':34s}{share:12.2f}   limit {args.max_share:.0f}",
              f"{'SLVT share (%)':34s}{slvt:12.2f}   frozen {frozen_slvt:.2f}, limit {args.max_slvt:.0f}",
              f"{'banned instances left':34s}{len(banned_left):12d}"]
    if share >= args.max_share:
        misses.append(f"{share:.2f}% of the frozen cells changed")
    if slvt > args.max_slvt:
        misses.append(f"SLVT share {slvt:.2f}%")
    if banned_left:
        misses.append(f"banned instances left: {' '.join(banned_left[:20])}")
    if moved:
        lines += ["", "Moved cells: " + " ".join(moved[:50])]
    if removed:
        lines += ["", "Removed cells: " + " ".join(removed[:50])]
    lines.append("")
    lines += [f"FAIL {miss}" for miss in misses] or ["PASS every figure within its limit"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
