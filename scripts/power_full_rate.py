#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

TILES = 8
STIMULI = ("workload", "full_rate")
TITLES = {"workload": "workload stream", "full_rate": "full rate"}
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Missing(Exception):
    pass


def text_of(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


# OPENROAD REPORTS
def read_total_w(path):
    """Internal, switching, leakage and total power of a report_power table, in watts."""
    lines = [line for line in text_of(path).splitlines() if line.startswith("Total")]
    if len(lines) != 1:
        raise Missing(f"{path}: {len(lines)} Total lines, not one")
    fields = lines[0].split()
    try:
        values = [float(field) for field in fields[1:5]]
    except ValueError:
        raise Missing(f"{path}: unparsed line '{lines[0]}'")
    if len(values) != 4 or abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-3):
        raise Missing(f"{path}: unparsed line '{lines[0]}'")
    return values


def read_annotation(path):
    text = text_of(path)
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    left = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not left:
        raise Missing(f"{path} has no SAIF or unannotated count")
    return int(annotated.group(1)), int(left.group(1))


def read_instances(path):
    """Each instance of a level: name, master, whether it is a block, its box in um and its power in watts."""
    rows = []
    lines = text_of(path).splitlines()
    if not lines or lines[0].split("\t")[0] != "instance":
        raise Missing(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 8:
                raise ValueError
            name, master, block = fields[0], fields[1], fields[2] == "1"
            x, y, width, height, watts = (float(field) for field in fields[3:])
        except ValueError:
            raise Missing(f"{path}: unparsed line '{line}'")
        rows.append((name, master, block, x, y, width, height, watts))
    if not rows:
        raise Missing(f"{path} lists no instance")
    return rows


def read_worst_nodes(folder, supply_v):
    """The worst node of each supply net in the top's sign-off drop files: drop in mV, place and instance."""
    worst = {}
    for net in ("VDD", "VSS"):
        lines = text_of(Path(folder) / f"{net}.voltage.csv").splitlines()
        if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise Missing(f"{folder}/{net}.voltage.csv has no header")
        best = None
        for line in lines[1:]:
            fields = line.split(",")
            try:
                volts = float(fields[5])
                drop = supply_v - volts if net == "VDD" else volts
                if best is None or drop > best[0]:
                    best = (drop, float(fields[3]), float(fields[4]), fields[0])
            except (ValueError, IndexError):
                raise Missing(f"{folder}/{net}.voltage.csv: unparsed line '{line}'")
        if best is None:
            raise Missing(f"{folder}/{net}.voltage.csv lists no node")
        worst[net] = (1e3 * best[0], *best[1:])
    return worst


# SIMULATION
def read_window(rtl_log, netlist_log):
    """The bench's verdict on the RTL, and the netlist run's errors, which may only be the scan outputs."""
    rtl = text_of(rtl_log).splitlines()
    verdicts = [line for line in rtl if line.startswith("BENCH ")]
    if verdicts[-1:] != ["BENCH PASS"] or "BENCH FAIL" in verdicts:
        raise Missing(f"{rtl_log}: the bench did not pass on the RTL")
    netlist = text_of(netlist_log).splitlines()
    if not any(line.startswith("POWER WINDOW first_valid_ps") for line in netlist):
        raise Missing(f"{netlist_log}: the netlist run did not reach its end")
    others = [line for line in netlist if line.startswith("ERROR") and not line.endswith("scan_out not 0")]
    if others:
        raise Missing(f"{netlist_log}: {others[0]}")


def read_duty(path, scope):
    """Duration and the share of it with each valid input high, from the SAIF's block scope."""
    duration = None
    depth = 0
    inside = False
    duties = {}
    with open(path) as handle:
        for line in handle:
            if duration is None:
                match = re.match(r"\(DURATION (\d+)\)", line)
                if match:
                    duration = int(match.group(1))
                continue
            if line.startswith("(INSTANCE "):
                depth += 1
                inside = depth == len(scope) and line.split()[1] == scope[-1]
                if depth > len(scope):
                    break
                continue
            match = re.match(r"\((smp_valid|ring_in_valid) \(T0 (\d+)\) \(T1 (\d+)\)", line)
            if inside and match:
                duties[match.group(1)] = int(match.group(3)) / duration
    if duration is None or len(duties) != 2:
        raise Missing(f"{path}: no duration or valid inputs in scope {'/'.join(scope)}")
    return duration, duties


# SIGN-OFF FIGURES
def read_signoff(path, names):
    try:
        figures = json.loads(text_of(path)).get("figures", {})
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}")
    absent = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise Missing(f"{path} has no {', '.join(absent)}")
    return figures


