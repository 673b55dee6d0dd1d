"""Marks the ECO's cells (red circles) and the spare groups (yellow boxes) on a picture of the whole
die drawn at a known scale and centred in the image, and reduces it, with ImageMagick."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHANGE = re.compile(r"^(eco_saturation_|u_ring_output\.overflow_flag|u_ring_output\.saturation_event"
                    r"|u_control_pipe\.saturated_stage|u_register_port\.saturated)")
SPARE = re.compile(r"^(spare_\d+)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--image", required=True, type=Path, help="the full-size picture")
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--width", type=int, default=1000, help="width of the reduced picture")
    parser.add_argument("--convert", default="convert")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    size = subprocess.run(["identify", "-format", "%w %h", str(args.image)], capture_output=True, text=True, check=True)
    args.width_full, args.height_full = (int(value) for value in size.stdout.split())

    text = args.def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    left = (args.width_full - (die[2] - die[0]) / args.um_per_pixel) / 2
    bottom = (args.height_full - (die[3] - die[1]) / args.um_per_pixel) / 2

    def pixel(x, y):
        return left + (x - die[0]) / args.um_per_pixel, args.height_full - bottom - (y - die[1]) / args.um_per_pixel

    change = []
    groups = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text[start:end], re.M):
        name = match.group(1).replace("\\", "")
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        if CHANGE.match(name):
            change.append((x, y))
        spare = SPARE.match(name)
        if spare:
            groups.setdefault(spare.group(1), []).append((x, y))
    if not change or not groups:
        print(f"picture marks: {len(change)} cells of the change and {len(groups)} spare groups found", file=sys.stderr)
        return 1

    command = [args.convert, str(args.image), "-fill", "none", "-strokewidth", "6", "-stroke", "#ff2020"]
    for x, y in change:
        px, py = pixel(x, y)
        command += ["-draw", f"circle {px:.0f},{py:.0f} {px + 14:.0f},{py:.0f}"]
    command += ["-stroke", "#ffd000"]
    for points in groups.values():
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        x0, y0 = pixel(min(xs) - 2, max(ys) + 2)
        x1, y1 = pixel(max(xs) + 2, min(ys) - 2)
        command += ["-draw", f"rectangle {x0:.0f},{y0:.0f} {x1:.0f},{y1:.0f}"]
    command += ["-resize", f"{args.width}x", "-strip", "-colors", "64", str(args.out)]
    subprocess.run(command, check=True)
    print(f"picture marks: {len(change)} cells of the change, {len(groups)} spare groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
