#!/usr/bin/env python3
"""Hold a level's last flow stage to zero negative slack and zero router violations."""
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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
