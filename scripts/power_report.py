#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from change_list import ChangeListError, used_spares  # noqa: E402
from report_lines import Report  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage")
RUN_FIGURES = ("setup_slack_ns", "hold_slack_ns", "placed_cells", "cell_area_um2", "utilisation_pct")
KINDS = ("clock tree", "registers", "clock gates", "repair", "logic", "spare", "macros", "tiles", "physical")
TOLERANCE_MW = 0.01
# An unused spare is tied on every input, so any internal or switching power at all marks a spare
# that a change connects but its list leaves out.
SPARE_DYNAMIC_MW = 1e-9

# CELL CLASSES
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SRAM = re.compile(r"^fakeram")

# INSTANCE NAMES
# The tree builder's buffers and dummy loads, and the top's own trunk, tile H, delay line, taps and
# the balancing buffers ahead of them.
TREE = re.compile(r"^(clkbuf_|clkload\d|clk_(root|spine|tiles?|line|trunk|column|west|gate|band|sram)(_|$))")
# Repair, hold and port buffers of the placer, tree and ECO stages, the ECO's buffers beside detoured drivers and beside tile outputs
# on long wires to ports, the scan port buffers and the drivers that register cloning puts in front of a register's loads.
REPAIR = re.compile(r"^(hold|rebuffer|input|output|load_slew|split|wire)\d+$|slow_driver_\d+$|_detour_\d+$|_tile_output_\d+$"
                    r"|^scan_port_buffer_\d+$"
                    r"|_(buffer|inverter)\d+$")
SYNTHESIZED = re.compile(r"^_\d+_$")
# Logic that the timing repair rebuilt in place of synthesized cones.
REMAPPED = re.compile(r"^remap\d+$")
# The ECO's cells: the change's gates, the copies of the clamp gates and the inverters of its local
# taps (its registers keep their RTL names), and the spare-cell groups with their tie cells.
CHANGE = re.compile(r"^eco_saturation_")
SPARE = re.compile(r"^spare_\d+_")
INDEXED = re.compile(r"^(.+?)(\[\d+\]|_\d+)$")


