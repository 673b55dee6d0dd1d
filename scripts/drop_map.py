#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE_STEPS = [(0.0, (20, 20, 90)), (0.25, (30, 110, 200)), (0.5, (40, 180, 90)), (0.75, (240, 210, 40)),
               (1.0, (220, 40, 30))]
BLOCK_MASTERS = ("bf_tile", "fakeram_256x128")


class Missing(Exception):
    pass


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE_STEPS, SCALE_STEPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE_STEPS[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# LAYOUT OUTLINE
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Missing(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    blocks = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if match.group(2) in BLOCK_MASTERS:
            blocks.append((match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale))
    return die_box, blocks


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="A picture of a supply net's static drop at the cells' pins.")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of a drop analysis")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of blocks to outline")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--full-scale-pct", type=float, default=2.0, help="drop shown at the top of the scale")
    parser.add_argument("--pixels-per-um", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), blocks = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    width = int((x1 - x0) * args.pixels_per_um) + 1
    height = int((y1 - y0) * args.pixels_per_um) + 1
    worst = [0.0] * (width * height)
    seen = [False] * (width * height)
    count = 0
    with open(args.voltage) as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                raise SystemExit(f"drop_map: unparsed line in {args.voltage}: {row}")
            drop = volts if args.ground else args.supply - volts
            col = min(width - 1, max(0, int((x - x0) * args.pixels_per_um)))
            line = min(height - 1, max(0, int((y1 - y) * args.pixels_per_um)))
            index = line * width + col
            worst[index] = max(worst[index], drop)
            seen[index] = True
            count += 1
    if count == 0:
        raise SystemExit(f"drop_map: no pins in {args.voltage}")

    # Each pixel without a pin takes the worst of its neighbours within 2 pixels, so rows read as areas
    full_scale = args.full_scale_pct / 100.0 * args.supply
    pixels = [(0, 0, 0)] * (width * height)
    for line in range(height):
        for col in range(width):
            best = None
            for dy in (0, -1, 1, -2, 2):
                for dx in (0, -1, 1, -2, 2):
                    yy, xx = line + dy, col + dx
                    if 0 <= yy < height and 0 <= xx < width and seen[yy * width + xx]:
                        value = worst[yy * width + xx]
                        best = value if best is None else max(best, value)
            if best is not None:
                pixels[line * width + col] = colour(best / full_scale)

    # Block outlines in white
    for master, bx, by in blocks:
        if master not in sizes:
            continue
        bw, bh = sizes[master]
        left, right = int((bx - x0) * args.pixels_per_um), int((bx + bw - x0) * args.pixels_per_um)
        top, bottom = int((y1 - by - bh) * args.pixels_per_um), int((y1 - by) * args.pixels_per_um)
        for col in range(max(0, left), min(width, right + 1)):
            for line in (top, bottom):
                if 0 <= line < height:
                    pixels[line * width + col] = (255, 255, 255)
        for line in range(max(0, top), min(height, bottom + 1)):
            for col in (left, right):
                if 0 <= col < width:
                    pixels[line * width + col] = (255, 255, 255)

    # Scale bar under the layout, from no drop on the left to the full scale on the right
    bar = 12
    for line in range(bar):
        pixels.extend(colour(col / (width - 1)) if line >= 3 else (0, 0, 0) for col in range(width))
    height += bar

    write_png(args.out, pixels, width, height)
    print(f"drop_map: {count} pins, worst {1000 * max(worst):.2f} mV ({100 * max(worst) / args.supply:.2f}%), "
          f"full scale {args.full_scale_pct}%, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
