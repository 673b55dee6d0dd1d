"""Draws the metal-only change on a picture of an area of the top: the used spare cells (red
outlines), the wires of the change's new nets (cyan) and of the released nets that it connects
(orange), and reduces the picture with ImageMagick."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?")


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path, help="kind and name of each net of the change")
    parser.add_argument("--change", required=True, type=Path, help="the change's pin table")
    parser.add_argument("--lef", action="append", type=Path, default=[])
    parser.add_argument("--image", required=True, type=Path)
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um, as drawn")
    parser.add_argument("--um-per-pixel", type=float, required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--convert", default="convert")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    x0, y0, x1, y1 = (float(value) for value in args.area.split())
    size = subprocess.run(["identify", "-format", "%w %h", str(args.image)], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    scale_x, scale_y = width / (x1 - x0), height / (y1 - y0)

    def pixel(x, y):
        return (x - x0) * scale_x, height - (y - y0) * scale_y

    text = args.def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = cell_sizes(args.lef)
    used = sorted({line.split("\t")[0] for line in args.change.read_text().splitlines()
                   if line.startswith("spare_")})
    command = [args.convert, str(args.image), "-fill", "none", "-strokewidth", "3"]

    # Wires of the change's nets
    kinds = dict(line.split()[::-1] for line in args.nets.read_text().splitlines() if line.strip())
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = 0
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in kinds:
            continue
        colour = "#00e0ff" if kinds[name] == "new" else "#ff9000"
        for match in WIRE.finditer(entry):
            ax, ay = int(match.group(2)), int(match.group(3))
            bx = ax if match.group(4) in (None, "*") else int(match.group(4))
            by = ay if match.group(5) in (None, "*") else int(match.group(5))
            (px, py), (qx, qy) = pixel(ax / units, ay / units), pixel(bx / units, by / units)
            command += ["-stroke", colour, "-draw", f"line {px:.0f},{py:.0f} {qx:.0f},{qy:.0f}"]
            segments += 1

    # Used spare cells
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    marked = 0
    command += ["-stroke", "#ff2020", "-strokewidth", "5"]
    for name in used:
        match = re.search(rf"^\s*- {re.escape(name)} (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", components, re.M)
        if not match or match.group(1) not in sizes:
            print(f"picture marks: no place or size for {name}", file=sys.stderr)
            return 1
        cell_width, cell_height = sizes[match.group(1)]
        left, bottom = int(match.group(2)) / units, int(match.group(3)) / units
        (px, py), (qx, qy) = pixel(left, bottom + cell_height), pixel(left + cell_width, bottom)
        command += ["-draw", f"rectangle {px:.0f},{py:.0f} {qx:.0f},{qy:.0f}"]
        marked += 1
    command += ["-resize", f"{args.width}x", "-strip", "-colors", "128", str(args.out)]
    subprocess.run(command, check=True)
    print(f"picture marks: {marked} used spare cells, {segments} wire segments of {len(kinds)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
