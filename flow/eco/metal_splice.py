#!/usr/bin/env python3
"""Splice the metal-only change's routed nets into the released DEF."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end + 1


def net_entries(body):
    entries = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        if line.startswith("    - "):
            current = line.split()[1]
            order.append(current)
            entries[current] = line
        elif current is None:
            raise ValueError(f"unparsed line in NETS: {line.strip()}")
        else:
            entries[current] += line
    return order, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--change", required=True, help="DEF written after routing the changed nets")
    parser.add_argument("--nets", required=True, help="kind and name of each changed net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    released = open(args.released).read()
    change = open(args.change).read()
    kinds = {}
    for line in open(args.nets):
        kind, name = line.split()
        kinds[name] = kind

    # Cells, pins and rows must come through the routing session unchanged.
    for name in ("COMPONENTS", "PINS"):
        start, end = section(released, name)
        other_start, other_end = section(change, name)
        if released[start.start():end] != change[other_start.start():other_end]:
            sys.exit(f"metal splice: {name} differ between the released DEF and the routed change")

    start, end = section(released, "NETS")
    order, entries = net_entries(released[start.end():end])
    other_start, other_end = section(change, "NETS")
    _, routed = net_entries(change[other_start.end():other_end])

    missing = [name for name in kinds if name not in routed]
    if missing:
        sys.exit(f"metal splice: not in the routed change: {' '.join(missing)}")
    for name, kind in kinds.items():
        if "+ ROUTED" not in routed[name]:
            sys.exit(f"metal splice: {name} has no routing in the routed change")
        if (kind == "new") == (name in entries):
            sys.exit(f"metal splice: {name} is marked {kind}")
        entries[name] = routed[name]
    order += sorted(name for name, kind in kinds.items() if kind == "new")

    body = "".join(entries[name] for name in order)
    header = f"NETS {len(order)} ;\n"
    with open(args.out, "w") as handle:
        handle.write(released[:start.start()] + header + body + released[end:])
    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    print("metal splice: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
