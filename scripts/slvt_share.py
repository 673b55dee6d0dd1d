#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

SLVT_LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap cells hold no logic and are left out, as macros are.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count_cells(path):
    flavours = Counter()
    declared = None
    listed = 0
    inside = False
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if not inside:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line)
        if not match:
            continue
        listed += 1
        master = match.group(2)
        if PHYSICAL.match(master):
            flavours["physical"] += 1
        elif flavour := FLAVOUR.search(master):
            flavours[flavour.group(1)] += 1
        else:
            flavours["macro"] += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if listed != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} cells, {listed} were read")
    return flavours


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level.")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("slvt_share", arguments.report)
    if not arguments.level:
        report.fail("slvt.levels", "none", "no level was named")
    for entry in arguments.level:
        name, _, path = entry.partition("=")
        item = f"slvt.{name}"
        report.note(f"{name}: {path}")
        if not Path(path).is_file():
            report.fail(item, "not read", f"{path} is missing")
            continue
        try:
            flavours = count_cells(path)
        except ValueError as error:
            report.fail(item, "not read", str(error))
            continue
        cells = flavours["R"] + flavours["L"] + flavours["SL"]
        report.note(f"{name}: {cells} cells (R {flavours['R']}, L {flavours['L']}, SL {flavours['SL']}), "
                    f"{flavours['macro']} macros and {flavours['physical']} taps, fill and decap left out")
        if cells == 0:
            report.fail(item, "no cells", f"{path} lists no standard cells")
            continue
        share = 100.0 * flavours["SL"] / cells
        figure = f"{share:5.1f} %"
        detail = f"{flavours['SL']} of {cells} cells, limit {SLVT_LIMIT_PCT:.0f} %"
        if share <= SLVT_LIMIT_PCT:
            report.ok(item, figure, detail)
        else:
            report.fail(item, figure, detail)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
