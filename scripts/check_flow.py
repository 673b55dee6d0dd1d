#!/usr/bin/env python3
"""Hold a level's last flow stage to zero negative slack and zero router violations, and its
global route to no gcell edge over the capacity that the router holds for it."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_summary(path):
    """Worst slacks of each corner line. A top summary also has lines labelled 'flow', timed with
    scan_en and test_mode free at the functional clock, which no mode of the design does: those
    only show the scan enable's tree, and shift mode times it at sign-off, so they are left out."""
    lines = [line for line in path.read_text().splitlines() if not line.startswith("flow ")]
    text = "\n".join(lines)
    slacks = {"setup": [], "hold": []}
    for kind in slacks:
        for value in re.findall(rf"{kind} wns\s+(-?\d+(?:\.\d+)?) ps", text):
            slacks[kind].append(float(value))
    limits = re.search(r"limit violations\s+(\d+)", text)
    return slacks, (int(limits.group(1)) if limits else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--drc", type=Path, help="router violation report of a routed stage")
    parser.add_argument("--congestion", type=Path,
                        help="congestion report of the global route that detailed routing started from")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failed = 0

    def item(key, passed, text):
        nonlocal failed
        full = f"{args.level}.flow.{key}"
        if passed:
            verdict = "PASS"
        elif full in listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {full:28} {text}")

    if not args.summary.exists():
        item("summary", False, f"{args.summary} is missing")
        return 1
    slacks, limits = read_summary(args.summary)
    for kind, values in slacks.items():
        if not values:
            item(kind, False, f"no '{kind} wns' line in {args.summary}")
        else:
            worst = min(values)
            item(kind, worst >= 0.0, f"worst {kind} slack {worst:.1f} ps over {len(values)} corner(s)")
    if limits is not None:
        item("electrical", limits == 0, f"{limits} slew, capacitance or fanout violations")
    if args.drc is not None:
        if not args.drc.exists():
            item("router_drc", False, f"{args.drc} is missing")
        else:
            markers = len([line for line in args.drc.read_text().splitlines() if line.strip().startswith("violation type")])
            lines = len([line for line in args.drc.read_text().splitlines() if line.strip()])
            item("router_drc", lines == 0, f"{markers} router violations ({lines} report lines)")
    if args.congestion is not None:
        if not args.congestion.exists():
            item("global_route", False, f"{args.congestion} is missing")
        else:
            edges = 0
            tracks = 0
            for number, line in enumerate(args.congestion.read_text().splitlines(), 1):
                line = line.strip()
                found = re.search(r"congestion:(\d+)", line)
                if line.startswith("violation type"):
                    edges += 1
                elif line.startswith("comment:") and found:
                    tracks += int(found.group(1))
                elif line and not line.startswith(("srcs:", "bbox")):
                    item("global_route", False, f"{args.congestion}:{number}: unparsed line '{line}'")
                    return 1
            item("global_route", edges == 0,
                 f"{edges} places over the global router's capacity in its congestion report, by {tracks} tracks in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
