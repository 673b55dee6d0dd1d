#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_lines import Report  # noqa: E402

# The notes round clock figures to 0.1 ps and coordinates to 1 nm.
TIME_TOLERANCE_PS = 0.051
LENGTH_TOLERANCE_UM = 0.0011
CORNERS = ("ss", "tt", "ff")


class CheckError(Exception):
    pass


# THE NOTES
def list_tables(path):
    """The rows of cell texts of every list-table, header first."""
    tables = []
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        if line.strip() != ".. list-table::":
            continue
        rows = []
        for text in lines[number + 1:]:
            if text.strip() and not text.startswith("   "):
                break
            stripped = text.strip()
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:])
        if rows:
            tables.append(rows)
    return tables


def names(cell):
    return re.findall(r"``([^`]+)``", cell)


def table(tables, header, columns):
    """The body of the one table whose header starts with header and has so many columns."""
    found = [rows for rows in tables if rows[0][0] == header and len(rows[0]) == columns]
    if len(found) != 1:
        raise CheckError(f"the notes have {len(found)} tables of {columns} columns headed '{header}', not one")
    if any(len(row) != columns for row in found[0]):
        raise CheckError(f"a row of the table headed '{header}' does not have {columns} columns")
    return found[0][1:]


# THE VIEWS
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise CheckError(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        rects = [(layer, tuple(map(float, rect)))
                 for layer, block in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body)
                 for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block)]
        pins[name] = (direction, rects)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    obstructed = {}
    if obstruction:
        for layer, block in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", obstruction.group(1)):
            obstructed[layer] = [tuple(map(float, rect))
                                 for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block)]
    return (float(size.group(1)), float(size.group(2))), pins, obstructed


def table_values(text, pin, timing_type, table_name):
    start = text.find(f'pin("{pin}") {{')
    end = text.find("\n    pin(", start + 1)
    if start < 0:
        raise CheckError(f"no pin {pin} in the Liberty view")
    groups = re.findall(r"timing\(\) \{(.*?)\n      \}", text[start:end], re.S)
    found = []
    for group in groups:
        if f"timing_type : {timing_type};" not in group:
            continue
        match = re.search(rf"{table_name}\((\w+)\) \{{\s*values\((.*?)\);", group, re.S)
        if match:
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(2))]
            found.append(("sdf_cond" in group, match.group(1), rows))
    if not found:
        raise CheckError(f"pin {pin} has no {timing_type} {table_name} table")
    return found


def template_index(text, template, variable):
    match = re.search(rf"lu_table_template\({template}\) \{{(.*?)\}}", text, re.S)
    if not match:
        raise CheckError(f"no template {template}")
    body = match.group(1)
    order = re.findall(r"variable_(\d) : (\w+);", body)
    indices = dict(re.findall(r"index_(\d)\(\"([^\"]*)\"\);", body))
    for slot, name in order:
        if name == variable:
            return slot, [float(value) for value in indices[slot].split(",")]
    raise CheckError(f"template {template} has no {variable}")


# The forwarded clock's arc is read at the load that the constraints put on every output.
FORWARD_LOAD_FF = 4.0


