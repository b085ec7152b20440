#!/usr/bin/env python3
"""Cell density by region of the north band"""

import argparse
import re
import struct
import sys
import zlib

import numpy

HALO_UM = 2.0
UNITS = ["u_req_in", "u_addr_gen", "u_lookup_xbar", "u_bank", "u_miss_table", "u_park", "u_result", "u_seg_table",
         "u_ctrl", "u_apb"]
COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (128, 128, 0), (0, 0, 128)]
CHANNELS = [("request", ("req_",)), ("result", ("res_",)), ("miss and fill", ("miss_", "fill_"))]
REGISTER = re.compile(r"^(SDF|DFF)")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            block = re.search(r"^\s*CLASS BLOCK", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"FAIL placement map: {path} has no rows")
    xs = [int(r[0]) / units for r in rows] + [(int(r[0]) + int(r[2]) * int(r[4])) / units for r in rows]
    ys = [int(r[1]) / units for r in rows]
    core = (min(xs), min(ys), max(xs), max(ys) + 0.27)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if placed:
            components.append((name.replace("\\", ""), master, int(placed.group(1)) / units,
                               int(placed.group(2)) / units, placed.group(3)))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if len(words) > 1 and words[0] == "-" and placed:
            pins[words[1].replace("\\", "")] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return core, components, pins


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image")
    parser.add_argument("--bin", type=float, default=4.32, help="bin side in um")
    parser.add_argument("--voltage", nargs="*", default=[], metavar="NET=CSV",
                        help="pin voltages of a supply net, whose drop is reported by region")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage of the voltage files")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--congestion-image", help="picture of the overflowing edges over the cell density")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    core, components, pins = read_def(args.def_file)
    missing = sorted({c[1] for c in components if c[1] not in sizes})
    if missing:
        sys.exit(f"FAIL placement map: no LEF size for {len(missing)} masters, such as {missing[0]}")

    # Macros and their halos
    macros = []
    for name, master, x, y, orient in components:
        width, height, block = sizes[master]
        if block:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((master, (x - HALO_UM, y - HALO_UM, x + width + HALO_UM, y + height + HALO_UM)))
    banks = [box for master, box in macros if master == "fakeram7_64x256"]
    parks = [box for master, box in macros if master == "fakeregfile_128x64"]
    if not banks:
        sys.exit("FAIL placement map: no bank macros")
    band_south = max(box[3] for box in banks)
    columns_east = max(box[2] for box in banks)
    park_north = max((box[3] for box in parks), default=core[1])

    # Regions
    # Each channel's end of the band runs under its pins and meets its neighbour halfway. The east strip lies
    # east of the last bank column, between the park register files and the band. Density is the area of the cells
    # whose centre lies in a region over its area outside the macros and their halos.
    regions = []
    for label, prefixes in CHANNELS:
        xs = [x for pin, (x, y) in pins.items() if pin.startswith(prefixes) and y > band_south]
        if not xs:
            sys.exit(f"FAIL placement map: no {label} pins on the north edge")
        regions.append((f"band, {label} end", [min(xs), band_south, max(xs), core[3]]))
    # The ends meet halfway between neighbouring channels, and the outer ends reach the core's edges.
    regions[0][1][0] = core[0]
    regions[-1][1][2] = core[2]
    for left, right in zip(regions, regions[1:]):
        middle = (left[1][2] + right[1][0]) / 2
        left[1][2] = right[1][0] = middle
    regions.append(("east strip above the park files", [columns_east, park_north, core[2], band_south]))
    regions.append(("north band", [core[0], band_south, core[2], core[3]]))
    regions.append(("core", list(core)))

    # Cell area by region and by bin
    columns = int((core[2] - core[0]) / args.bin) + 1
    rows = int((core[3] - core[1]) / args.bin) + 1
    cell_bins = numpy.zeros((rows, columns))
    free_bins = numpy.zeros((rows, columns))
    for j in range(rows):
        for i in range(columns):
            box = (core[0] + i * args.bin, core[1] + j * args.bin, core[0] + (i + 1) * args.bin,
                   core[1] + (j + 1) * args.bin)
            box = (box[0], box[1], min(box[2], core[2]), min(box[3], core[3]))
            free_bins[j, i] = max(0.0, (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, m) for _, m in macros))
    cell_area = [0.0] * len(regions)
    unit_area = {unit: [0.0] * len(regions) for unit in UNITS}
    registers = []
    for name, master, x, y, orient in components:
        width, height, block = sizes[master]
        if block or SKIP.match(master):
            continue
        cx, cy = x + width / 2, y + height / 2
        area = width * height
        i, j = int((cx - core[0]) / args.bin), int((cy - core[1]) / args.bin)
        if 0 <= i < columns and 0 <= j < rows:
            cell_bins[j, i] += area
        unit = next((u for u in UNITS if name.startswith(u)), None)
        for k, (_, box) in enumerate(regions):
            if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                cell_area[k] += area
                if unit and REGISTER.match(master):
                    unit_area[unit][k] += area
        if unit and REGISTER.match(master):
            registers.append((UNITS.index(unit), cx, cy))

    print(f"placement map: {args.def_file}")
    print(f"{'region':36} {'box (um)':>30} {'free um2':>9} {'cells um2':>9} {'density':>8}")
    for k, (label, box) in enumerate(regions):
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, m) for _, m in macros)
        density = 100.0 * cell_area[k] / free if free > 0 else 0.0
        print(f"{label:36} {box[0]:7.1f} {box[1]:7.1f} {box[2]:7.1f} {box[3]:7.1f} {free:9.0f} {cell_area[k]:9.0f} "
              f"{density:7.1f}%")
    print("registers by unit and region, um2:")
    for unit in UNITS:
        print(f"  {unit:14} " + " ".join(f"{value:8.0f}" for value in unit_area[unit]))
    for entry in args.voltage:
        net, path = entry.split("=", 1)
        worst = [0.0] * len(regions)
        total = [0.0] * len(regions)
        count = [0] * len(regions)
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("Instance,"):
            sys.exit(f"FAIL placement map: {path} is no voltage file")
        for line in lines[1:]:
            fields = line.split(",")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            drop = args.supply - volts if volts > args.supply / 2 else volts
            for k, (_, box) in enumerate(regions):
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    worst[k] = max(worst[k], drop)
                    total[k] += drop
                    count[k] += 1
        print(f"static drop on {net}, % of {args.supply:g} V (worst, mean):")
        for k, (label, _) in enumerate(regions):
            mean = total[k] / count[k] if count[k] else 0.0
            print(f"  {label:34} {100 * worst[k] / args.supply:5.2f} {100 * mean / args.supply:5.2f}")
    with numpy.errstate(divide="ignore", invalid="ignore"):
        density = numpy.where(free_bins > 0.5, cell_bins / free_bins, 0.0)
    print(f"bins of {args.bin:g} um: {int((density > 0.9).sum())} over 90%, {int((density > 0.8).sum())} over 80%, "
          f"highest {100 * density.max():.0f}%")

    # Congestion: each overflowing edge of the global route, in red by its overflow
    if args.congestion:
        with open(args.congestion) as handle:
            text = handle.read()
        edges = [(int(over), float(x0), float(y0), float(x1), float(y1)) for over, x0, y0, x1, y1 in re.findall(
            r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)]
        if text.count("violation type") != len(edges):
            sys.exit(f"FAIL placement map: {len(edges)} of {text.count('violation type')} congestion entries read")
        per_region = [0] * len(regions)
        for over, x0, y0, x1, y1 in edges:
            for k, (_, box) in enumerate(regions):
                if box[0] <= (x0 + x1) / 2 < box[2] and box[1] <= (y0 + y1) / 2 < box[3]:
                    per_region[k] += over
        print(f"congestion: {len(edges)} overflowing edges, {sum(e[0] for e in edges)} tracks over; by region: " +
              ", ".join(f"{label} {per_region[k]}" for k, (label, _) in enumerate(regions[:-2])))
        if args.congestion_image:
            scale = int(round(8.64 / args.bin))
            picture = numpy.zeros((rows * scale, columns * scale, 3), dtype=numpy.uint8)
            grey = numpy.kron((numpy.clip(density, 0, 1) * 110).astype(numpy.uint8),
                              numpy.ones((scale, scale), dtype=numpy.uint8))
            picture[:, :, 0] = picture[:, :, 1] = picture[:, :, 2] = grey
            blocked = numpy.kron((free_bins < 0.5 * args.bin * args.bin).astype(numpy.uint8),
                                 numpy.ones((scale, scale), dtype=numpy.uint8))
            picture[blocked == 1] = (20, 20, 90)
            for over, x0, y0, x1, y1 in edges:
                px = int(((x0 + x1) / 2 - core[0]) / args.bin * scale)
                py = int(((y0 + y1) / 2 - core[1]) / args.bin * scale)
                if 0 <= px < columns * scale and 0 <= py < rows * scale:
                    picture[max(0, py - 1):py + 2, max(0, px - 1):px + 2] = (255, max(0, 200 - 50 * over), 0)
            write_png(args.congestion_image, picture[::-1].copy())
            print(f"placement map: {args.congestion_image}, overflowing edges from yellow (1 track) to red")

    # Picture: density in grey (black is empty, light grey full), macros in dark blue, registers by unit
    if args.image:
        scale = int(round(8.64 / args.bin))
        image = numpy.zeros((rows * scale, columns * scale, 3), dtype=numpy.uint8)
        grey = (numpy.clip(density, 0, 1) * 110).astype(numpy.uint8)
        grey = numpy.kron(grey, numpy.ones((scale, scale), dtype=numpy.uint8))
        image[:, :, 0] = image[:, :, 1] = image[:, :, 2] = grey
        block = numpy.kron((free_bins < 0.5 * args.bin * args.bin).astype(numpy.uint8),
                           numpy.ones((scale, scale), dtype=numpy.uint8))
        image[block == 1] = (20, 20, 90)
        for unit, cx, cy in registers:
            px = int((cx - core[0]) / args.bin * scale)
            py = int((cy - core[1]) / args.bin * scale)
            if 0 <= px < columns * scale and 0 <= py < rows * scale:
                image[max(0, py - 1):py + 2, max(0, px - 1):px + 2] = COLOURS[unit]
        write_png(args.image, image[::-1].copy())
        print(f"placement map: {args.image}; registers by unit: " +
              ", ".join(f"{unit} {colour}" for unit, colour in zip(UNITS, COLOURS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
