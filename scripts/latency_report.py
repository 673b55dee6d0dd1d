#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Design, NetlistError, read_lef_masters, read_verilog  # noqa: E402
from report_lines import Report  # noqa: E402

LATENCY_PLAN = 10
LATENCY_LIMIT = 12
ANTENNAS = 8
SAMPLE_BITS = 8
BEAMS = 8
OUTPUT_BITS = 24
COUNT_CAP = 24

# The SRAM's clock pin is not marked as a clock in its LEF.
MACRO_CLOCK_PINS = {"fakeram_256x128": ["clk"]}

# Scan pins of the registers carry no functional data.
TEST_PINS = {"SI", "SE"}

# Control items: sample pin group, ring output group.
CONTROL_ITEMS = [("smp_valid", "ring_out_valid"), ("smp_channel", "ring_out_channel")]


def port_name(bit):
    return bit.split("[")[0]


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def fan_in_cone(design, output_bits):
    """Every cell from which one of the output bits can be reached, through registers too."""
    cone = set()
    nets = [design.outputs[bit] for bit in output_bits]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for cell in design.drivers.get(net, ()):
            if id(cell) in cone:
                continue
            cone.add(id(cell))
            for pin, source in cell.inputs:
                if pin in TEST_PINS and cell.master.is_register:
                    continue
                if source not in seen:
                    seen.add(source)
                    nets.append(source)
    return cone


def register_counts(design, start_net, cone):
    """Register stages on every path from a net to the output ports: {output bit: set of counts}, and the
    counts above COUNT_CAP, which mark a loop on the way."""
    found = defaultdict(set)
    loops = set()
    seen = {(start_net, 0, None)}
    stack = [(start_net, 0, None)]
    while stack:
        net, count, last = stack.pop()
        for bit in design.output_ports.get(net, ()):
            found[bit].add(count)
        for cell, pin in design.loads.get(net, ()):
            if id(cell) not in cone or (pin in TEST_PINS and cell.master.is_register):
                continue
            # A register's path back to its own input is its load enable holding the value, not a stage.
            if cell.master.is_register and id(cell) == last:
                continue
            stages = count + 1 if cell.master.is_register else count
            if stages > COUNT_CAP:
                loops.add(stages)
                continue
            here = id(cell) if cell.master.is_register else last
            for _, out in cell.outputs:
                if (out, stages, here) not in seen:
                    seen.add((out, stages, here))
                    stack.append((out, stages, here))
    return found, loops


def describe(counts):
    if not counts:
        return "no path"
    values = sorted(counts)
    if values[-1] > COUNT_CAP:
        return f"{values[0]} to over {COUNT_CAP} (loop)"
    return ", ".join(str(value) for value in values)


