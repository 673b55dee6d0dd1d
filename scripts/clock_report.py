#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Design, NetlistError, read_lef_masters, read_verilog  # noqa: E402
from report_lines import Report  # noqa: E402
from timing_reports import ReportError, read_summary  # noqa: E402

# LIMITS
# Skew within a level: 5% of the 709 ps period. Between the trees: the crossing budgets leave 20 ps for the
# clock between the top's tree and a tile's, so each tile's registers must arrive within 20 ps of the top's.
LEVEL_SKEW_LIMIT_PS = 35.0
TREE_OFFSET_LIMIT_PS = 20.0
FLAT_SKEW_LIMIT_PS = LEVEL_SKEW_LIMIT_PS + TREE_OFFSET_LIMIT_PS

# The SRAM's and the tile abstract's clock pins are not marked as clocks in their LEFs.
MACRO_CLOCK_PINS = {"fakeram_256x128": ["clk"], "bf_tile": ["clk"]}
FLOP = re.compile(r"^(DFF|SDF)")
TILE_PREFIX = re.compile(r"^(u_tile_\d+)/")


def clock_tree(netlist, top, masters):
    """Cells between the clk port and the clock pins it reaches, and those pins."""
    design = Design(read_verilog([netlist]), masters, top)
    if "clk" not in design.inputs:
        raise NetlistError(f"{netlist}: {top} has no clk port")
    buffers = set()
    sinks = 0
    nets = [design.inputs["clk"]]
    seen = set(nets)
    while nets:
        net = nets.pop()
        sinks += len(design.clock_loads.get(net, ()))
        for cell, _ in design.loads.get(net, ()):
            if cell.master.is_register or id(cell) in buffers:
                continue
            buffers.add(id(cell))
            for _, out in cell.outputs:
                if out not in seen:
                    seen.add(out)
                    nets.append(out)
    return len(buffers), sinks


def read_arrivals(path):
    """{pin: (master, early, late)} from a session's arrival list."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            arrivals[words[0]] = (words[1], float(words[2]), float(words[3]))
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
    if not arrivals:
        raise ReportError(f"{path} lists no clock pins")
    return arrivals


def spread(arrivals):
    """Mean, least and largest arrival over the flops, each taken midway between early and late."""
    means = [(early + late) / 2 for master, early, late in arrivals if FLOP.match(master)]
    if not means:
        raise ReportError("no flop clock pins")
    return statistics.fmean(means), min(means), max(means), len(means)


def level_items(report, name, arrivals, source):
    mean, least, largest, count = spread(arrivals)
    skew = largest - least
    report.ok(f"clock.{name}.insertion", f"{mean:7.1f} ps",
              f"mean over {count} flops, {least:.1f} to {largest:.1f} ps from the {source}")
    figure = f"{skew:7.1f} ps"
    detail = f"largest minus least arrival, limit {LEVEL_SKEW_LIMIT_PS:.0f} ps"
    if skew <= LEVEL_SKEW_LIMIT_PS:
        report.ok(f"clock.{name}.skew", figure, detail)
    else:
        report.fail(f"clock.{name}.skew", figure, detail)
    return mean


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay per level and across the levels.")
    parser.add_argument("--tree", action="append", default=[], metavar="NAME=MODULE:NETLIST",
                        help="a level's netlist, searched for its clock tree")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tile-session", required=True, help="the tile's own timing session")
    parser.add_argument("--flat-session", required=True, help="the flat timing session with propagated clocks")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("clock", arguments.report)
    trees = {}
    try:
        masters = read_lef_masters(arguments.lef, MACRO_CLOCK_PINS)
    except OSError as error:
        masters = {}
        report.fail("clock.views", "not read", str(error))
    for entry in arguments.tree:
        name, _, rest = entry.partition("=")
        top, _, netlist = rest.partition(":")
        report.note(f"{name}: {netlist}")
        try:
            buffers, sinks = clock_tree(netlist, top, masters)
        except (NetlistError, OSError) as error:
            report.fail(f"clock.{name}.tree", "not read", str(error))
            trees[name] = False
            continue
        trees[name] = buffers > 0
        if buffers:
            report.ok(f"clock.{name}.tree", f"{buffers} cells",
                      f"between clk and the first {sinks} clock pins (flops, clock gates, macros)")
        else:
            report.fail(f"clock.{name}.tree", "no clock tree",
                        f"clk reaches {sinks} clock pins with no buffer, in {netlist}")

    if trees.get("tile"):
        try:
            read_summary(Path(arguments.tile_session) / "summary.txt")
            arrivals = read_arrivals(Path(arguments.tile_session) / "clock_arrivals.txt")
            level_items(report, "tile", arrivals.values(), "tile's clk port")
        except ReportError as error:
            report.fail("clock.tile.skew", "not measured", str(error))
    else:
        report.fail("clock.tile.skew", "not measured", "no clock tree in the tile")

    if not (trees.get("tile") and trees.get("top")):
        report.fail("clock.top.skew", "not measured", "no clock tree at the top" if not trees.get("top")
                    else "no clock tree in the tile")
        report.fail("clock.flat.skew", "not measured", "the flat clock needs a tree at both levels")
        sys.exit(report.finish())

    try:
        read_summary(Path(arguments.flat_session) / "summary.txt")
        arrivals = read_arrivals(Path(arguments.flat_session) / "clock_arrivals.txt")
        groups = {}
        for pin, value in arrivals.items():
            match = TILE_PREFIX.match(pin)
            groups.setdefault(match.group(1) if match else "top", []).append(value)
        top_mean = level_items(report, "top", groups.pop("top", []), "top's clk port")
        for tile in sorted(groups):
            ports = [early for master, early, late in groups[tile] if master == "port"]
            mean, least, largest, count = spread(groups[tile])
            offset = mean - top_mean
            figure = f"{offset:+7.1f} ps"
            detail = (f"mean flop arrival {mean:.1f} ps against the top's {top_mean:.1f} ps, clock pin at "
                      f"{ports[0] if ports else float('nan'):.1f} ps, limit {TREE_OFFSET_LIMIT_PS:.0f} ps")
            if abs(offset) <= TREE_OFFSET_LIMIT_PS:
                report.ok(f"clock.{tile}.offset", figure, detail)
            else:
                report.fail(f"clock.{tile}.offset", figure, detail)
        tile_flops = [value for tile in groups.values() for value in tile]
        mean, least, largest, count = spread(tile_flops)
        report.ok("clock.flat.insertion", f"{mean:7.1f} ps",
                  f"mean over {count} tile flops, {least:.1f} to {largest:.1f} ps from the top's clk port")
        mean, least, largest, count = spread(arrivals.values())
        figure = f"{largest - least:7.1f} ps"
        detail = (f"{count} flops of both levels, {least:.1f} to {largest:.1f} ps from the top's clk port, "
                  f"limit {FLAT_SKEW_LIMIT_PS:.0f} ps")
        if largest - least <= FLAT_SKEW_LIMIT_PS:
            report.ok("clock.flat.skew", figure, detail)
        else:
            report.fail("clock.flat.skew", figure, detail)
    except ReportError as error:
        report.fail("clock.flat.skew", "not measured", str(error))
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