def liberty_clock_figures(path):
    text = Path(path).read_text()
    figures = {}
    for timing_type, key in (("min_clock_tree_path", "insertion_early"), ("max_clock_tree_path", "insertion_late")):
        (_, template, rows), = table_values(text, "clk", timing_type, "cell_rise")
        slot, index = template_index(text, template, "input_net_transition")
        figures[key] = rows[0][index.index(20.0)]
    for early, template, rows in table_values(text, "axi_clk_out", "combinational", "cell_rise"):
        _, transitions = template_index(text, template, "input_net_transition")
        _, loads = template_index(text, template, "total_output_net_capacitance")
        row = rows[transitions.index(20.0)]
        upper = next((number for number, load in enumerate(loads) if load >= FORWARD_LOAD_FF), None)
        if upper is None or upper == 0 and loads[0] > FORWARD_LOAD_FF:
            raise CheckError(f"{path}: the loads of the axi_clk_out arc ({loads[0]} to {loads[-1]} fF) "
                             f"do not span {FORWARD_LOAD_FF} fF")
        if loads[upper] == FORWARD_LOAD_FF:
            value = row[upper]
        else:
            share = (FORWARD_LOAD_FF - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
            value = row[upper - 1] + share * (row[upper] - row[upper - 1])
        figures["forward_early" if early else "forward_late"] = value
    return figures


DELAY = re.compile(r"^set_(input|output)_delay -clock (\w+) (-max|-min) (-?[\d.]+) (.+?)(?:\s*;#\s*(-?[\d.]+) ([+-]) ([\d.]+))?$")
PORT_SET = re.compile(r"^set (\w+) \[get_ports \{?([^}\]]+)\}?\]$")


def sdc_budgets(path):
    """{(port pattern tuple, direction, clock, side): budget} and the reference arrivals of one stand-alone SDC."""
    variables = {}
    budgets = {}
    reference = {}
    for line in Path(path).read_text().splitlines():
        match = PORT_SET.match(line)
        if match:
            variables[match.group(1)] = tuple(match.group(2).split())
            continue
        match = DELAY.match(line)
        if not match:
            continue
        direction, clock, side, value, target, budget, sign, arrival = match.groups()
        if target.startswith("$"):
            patterns = variables[target[1:]]
        else:
            inner = re.fullmatch(r"\[get_ports \{?([^}\]]+)\}?\]", target)
            if not inner:
                raise CheckError(f"{path}: unparsed target {target}")
            patterns = tuple(inner.group(1).split())
        budgets[(patterns, direction, clock, side)] = float(budget) if budget is not None else float(value)
    # The reference arrival is stated in a comment that may run over several lines.
    comments = " ".join(line[1:].strip() for line in Path(path).read_text().splitlines() if line.startswith("#"))
    match = re.search(r"([\d.]+) ps early and ([\d.]+) ps late", comments)
    if match:
        reference = {"early": float(match.group(1)), "late": float(match.group(2))}
    return budgets, reference


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_pins(report, tables, lef):
    (width, height), pins, obstructed = lef
    problems = []
    covered = set()
    for ports, edge, layers, span in table(tables, "ports", 4):
        patterns = names(ports)
        members = [name for name, (_, rects) in pins.items() if rects and rects[0][0] not in ("M9",)
                   and any(fnmatch.fnmatchcase(base(name), pattern) for pattern in patterns)]
        if not members:
            problems.append(f"{ports} match no pin")
            continue
        covered.update(members)
        sides, used, centres = set(), set(), []
        for name in members:
            for layer, (x1, y1, x2, y2) in pins[name][1]:
                used.add(layer)
                side = ("west" if x1 <= 0.0005 else "east" if abs(x2 - width) <= 0.0005 else
                        "south" if y1 <= 0.0005 else "north" if abs(y2 - height) <= 0.0005 else "inside")
                sides.add(side)
                centres.append((x1 + x2) / 2 if side in ("south", "north") else (y1 + y2) / 2)
        if sides != {edge}:
            problems.append(f"{ports}: the abstract has them on {', '.join(sorted(sides))}, the notes on {edge}")
        if used != {layer.strip() for layer in layers.split(",")}:
            problems.append(f"{ports}: the abstract has them on {', '.join(sorted(used))}, the notes on {layers}")
        low, _, high = span.partition(" to ")
        if abs(float(low) - min(centres)) > LENGTH_TOLERANCE_UM or abs(float(high) - max(centres)) > LENGTH_TOLERANCE_UM:
            problems.append(f"{ports}: span {min(centres):.3f} to {max(centres):.3f} um in the abstract, {span} in the notes")
    signal = {name for name, (_, rects) in pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(signal - covered)[:5]:
        problems.append(f"pin {name} is in no row of the notes")
    if problems:
        report.fail("doc.pins", f"{len(problems)} mismatches", "; ".join(problems[:6]))
    else:
        report.ok("doc.pins", f"{len(covered)} signal pins", "edges, layers and spans as in the abstract")

    problems = []
    rows = dict(table(tables, "item", 2))
    outline = rows.get("outline (um)", "")
    if outline != f"{width:.3f} x {height:.3f}":
        problems.append(f"outline {width:.3f} x {height:.3f} in the abstract, '{outline}' in the notes")
    routing = [layer for layer in obstructed if re.fullmatch(r"M\d|Pad", layer)]
    if rows.get("obstructed layers", "") != ", ".join(routing):
        problems.append(f"obstructions on {', '.join(routing)} in the abstract, '{rows.get('obstructed layers')}' in the notes")
    partial = [layer for layer in routing if obstructed[layer] != [(0.0, 0.0, width, height)]]
    if partial:
        problems.append(f"obstructions on {', '.join(partial)} do not cover exactly the outline, as the notes say")
    if problems:
        report.fail("doc.abstract", f"{len(problems)} mismatches", "; ".join(problems))
    else:
        report.ok("doc.abstract", f"{width:.3f} x {height:.3f} um, {', '.join(routing)}", "outline and obstructions")

    problems = []
    for net, layer, straps, strap_width in table(tables, "net", 4):
        name = names(net)[0] if names(net) else net
        rects = [rect for pin_layer, rect in pins.get(name, ("", []))[1] if pin_layer == layer]
        widths = {round(x2 - x1, 3) for x1, _, x2, _ in rects}
        if len(rects) != int(straps) or widths != {float(strap_width)}:
            problems.append(f"{name}: {len(rects)} straps of {sorted(widths)} um on {layer} in the abstract, "
                            f"{straps} of {strap_width} in the notes")
    if problems:
        report.fail("doc.supply", f"{len(problems)} mismatches", "; ".join(problems))
    else:
        report.ok("doc.supply", "VDD and VSS straps", "layer, count and width as in the abstract")


def check_clocks(report, tables, libs, references):
    problems = []
    rows = table(tables, "corner", 7)
    keys = ("insertion_early", "insertion_late", "forward_early", "forward_late", "reference_early", "reference_late")
    for row in rows:
        corner = row[0].lower()
        if corner not in libs:
            problems.append(f"corner {row[0]} has no view")
            continue
        figures = liberty_clock_figures(libs[corner])
        for mode, reference in references[corner].items():
            if not reference:
                problems.append(f"the {mode} constraints at {corner} state no reference arrival")
            if reference != references[corner]["func"]:
                problems.append(f"the {mode} constraints at {corner} take another reference than func")
        figures["reference_early"] = references[corner]["func"].get("early")
        figures["reference_late"] = references[corner]["func"].get("late")
        for key, text in zip(keys, row[1:]):
            if figures[key] is None or abs(float(text) - figures[key]) > TIME_TOLERANCE_PS:
                problems.append(f"{row[0]} {key.replace('_', ' ')}: {figures[key]} in the views, {text} in the notes")
    if set(libs) - {row[0].lower() for row in rows}:
        problems.append("a corner of the views is missing from the notes")
    if problems:
        report.fail("doc.clocks", f"{len(problems)} mismatches", "; ".join(problems[:6]))
    else:
        report.ok("doc.clocks", f"{len(rows)} corners", "insertion, forwarded clock and reference arrival as in the "
                  "views and the stand-alone constraints")


def check_budgets(report, tables, lef, sdcs):
    _, pins, _ = lef
    problems = []
    directions = {"in": "input", "out": "output"}
    budget_rows = table(tables, "ports", 5)
    for corner, path in sdcs.items():
        budgets, _ = sdc_budgets(path)
        stated = {}
        for ports, direction, clock, high, low in budget_rows:
            include, _, exclude = ports.partition(" except ")
            for name, (pin_direction, _) in pins.items():
                if pin_direction != directions.get(direction) or name in ("VDD", "VSS"):
                    continue
                if any(fnmatch.fnmatchcase(base(name), pattern) for pattern in names(include)) and \
                        not any(fnmatch.fnmatchcase(base(name), pattern) for pattern in names(exclude)):
                    stated.setdefault(name, (clock, float(high), float(low)))
        for name, (pin_direction, _) in sorted(pins.items()):
            found = {}
            for (patterns, direction, clock, side), budget in budgets.items():
                if direction == pin_direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    found[side] = (clock, budget)
            if name in stated:
                clock, high, low = stated[name]
                if found.get("-max") != (clock, high) or found.get("-min") != (clock, low):
                    problems.append(f"{corner} {name}: {found or 'no budget'} in the constraints, {clock} {high}/{low} "
                                    "in the notes")
            elif found:
                problems.append(f"{corner} {name} has a budget in the constraints and none in the notes")
    if problems:
        report.fail("doc.budgets", f"{len(problems)} mismatches", "; ".join(problems[:6]))
    else:
        report.ok("doc.budgets", f"{len(budget_rows)} rows", f"every port's budget as in the stand-alone "
                  f"constraints of {', '.join(sdcs)}")


def main():
    parser = argparse.ArgumentParser(description="The figures of the integration notes against the views.")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE.CORNER=FILE",
                        help="the top's stand-alone constraints")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("integration_doc", arguments.report)
    report.note(f"notes {arguments.doc}; abstract {arguments.lef}")
    try:
        tables = list_tables(arguments.doc)
        lef = read_lef(arguments.lef)
        libs = dict(entry.split("=", 1) for entry in arguments.lib)
        sdcs = dict(entry.split("=", 1) for entry in arguments.sdc)
        references = defaultdict(dict)
        for key, path in sdcs.items():
            mode, corner = key.split(".")
            references[corner][mode] = sdc_budgets(path)[1]
        if set(libs) != set(CORNERS) or set(references) != set(CORNERS):
            raise CheckError(f"give a view and the constraints of every corner ({', '.join(CORNERS)})")
    except (CheckError, OSError, ValueError) as error:
        report.fail("doc.read", "not read", str(error))
        sys.exit(report.finish())
    for name, check in (("doc.pins", lambda: check_pins(report, tables, lef)),
                        ("doc.clocks", lambda: check_clocks(report, tables, libs, references)),
                        ("doc.budgets", lambda: check_budgets(report, tables, lef, sdcs))):
        try:
            check()
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            report.fail(name, "not compared", str(error))
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