def read_stack(path):
    """The stacked drop report: supply, tile power, budget and the top and tile parts at each tile pin."""
    text = text_of(path)
    head = re.search(rf"^supply ({NUMBER}) V, tile power ({NUMBER}) mW, stacked budget ({NUMBER}) %$", text, re.M)
    rows = re.findall(rf"^(?:PASS|FAIL)  stack\.(u_tile_\d)\.(VDD|VSS) top ({NUMBER}) mV \(({NUMBER}) %\) \+ tile "
                      rf"({NUMBER}) % = ({NUMBER}) % of", text, re.M)
    if not head or len(rows) != 2 * TILES:
        raise Missing(f"{path}: {'no header' if not head else f'{len(rows)} tile rows of {2 * TILES}'}")
    stack = [(tile, net, float(top), float(tile_part), float(total)) for tile, net, _, top, tile_part, total in rows]
    return float(head.group(1)), float(head.group(3)), stack


def table(header, rows, left=(0,)):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{text:<{width}}" if index in left else f"{text:>{width}}"
                         for index, (text, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def main():
    parser = argparse.ArgumentParser(description="The block's power on the workload and at full rate, per level.")
    parser.add_argument("--stimulus", action="append", default=[], metavar="NAME=FOLDER", required=True)
    parser.add_argument("--tile-signoff", type=Path, required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top-signoff", type=Path, required=True, help="the top's sign-off report.json")
    parser.add_argument("--limits", type=Path, required=True, help="the top's limits, for the SRAM addition")
    parser.add_argument("--stack", type=Path, required=True, help="the stacked supply drop report of the sign-off runs")
    parser.add_argument("--top-ir", type=Path, required=True, help="the top's sign-off drop files (NET.voltage.csv)")
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    report = Report("power_full_rate", args.report)
    report.note("Essence-BF power at full rate, typical corner, from the final netlists of both levels")
    report.note("")
    for source in args.source:
        report.note(f"source: {source}")
    report.note("")

    # INPUTS
    folders = dict(entry.split("=", 1) for entry in args.stimulus)
    levels = {}
    for name in STIMULI:
        folder = Path(folders.get(name, f"no folder given for {name}"))
        try:
            read_window(folder / "rtl.log", folder / "netlist.log")
            duration, duties = read_duty(folder / "activity.saif", ("essence_bf_tb", "dut"))
            tile = read_total_w(folder / "bf_tile" / "power.rpt")
            top = read_total_w(folder / "essence_bf" / "power.rpt")
            instances = read_instances(folder / "essence_bf" / "instances.tsv")
            annotation = {level: read_annotation(folder / level / "annotation.rpt") for level in ("bf_tile", "essence_bf")}
        except Missing as error:
            report.fail(f"power.{name}.inputs", "missing", str(error))
            continue
        srams = [row for row in instances if row[2] and row[1].startswith("fakeram")]
        tiles = [row for row in instances if row[2] and row[1] == "bf_tile"]
        if len(tiles) != TILES or not srams:
            report.fail(f"power.{name}.blocks", f"{len(tiles)} tiles, {len(srams)} SRAMs")
            continue
        # The ring band lies east of the tiles and holds the SRAMs and the ring logic.
        band_edge = max(row[3] + row[5] for row in tiles)
        band = [row for row in instances if row[3] >= band_edge and not (row[2] and row[1] == "bf_tile")]
        levels[name] = {
            "duration_ns": duration / 1000.0, "duties": duties, "tile_mw": 1e3 * tile[3],
            "sram_liberty_mw": 1e3 * sum(row[7] for row in srams), "srams": len(srams),
            "tiles_in_top_mw": 1e3 * sum(row[7] for row in tiles),
            "own_mw": 1e3 * (top[3] - sum(row[7] for row in srams) - sum(row[7] for row in tiles)),
            "band_edge_um": band_edge, "band_mw": 1e3 * sum(row[7] for row in band),
            "band_srams": sum(1 for row in band if row[2]), "annotation": annotation,
        }

    try:
        tile_signoff = read_signoff(args.tile_signoff, ("power_mw", "ir_drop_pct"))
        top_signoff = read_signoff(args.top_signoff, ("power_mw", "macro_power_mw", "ir_drop_pct"))
        limits = tomllib.loads(text_of(args.limits))
        supply_v, budget_pct, stack = read_stack(args.stack)
        worst_nodes = read_worst_nodes(args.top_ir, supply_v)
    except (Missing, tomllib.TOMLDecodeError) as error:
        report.fail("power.signoff.inputs", "missing", str(error))
        return report.finish()
    sram_add_mw = limits.get("power", {}).get("macro_mw", {}).get("fakeram_256x128")
    top_limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(sram_add_mw, (int, float)) or not isinstance(top_limit_pct, (int, float)):
        report.fail("power.signoff.inputs", "missing", f"{args.limits} has no SRAM power or drop limit")
        return report.finish()
    if len(levels) != len(STIMULI):
        return report.finish()

    for entry in levels.values():
        entry["sram_add_mw"] = sram_add_mw * entry["srams"]
        entry["band_total_mw"] = entry["band_mw"] + sram_add_mw * entry["band_srams"]
        entry["block_mw"] = (TILES * entry["tile_mw"] + entry["tiles_in_top_mw"] + entry["own_mw"]
                             + entry["sram_liberty_mw"] + entry["sram_add_mw"])

    # SIGN-OFF BREAKDOWN
    # The top's macro figure holds the tiles at their own run's power and every SRAM at its Liberty
    # power plus the limits' addition; the rest of the top is its own cells.
    srams = levels["workload"]["srams"]
    signoff = {
        "tile_mw": tile_signoff["power_mw"], "block_mw": top_signoff["power_mw"], "sram_add_mw": sram_add_mw * srams,
        "own_mw": top_signoff["power_mw"] - top_signoff["macro_power_mw"],
    }
    signoff["sram_liberty_mw"] = (top_signoff["macro_power_mw"] - TILES * signoff["tile_mw"] - signoff["sram_add_mw"])

    # STIMULI
    report.note("Stimuli (the bench's workload run; the full-rate stimulus from model/gen_full_rate.py)")
    report.note("")
    rows = []
    for name, entry in levels.items():
        window = "sign-off window" if name == "workload" else "valid span, pipeline full"
        rows.append([TITLES[name], window, f"{entry['duration_ns']:.3f}",
                     f"{entry['duration_ns'] / 0.709:.0f}",
                     f"{100 * entry['duties']['smp_valid']:.1f}", f"{100 * entry['duties']['ring_in_valid']:.1f}"])
    for line in table(["stimulus", "activity window", "ns", "cycles", "smp_valid %", "ring_in_valid %"], rows, (0, 1)):
        report.note(line)
    report.note("")

    # POWER TABLE
    def figure(entry, key):
        return f"{entry[key]:.2f}"

    work, full = levels["workload"], levels["full_rate"]
    parts = [
        ("tile, each", "tile_mw", 1),
        ("tiles", "tile_mw", TILES),
        ("top's own cells", "own_mw", 1),
        ("SRAMs, Liberty", "sram_liberty_mw", 1),
        ("SRAMs, limits' addition", "sram_add_mw", 1),
        ("block", "block_mw", 1),
    ]
    rows = []
    for title, key, count in parts:
        rows.append([title, f"{count * signoff[key]:.2f}", f"{count * work[key]:.2f}", f"{count * full[key]:.2f}",
                     f"{full[key] / work[key]:.2f}" if work[key] else "-"])
    report.note("Power at TT (mW); the SRAMs take the limits' "
                f"{sram_add_mw} mW each on top of their Liberty power, as the sign-off counts them")
    report.note("")
    for line in table(["part", "sign-off", "workload", "full rate", "ratio"], rows):
        report.note(line)
    report.note("")

    # REPRODUCTION OF THE SIGN-OFF
    for title, key in (("tile", "tile_mw"), ("top_own_and_srams", None), ("block", "block_mw")):
        ours = work[key] if key else work["own_mw"] + work["sram_liberty_mw"]
        theirs = signoff[key] if key else signoff["own_mw"] + signoff["sram_liberty_mw"]
        off = 100 * (ours - theirs) / theirs
        verdict = report.ok if abs(off) <= args.tolerance_pct else report.fail
        verdict(f"power.reproduce.{title}", f"{ours:.2f} mW against {theirs:.2f} mW",
                f"{off:+.1f} %, within {args.tolerance_pct:g} %" if abs(off) <= args.tolerance_pct
                else f"{off:+.1f} %, beyond {args.tolerance_pct:g} %")
    for name, entry in levels.items():
        for level, (annotated, left) in entry["annotation"].items():
            share = annotated / (annotated + left) if annotated + left else 0.0
            item = f"power.{name}.{level}.annotated"
            (report.ok if left == 0 else report.fail)(item, f"{annotated} of {annotated + left} pins", f"{100 * share:.2f} %")
        low = {"workload": (0.95, 1.0), "full_rate": (0.999, 1.0)}[name]
        duty = entry["duties"]["smp_valid"]
        verdict = report.ok if low[0] <= duty <= low[1] else report.fail
        verdict(f"power.{name}.duty", f"{100 * duty:.1f} % of beats valid")
    report.ok("power.full_rate.block", f"{full['block_mw']:.2f} mW", f"{full['block_mw'] / work['block_mw']:.2f} times the workload")

    # SUPPLY DROP
    # Static drop is linear in the currents. The top's part at a tile's pins scales with the block's
    # current and the tile's own part with the tile's; every part at the tile's ratio bounds it.
    block_ratio = full["block_mw"] / work["block_mw"]
    tile_ratio = full["tile_mw"] / work["tile_mw"]
    upper_ratio = max(block_ratio, tile_ratio)
    report.note("")
    report.note(f"Static drop scaled from the sign-off runs by current (supply {supply_v:.3f} V): the top's part at a "
                f"tile's pins by the block's ratio {block_ratio:.2f}, the tile's own part by the tile's {tile_ratio:.2f}; "
                f"the bound takes {upper_ratio:.2f} for every part")
    report.note("")
    rows = []
    worst = (0.0, 0.0, None)
    for tile, net, top_pct, tile_pct, total in stack:
        scaled = top_pct * block_ratio + tile_pct * tile_ratio
        bound = (top_pct + tile_pct) * upper_ratio
        if scaled > worst[0]:
            worst = (scaled, bound, f"{tile}.{net}")
        rows.append([f"{tile}.{net}", f"{total:.3f}", f"{scaled:.3f}", f"{bound:.3f}"])
    for line in table(["tile pins", "sign-off %", "full rate %", "bound %"], rows):
        report.note(line)
    report.note("")
    over = "over" if worst[0] > budget_pct else "within"
    report.note(f"stacked: {worst[0]:.2f} % at {worst[2]}, bound {worst[1]:.2f} %, {over} the {budget_pct:.2f} % budget")
    band_ratio = full["band_total_mw"] / work["band_total_mw"]
    report.note(f"top alone, worst node of each net in the sign-off run; the ring band east of x = "
                f"{work['band_edge_um']:.1f} um draws {work['band_total_mw']:.2f} mW on the workload's stream and "
                f"{full['band_total_mw']:.2f} mW at full rate (ratio {band_ratio:.2f}), SRAMs with the limits' addition")
    report.note("")
    rows = []
    top_scaled = 0.0
    top_local = 0.0
    for net, (drop_mv, x, y, instance) in worst_nodes.items():
        share = 100 * drop_mv / 1e3 / supply_v
        where = "ring band" if x >= work["band_edge_um"] else "west of the band"
        top_scaled = max(top_scaled, share * block_ratio)
        top_local = max(top_local, share * band_ratio)
        rows.append([net, f"{x:.1f}, {y:.1f}", where, f"{share:.2f}", f"{share * band_ratio:.2f}",
                     f"{share * block_ratio:.2f}", f"{share * upper_ratio:.2f}"])
    for line in table(["net", "worst node (um)", "place", "sign-off %", "band %", "block %", "bound %"], rows, (0, 1, 2)):
        report.note(line)
    report.note("")
    report.note(f"top alone: {top_local:.2f} % at full rate by the band's ratio, {top_scaled:.2f} % by the block's, "
                f"against the top's {top_limit_pct:g} % limit")
    tile_scaled = tile_signoff["ir_drop_pct"] * tile_ratio
    report.note(f"tile alone: sign-off {tile_signoff['ir_drop_pct']:.2f} % on the workload's stream, {tile_scaled:.2f} % at full rate")
    report.note("")
    report.ok("drop.full_rate.estimate", f"stacked {worst[0]:.2f} %, top {top_local:.2f} to {top_scaled:.2f} %",
              "scaled by current")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