def structural(design, report, matrix_lines):
    data_outputs = [bit for bit in design.outputs if port_name(bit) in ("ring_out_i", "ring_out_q")]
    data_inputs = [bit for bit in design.inputs if port_name(bit) in ("smp_i", "smp_q")]
    if len(data_outputs) != 2 * BEAMS * OUTPUT_BITS or len(data_inputs) != 2 * ANTENNAS * SAMPLE_BITS:
        report.fail("latency.ports", f"{len(data_inputs)} sample and {len(data_outputs)} ring output data pins",
                    f"expected {2 * ANTENNAS * SAMPLE_BITS} and {2 * BEAMS * OUTPUT_BITS}")
        return
    cone = fan_in_cone(design, data_outputs)

    # counts[(beam, output part)][(antenna, input part)]
    counts = defaultdict(lambda: defaultdict(set))
    reached_bits = set()
    dead_inputs = []
    for bit in sorted(data_inputs, key=lambda name: (port_name(name), port_index(name))):
        antenna = port_index(bit) // SAMPLE_BITS
        part = port_name(bit)[-1]
        found, loop = register_counts(design, design.inputs[bit], cone)
        if not found:
            dead_inputs.append(bit)
        for out_bit, stages in found.items():
            beam = port_index(out_bit) // OUTPUT_BITS
            counts[(beam, port_name(out_bit)[-1])][(antenna, part)] |= stages | loop
            reached_bits.add(out_bit)

    if dead_inputs:
        report.fail("latency.sample_pins", f"{len(dead_inputs)} sample pins reach no ring output",
                    ", ".join(dead_inputs[:8]))
    else:
        report.ok("latency.sample_pins", f"all {len(data_inputs)} sample pins reach the ring output")

    values = set()
    for beam in range(BEAMS):
        for part in "iq":
            groups = counts[(beam, part)]
            union = set().union(*groups.values()) if groups else set()
            missing = [f"{name}{antenna}" for antenna in range(ANTENNAS) for name in ("i", "q")
                       if (antenna, name) not in groups]
            bits = [bit for bit in data_outputs
                    if port_name(bit) == f"ring_out_{part}" and port_index(bit) // OUTPUT_BITS == beam]
            unreached = [bit for bit in bits if bit not in reached_bits]
            item = f"latency.beam{beam}.{part}"
            figure = f"{describe(union)} cycles"
            if missing or unreached:
                report.fail(item, figure, f"no path from {len(missing)} antenna inputs, "
                            f"{len(unreached)} of {len(bits)} output bits unreached")
            elif len(union) != 1:
                report.fail(item, figure, "paths differ in register stages")
            else:
                value = next(iter(union))
                values.add(value)
                limit = f"plan {LATENCY_PLAN}, limit {LATENCY_LIMIT}"
                if value == LATENCY_PLAN and value <= LATENCY_LIMIT:
                    report.ok(item, figure, f"from all {2 * ANTENNAS} antenna inputs; {limit}")
                else:
                    report.fail(item, figure, limit)
            matrix_lines.append(
                f"  ring_out_{part} beam {beam}: " + "  ".join(
                    f"{name}{antenna}={describe(groups.get((antenna, name), set()))}"
                    for antenna in range(ANTENNAS) for name in "iq"))

    if len(values) == 1 and all(
            len(set().union(*counts[(beam, part)].values())) == 1 for beam in range(BEAMS) for part in "iq"):
        report.ok("latency.beams_identical", f"{values.pop()} cycles on every beam and part")
    else:
        report.fail("latency.beams_identical", f"{describe(values)} cycles", "beams or parts differ")

    for source, target in CONTROL_ITEMS:
        targets = [bit for bit in design.outputs if port_name(bit) == target]
        sources = [bit for bit in design.inputs if port_name(bit) == source]
        item = f"latency.{target}"
        if not targets or not sources:
            report.fail(item, "no such pins", f"{source} -> {target}")
            continue
        cone = fan_in_cone(design, targets)
        union = set()
        silent = []
        for bit in sources:
            found, loop = register_counts(design, design.inputs[bit], cone)
            stages = set().union(*found.values(), loop) if found else set()
            if not stages:
                silent.append(bit)
            union |= stages
        figure = f"{describe(union)} cycles from {source}"
        if silent:
            report.fail(item, figure, f"no path from {', '.join(silent)}")
        elif union == {LATENCY_PLAN}:
            report.ok(item, figure, f"as the data; plan {LATENCY_PLAN}")
        else:
            report.fail(item, figure, f"plan {LATENCY_PLAN}")


def bench(report, log_path, rtl_dir):
    item = "latency.bench"
    log = Path(log_path)
    if not log.is_file():
        report.fail(item, "no workload log", f"{log} is missing; run the bench first")
        return
    text = log.read_text(errors="replace")
    figures = re.findall(r"^FIGURE latency_cycles (\S+)\s*$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
    newest = max((path.stat().st_mtime for path in Path(rtl_dir).glob("*.sv")), default=0)
    if len(figures) != 1 or not figures[0].isdigit():
        report.fail(item, "no figure", f"expected one 'FIGURE latency_cycles N' line in {log}")
        return
    value = int(figures[0])
    figure = f"{value} cycles measured"
    if log.stat().st_mtime < newest:
        report.fail(item, figure, f"{log} is older than the RTL")
    elif not verdicts or verdicts[-1] != "PASS":
        verdict = verdicts[-1] if verdicts else "no verdict"
        report.fail(item, figure, f"the workload run ended BENCH {verdict}, so its compare of every "
                    "channel and beam does not stand")
    elif value != LATENCY_PLAN or value > LATENCY_LIMIT:
        report.fail(item, figure, f"plan {LATENCY_PLAN}, limit {LATENCY_LIMIT}")
    else:
        report.ok(item, figure, f"workload run passed every channel and beam; plan {LATENCY_PLAN}, "
                  f"limit {LATENCY_LIMIT}")


def main():
    parser = argparse.ArgumentParser(description="Latency from the sample pins to the ring output pins.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top", default="essence_bf")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report("latency", arguments.report)
    report.note(f"netlists: {arguments.top_netlist} (top), {arguments.tile_netlist} (tile, linked into every "
                "black-box instance)")
    report.note(f"bench log: {arguments.bench_log}")
    report.note("Latency is the number of register stages on a path (SRAM included), that is the output "
                "register's edge minus the first register's edge, plus one.")
    matrix_lines = []
    try:
        start = time.time()
        masters = read_lef_masters(arguments.lef, MACRO_CLOCK_PINS)
        modules = read_verilog([arguments.tile_netlist, arguments.top_netlist])
        design = Design(modules, masters, arguments.top)
        report.note(f"linked {len(design.cells)} leaf cells, {design.instances.get('bf_tile', 0)} tile instances, "
                    f"in {time.time() - start:.0f} s")
        structural(design, report, matrix_lines)
    except (NetlistError, OSError) as error:
        report.fail("latency.netlist", "not read", str(error))
    bench(report, arguments.bench_log, arguments.rtl_dir)
    if matrix_lines:
        report.note("register stages by ring output and antenna input (i0 = smp_i of antenna 0):")
        for line in matrix_lines:
            report.note(line)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
