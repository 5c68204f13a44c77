#!/usr/bin/env python3
# ==============================================================================
# floorplan_map.py  Placement and congestion picture of a DEF
# ==============================================================================
"""Draw a placed or routed DEF as a PNG: cell density in grey, SRAMs in blue
with their 2 um halos, slice regions in green and, where a global-route
congestion report is given, each overflowing gcell in red. Where a list of
changes is given (lines "added NAME MASTER"), each added cell is drawn in
magenta, at least 1.5 um wide so that it shows."""

import argparse
import re
import struct
import sys
import zlib

SCALE = 4          # pixels per um
HALO_UM = 2.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    regions = []
    block = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)
    for line in (block.group(1).split(";") if block else []):
        name = re.search(r"- (\S+)", line)
        for box in re.findall(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", line):
            regions.append((name.group(1), [int(v) / units for v in box]))
    components = []
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in block.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, regions, components


def read_congestion(path):
    cells = []
    overflow = 0
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            overflow = int(match.group(1))
        match = re.search(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)", line)
        if match:
            cells.append(([float(v) for v in match.groups()], overflow))
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--highlight", help="list of changes whose added cells are drawn")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, regions, components = read_def(args.def_file)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    bins_x, bins_y = int(die[2]) + 1, int(die[3]) + 1
    area = [0.0] * (bins_x * bins_y)
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"floorplan_map: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((x, y, x + w, y + h))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column, row = int(x + w / 2), int(y + h / 2)
        if 0 <= column < bins_x and 0 <= row < bins_y:
            area[row * bins_x + column] += w * h

    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, color, outline=False):
        c0, r0 = max(0, int(x0 * SCALE)), max(0, int(y0 * SCALE))
        c1, r1 = min(width - 1, int(x1 * SCALE)), min(height - 1, int(y1 * SCALE))
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                if outline and r0 < row < r1 and c0 < column < c1:
                    continue
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(color)

    # Grey from white (empty) to dark (full) by the cell area of each um2
    for index, used in enumerate(area):
        if used:
            shade = 245 - int(185 * min(1.0, used))
            x, y = index % bins_x, index // bins_x
            paint(x, y, x + 1 - 1.0 / SCALE, y + 1 - 1.0 / SCALE, (shade, shade, shade))
    for _, (x0, y0, x1, y1) in regions:
        paint(x0, y0, x1, y1, (0, 150, 0), outline=True)
    for x0, y0, x1, y1 in macros:
        paint(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM, (120, 160, 230), outline=True)
        paint(x0, y0, x1, y1, (40, 70, 170))
    total = 0
    if args.congestion:
        for (x0, y0, x1, y1), overflow in read_congestion(args.congestion):
            paint(x0 - 1, y0 - 1, x1 + 1, y1 + 1, (230, 0, 0) if overflow > 1 else (255, 110, 0))
            total += overflow
    added = []
    if args.highlight:
        names = {line.split()[1] for line in open(args.highlight) if line.split()[:1] == ["added"]}
        boxes = {name: (x, y, master) for name, master, x, y, _ in components}
        missing = sorted(names - set(boxes))
        if missing:
            sys.exit(f"floorplan_map: {len(missing)} added cells are not in the DEF, first {missing[0]}")
        for name in sorted(names):
            x, y, master = boxes[name]
            w, h = sizes[master]
            cx, cy = x + w / 2, y + h / 2
            half_w, half_h = max(w, 1.5) / 2, max(h, 1.5) / 2
            paint(cx - half_w, cy - half_h, cx + half_w, cy + half_h, (220, 0, 200))
            added.append(name)
    paint(die[0], die[1], die[2], die[3], (0, 0, 0), outline=True)
    write_png(args.png_file, width, height, pixels)
    print(f"{args.png_file}: {len(components)} components, {len(macros)} SRAMs, "
          f"{len(regions)} slice regions" + (f", overflow {total} tracks" if args.congestion else "")
          + (f", {len(added)} added cells" if args.highlight else ""))


if __name__ == "__main__":
    main()