class Missing(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise Missing(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}")
    figures = report.get("figures", {})
    absent = [name for name in ("power_mw", *RUN_FIGURES) if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise Missing(f"{path} has no {', '.join(absent)}")
    return report


def read_instances(path):
    if not path.exists():
        raise Missing(f"{path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise Missing(f"{path} is empty")
        absent = [name for name in COLUMNS if name not in header]
        if absent:
            raise Missing(f"{path} has no column {', '.join(absent)}")
        where = [header.index(name) for name in COLUMNS]
        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields of {len(header)}")
                name, cell, *watts = (row[index] for index in where)
                internal, switching, leakage, total = (float(value) * 1000.0 for value in watts)
                # Internal power can be slightly negative where a cell's Liberty tables dip below zero.
                if not name or not cell or not all(math.isfinite(value) for value in (internal, switching, leakage)):
                    raise ValueError("empty name or cell, or power not a number")
                if abs(internal + switching + leakage - total) > 1e-6 * max(1.0, abs(total)):
                    raise ValueError("total is not the sum of its parts")
            except ValueError as error:
                raise Missing(f"{path}:{reader.line_num}: unparsed line ({error}): {' '.join(row)[:120]}")
            rows.append({"name": name, "cell": cell, "internal": internal, "switching": switching,
                         "leakage": leakage, "total": total})
    if not rows:
        raise Missing(f"{path} lists no instance")
    return rows


def read_def(path, report):
    """Masters of the components and pins of the nets, once the DEF is shown to be the one the
    sign-off run read."""
    if not path.exists():
        raise Missing(f"{path} is missing")
    data = path.read_bytes()
    listed = {name: digest for name, digest in report.get("inputs", {}).items() if Path(name).name == path.name}
    if not listed:
        raise Missing(f"report.json lists no input named {path.name}")
    digest = hashlib.sha256(data).hexdigest()
    if digest not in listed.values():
        raise Missing(f"{path} is not the {', '.join(listed)} that the sign-off run read")

    masters = {}
    nets = {}
    section = None
    net = None
    for line in data.decode(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                nets[net] = []
                words = words[2:]
            elif words[0].startswith("+") or net is None:
                net = None
                continue
            for index, word in enumerate(words):
                if word.startswith("+") or word == ";":
                    net = None
                    break
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
    if not masters or not nets:
        raise Missing(f"{path}: no COMPONENTS or NETS section")
    return masters, nets


def gated_registers(registers, masters, nets):
    """Registers whose clock pin is driven by a clock gate, through buffers and inverters only."""
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def driver(net):
        for inst, pin in nets.get(net, ()):
            master = masters.get(inst, "")
            if inst == "PIN":
                return "port", None
            if GATE.match(master) and pin == "GCLK":
                return "gate", None
            if BUFFER.match(master) and pin == "Y":
                return "buffer", net_of.get((inst, "A"))
            if pin in ("Y", "Q", "QN", "CON", "SN", "H", "L"):
                return "cell", None
        return None, None

    gated = set()
    for name in registers:
        net = net_of.get((name, "CLK"))
        if net is None:
            raise Missing(f"clock pin of {name} is on no net of the DEF")
        seen = set()
        while True:
            kind, upstream = driver(net)
            if kind is None:
                raise Missing(f"clock net {net} of {name} has no driver in the DEF")
            if kind != "buffer":
                break
            if upstream is None or upstream in seen:
                raise Missing(f"clock net {net} of {name} has a buffer with no input net, or a loop")
            seen.add(net)
            net = upstream
        if kind == "gate":
            gated.add(name)
    return gated


def classify(name, cell, levels, used=()):
    """Kind of an instance, or None where no rule holds. Spare cells that a change uses are logic."""
    if cell in levels:
        return "tiles"
    if SRAM.match(cell):
        return "macros"
    if not STANDARD_CELL.search(cell):
        return None
    if PHYSICAL.match(cell):
        return "physical"
    if name in used:
        return "logic"
    if SPARE.match(name):
        return "spare"
    if CHANGE.match(name):
        return "logic"
    if GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if TREE.match(name):
        return "clock tree" if BUFFER.match(cell) else None
    if REPAIR.search(name):
        return "repair" if BUFFER.match(cell) else None
    # A buffer or inverter must be a synthesized one or carry a repair or tree name, so that a new
    # naming scheme of a flow stage is seen here and not counted as logic.
    if BUFFER.match(cell) and not (SYNTHESIZED.match(name) or REMAPPED.match(name) or "." in name):
        return None
    return "logic"


def unit_of(name, kind, level):
    if "." in name:
        return name.split(".", 1)[0]
    if kind in ("tiles", "macros"):
        return name
    return f"{level} {kind}"


def sort_key(unit):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)]


def table(header, rows, left=(0,)):
    """A reStructuredText simple table, numbers right-aligned."""
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{text:<{width}}" if index in left else f"{text:>{width}}"
                         for index, (text, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def main():
    parser = argparse.ArgumentParser(description="Power of one level by kind of cell and by unit, from its sign-off run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, type=Path, help="the level's sign-off folder, with report.json and power/")
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the final DEF that the run read")
    parser.add_argument("--sub-level", action="append", default=[], metavar="MASTER=REPORT",
                        help="a hard macro with a sign-off run of its own, and that run's report.json")
    parser.add_argument("--limits", type=Path, help="the level's limits, for the power added to each macro")
    parser.add_argument("--used-spares", type=Path, help="a metal-only change's connection list (instance, pin, "
                        "net); its spare_* instances count as logic")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    report = Report(f"power_{args.level}", args.out)

    def show(lines):
        for text in lines:
            print(text)
            report.note(text)

    prefix = f"power.{args.level}"
    try:
        run = read_report(args.run / "report.json")
        figures = run["figures"]
        rows = read_instances(args.run / "power" / "instances.tsv")
        sub_levels = {}
        for entry in args.sub_level:
            master, _, path = entry.partition("=")
            sub_levels[master] = read_report(Path(path))["figures"]["power_mw"]
        adders = {}
        if args.limits:
            limits = tomllib.loads(args.limits.read_text())
            adders = limits.get("power", {}).get("macro_mw", {})
        masters, nets = read_def(args.def_path, run)
        used = set(used_spares(args.used_spares)) if args.used_spares else set()
    except (Missing, OSError, tomllib.TOMLDecodeError, ChangeListError) as error:
        report.fail(f"{prefix}.inputs", "unread", str(error))
        return report.finish()

    show([f"{args.level}: sign-off run {args.run}, verdict {run.get('verdict', 'none')}, DEF {args.def_path}", ""])

    # CLASSES
    unclassified = []
    moved = []
    for row in rows:
        row["kind"] = classify(row["name"], row["cell"], sub_levels, used)
        if row["kind"] is None:
            unclassified.append(f"{row['name']} ({row['cell']})")
        elif row["kind"] != "physical" and masters.get(row["name"]) != row["cell"]:
            moved.append(f"{row['name']} ({row['cell']}, DEF {masters.get(row['name'], 'none')})")
        row["unit"] = unit_of(row["name"], row["kind"], args.level)
    if unclassified:
        report.fail(f"{prefix}.classes", f"{len(unclassified)} unclassified", ", ".join(unclassified[:8]))
    else:
        report.ok(f"{prefix}.classes", f"{len(rows)} instances classified")
    if moved:
        report.fail(f"{prefix}.def", f"{len(moved)} instances differ", ", ".join(moved[:8]))
        return report.finish()
    if unclassified:
        return report.finish()

    # SIGN-OFF FIGURES
    show(table(["figure", "value"], [[name, f"{figures[name]:.6g}"] for name in ("power_mw", *RUN_FIGURES)]))
    show([""])

    # KINDS
    by_kind = defaultdict(lambda: defaultdict(float))
    for row in rows:
        entry = by_kind[row["kind"]]
        entry["cells"] += 1
        for part in (*PARTS, "total"):
            entry[part] += row[part]
    zero_physical = by_kind["physical"]["total"] == 0.0
    kinds = [kind for kind in KINDS if kind in by_kind and not (kind == "physical" and zero_physical)]
    body = [[kind, int(by_kind[kind]["cells"]), *(f"{by_kind[kind][part]:.3f}" for part in (*PARTS, "total"))]
            for kind in kinds]
    own = {part: sum(row[part] for row in rows) for part in (*PARTS, "total")}
    body.append(["all", sum(int(by_kind[kind]["cells"]) for kind in kinds),
                 *(f"{own[part]:.3f}" for part in (*PARTS, "total"))])
    show(["Power by kind (mW)", ""] + table(["kind", "cells", *PARTS, "total"], body))
    remapped = [row for row in rows if REMAPPED.match(row["name"])]
    notes = []
    if "physical" in by_kind and zero_physical:
        notes.append(f"{int(by_kind['physical']['cells'])} fill, decap and tap cells draw no power and are left out.")
    if "tiles" in by_kind:
        notes.append("The tiles draw nothing in this analysis. The level figure below counts each at its own run's power.")
    if remapped:
        notes.append(f"Logic holds {len(remapped)} remap cells that the timing repair rebuilt, "
                     f"{sum(row['total'] for row in remapped):.3f} mW.")
    show(notes + [""])

    # SPARE CELLS
    # A used spare must be a spare cell of the run, and no unused one may switch.
    spare_rows = [row for row in rows if row["kind"] == "spare"]
    if used or spare_rows:
        names = {row["name"] for row in rows}
        absent = [name for name in sorted(used) if name not in names or not SPARE.match(name)]
        used_rows = [row for row in rows if row["name"] in used]
        used_mw = sum(row["total"] for row in used_rows)
        spare_mw = sum(row["total"] for row in spare_rows)
        switching = [row["name"] for row in spare_rows
                     if abs(row["internal"]) + abs(row["switching"]) > SPARE_DYNAMIC_MW]
        show([f"Spare cells: {len(spare_rows)} unused, {spare_mw * 1000.0:.3f} uW; {len(used_rows)} used by the change and "
              f"counted as logic, {used_mw:.3f} mW" + (f" ({', '.join(sorted(used))})" if used else "") + ".", ""])
        if absent:
            report.fail(f"{prefix}.used_spares", f"{len(absent)} not in the run",
                        f"listed as used but no spare cell of the instance table: {', '.join(absent[:8])}")
        elif used:
            report.ok(f"{prefix}.used_spares", f"{len(used_rows)} used, {used_mw:.3f} mW", "counted as logic")
        if switching:
            report.fail(f"{prefix}.spares", f"{len(switching)} unused spares switch",
                        f"a spare with internal or switching power is connected: {', '.join(switching[:8])}")
        else:
            report.ok(f"{prefix}.spares", f"{len(spare_rows)} unused, {spare_mw * 1000.0:.3f} uW", "leakage only")

    # UNITS
    registers = [row["name"] for row in rows if row["kind"] == "registers"]
    try:
        gated = gated_registers(registers, masters, nets)
    except Missing as error:
        report.fail(f"{prefix}.gated", "not computed", str(error))
        return report.finish()
    units = defaultdict(lambda: defaultdict(float))
    for row in rows:
        if row["kind"] == "physical" and zero_physical:
            continue
        entry = units[row["unit"]]
        entry[row["kind"]] += row["total"]
        entry["total"] += row["total"]
        entry["cells"] += 1
        for part in PARTS:
            entry[part] += row[part]
        if row["kind"] == "registers":
            entry["register count"] += 1
            entry["gated count"] += row["name"] in gated
    own_units = [f"{args.level} {kind}" for kind in KINDS]
    named = sorted((unit for unit in units if unit not in own_units), key=sort_key)
    groups = defaultdict(list)
    for unit in named:
        match = INDEXED.match(unit)
        if match:
            stem = match.group(1) + ("[*]" if match.group(2).startswith("[") else "_*")
            groups[stem].append(unit)
    order = []
    for unit in named:
        order.append(unit)
        match = INDEXED.match(unit)
        stem = match and match.group(1) + ("[*]" if match.group(2).startswith("[") else "_*")
        if stem in groups and groups[stem][-1] == unit and len(groups[stem]) > 1:
            total = defaultdict(float)
            for member in groups[stem]:
                for key, value in units[member].items():
                    total[key] += value
            units[stem] = total
            order.append(stem)
    order += [unit for unit in own_units if unit in units]

    def share(entry):
        count = entry["register count"]
        return f"{100.0 * entry['gated count'] / count:.1f}" if count else "-"

    body = [[unit, int(units[unit]["cells"]), *(f"{units[unit][part]:.3f}" for part in (*PARTS, "total")),
             int(units[unit]["register count"]), share(units[unit])] for unit in order]
    show(["Power by unit (mW); a group row adds up the indexed units above it", ""]
         + table(["unit", "cells", *PARTS, "total", "registers", "gated %"], body) + [""])

    body = [[unit, *(f"{units[unit][kind]:.3f}" if kind in units[unit] else "-" for kind in kinds),
             f"{units[unit]['total']:.3f}"] for unit in order]
    show(["Power by kind and unit (mW)", ""] + table(["unit", *kinds, "total"], body) + [""])

    show([f"Registers: {len(registers)}, of which {len(gated)} ({100.0 * len(gated) / max(1, len(registers)):.1f} %) "
          "are clocked through a clock gate, traced in the DEF from each clock pin through buffers and inverters.", ""])
    if not registers:
        report.fail(f"{prefix}.gated", "no register", "the level lists no register")
    else:
        report.ok(f"{prefix}.gated", f"{len(gated)} of {len(registers)} registers behind a clock gate")

    # LEVEL FIGURE
    # The sign-off counts a hard macro with a run of its own at that run's power, and adds the
    # limits' figure to each macro's Liberty power.
    own_cells = [row for row in rows if row["kind"] not in ("tiles", "macros", "physical")]
    parts = [["own cells", len(own_cells), sum(row["total"] for row in own_cells), ""]]
    for master in sorted({row["cell"] for row in rows if row["kind"] in ("tiles", "macros")}):
        count = sum(1 for row in rows if row["cell"] == master)
        analysed = sum(row["total"] for row in rows if row["cell"] == master)
        if master in sub_levels:
            parts.append([f"{master} at its run's {sub_levels[master]:.3f} mW", count, count * sub_levels[master],
                          f"analysis {analysed:.3f} mW, not counted"])
        else:
            adder = float(adders.get(master, 0.0))
            parts.append([f"{master} at Liberty power", count, analysed, ""])
            if adder:
                parts.append([f"{master} at {adder:g} mW each from the limits", count, count * adder, ""])
    level_mw = sum(part[2] for part in parts)
    if len(parts) > 1:
        body = [[name, count, f"{value:.3f}", remark] for name, count, value, remark in parts]
        body.append(["level figure", "", f"{level_mw:.3f}", f"report.json power_mw {figures['power_mw']:.3f}"])
        show(["Level figure as the sign-off counts it (mW)", ""]
             + table(["part", "count", "mW", "remark"], body, left=(0, 3)) + [""])
        macro_mw = level_mw - parts[0][2]
        stated = figures.get("macro_power_mw")
        if stated is None or abs(macro_mw - stated) > TOLERANCE_MW:
            report.fail(f"{prefix}.macros", f"{macro_mw:.3f} mW", f"report.json macro_power_mw {stated}")
        else:
            report.ok(f"{prefix}.macros", f"{macro_mw:.3f} mW", f"report.json macro_power_mw {stated:.3f} mW")
    difference = level_mw - figures["power_mw"]
    if abs(difference) <= TOLERANCE_MW:
        report.ok(f"{prefix}.total", f"{level_mw:.3f} mW", f"report.json power_mw {figures['power_mw']:.3f} mW")
    else:
        report.fail(f"{prefix}.total", f"{level_mw:.3f} mW",
                    f"report.json power_mw {figures['power_mw']:.3f} mW, {difference:+.3f} mW apart")
    for part in PARTS:
        stated = figures.get(f"{part}_power_mw")
        if stated is None:
            report.fail(f"{prefix}.{part}", "not stated", f"report.json has no {part}_power_mw")
        elif abs(own[part] - stated) > TOLERANCE_MW:
            report.fail(f"{prefix}.{part}", f"{own[part]:.3f} mW", f"report.json {stated:.3f} mW")
        else:
            report.ok(f"{prefix}.{part}", f"{own[part]:.3f} mW", f"report.json {stated:.3f} mW")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
