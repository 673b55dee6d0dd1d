"""Patch netlist of the saturation status change, built on the released top's netlist.

The released saturators already decide, for each beam's I and Q sum, whether it is clamped. The
change's overflow flags take those decisions from the released nets (taps) instead of adding a
second set of adders. The taps are found by simulating each beam's output-register cone on biased
random register states and comparing every net with the clamp condition computed from the
registers as the RTL defines it. The equivalence proofs of the ECO netlist against the patched RTL
decide whether the taps are right; this search only proposes them.

  patch:  writes the patch module (Verilog for synthesis) and the port map
  cells:  turns the synthesized patch into a cell list for the layout ECO
"""
import argparse
import glob
import gzip
import json
import random
import re
import sys
from pathlib import Path

BEAMS = 8
SUM_WIDTH = 21
OUTPUT_WIDTH = 24
HALF_WIDTH = 2 * BEAMS * OUTPUT_WIDTH
MAXIMUM = (1 << (OUTPUT_WIDTH - 1)) - 1
MINIMUM = -(1 << (OUTPUT_WIDTH - 1))
SAMPLES = 4096
SEEDS = (1, 2, 3)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")


class PatchError(Exception):
    pass


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not instances:
        raise PatchError(f"{path}: no cell instances read")
    return instances, drivers


def register_name(instance):
    """RTL register name of a register instance: escape, cell suffix and clone suffix taken off."""
    name = instance[1:] if instance.startswith("\\") else instance
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"_clone\d+$", "", name)


def read_functions(lib_dir):
    functions = {}
    files = glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*")
    if not files:
        raise PatchError(f"no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


# SIMULATION
def cone(instances, drivers, nets):
    """Cells and leaf nets (register outputs) behind the given nets."""
    leaves = {}
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            raise PatchError(f"net {net} has no driver inside the top")
        name, pin = drivers[net]
        master, connections = instances[name]
        if REGISTER_MASTER.match(master):
            leaves[net] = (name, pin)
            continue
        if master.startswith("TIE"):
            leaves[net] = (name, pin)
            continue
        cells.add(name)
        stack.extend(net for pin, net in connections.items() if pin not in OUTPUT_PINS)
    return leaves, cells


class Simulator:
    def __init__(self, instances, drivers, functions, width):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.mask = (1 << width) - 1
        self.values = {}

    def set_leaf(self, net, value):
        self.values[net] = value & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, connections = self.instances[name]
            inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise PatchError(f"no function for {master}/{pin}")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            environment = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(expression, {"__builtins__": {}}, environment) & self.mask
            stack.pop()
        return self.values[net]


# Gates whose complement the kit has as one cell: a tap that carries the complement of the clamp
# decision is read from a copy of its driver in the complementary cell, so that the patch needs
# no inverter after it.
COMPLEMENTS = {"AND2": "NAND2", "AND3": "NAND3", "OR2": "NOR2", "OR3": "NOR3", "AO21": "AOI21", "OA21": "OAI21",
               "AO22": "AOI22", "OA22": "OAI22", "AO211": "AOI211", "OA211": "OAI211", "AO221": "AOI221",
               "OA221": "OAI221", "INV": "BUF"}
COMPLEMENTS.update({value: key for key, value in list(COMPLEMENTS.items())})
CELL_NAME = re.compile(r"^([A-Z]+[0-9]*)x(\w+?)_ASAP7_75t_(R|L|SL)$")


def read_masters(lef_dir):
    masters = set()
    for path in glob.glob(f"{lef_dir}/asap7sc7p5t_28_*_1x_*.lef"):
        masters.update(re.findall(r"^MACRO (\S+)", Path(path).read_text(), re.M))
    if not masters:
        raise PatchError(f"no cell LEF in {lef_dir}")
    return masters


def complement_master(master, masters):
    """The smallest usable cell of the complementary function in the same flavour, or None."""
    match = CELL_NAME.match(master)
    if not match or match.group(1) not in COMPLEMENTS:
        return None
    for size in ("1", "2", "3", "4"):
        candidate = f"{COMPLEMENTS[match.group(1)]}x{size}_ASAP7_75t_{match.group(3)}"
        if candidate in masters:
            return candidate
    return None


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def find_taps(instances, drivers, functions, masters):
    """For each beam and half, nets that carry its clamp decision wherever the output stage is live."""
    registers = {}
    for name, (master, _) in instances.items():
        if REGISTER_MASTER.match(master):
            registers.setdefault(register_name(name), []).append(name)

    def output_registers(half, beam):
        found = []
        for bit in range(OUTPUT_WIDTH):
            name = f"u_ring_output.ring_out_{half}[{beam * OUTPUT_WIDTH + bit}]"
            if name not in registers:
                raise PatchError(f"register {name} not found")
            found.extend(registers[name])
        return found

    candidates = {}
    live_net = None
    for beam in range(BEAMS):
        for half in ("i", "q"):
            d_nets = [instances[name][1]["D"] for name in output_registers(half, beam)]
            leaves, cells = cone(instances, drivers, d_nets)
            nets = {net for cell in cells for pin, net in instances[cell][1].items() if pin in OUTPUT_PINS}
            surviving = None
            live_surviving = None
            for seed in SEEDS:
                state, clamp, live = random_states(leaves, half, beam, seed)
                simulator = Simulator(instances, drivers, functions, SAMPLES)
                for net, (name, pin) in leaves.items():
                    value = state[register_name(name)] if not instances[name][0].startswith("TIE") else (
                        simulator.mask if pin == "H" else 0)
                    simulator.set_leaf(net, ~value if pin == "QN" else value)
                mask = simulator.mask
                matches = set()
                live_matches = set()
                for net in nets:
                    value = simulator.value(net)
                    for kind, reference in clamp.items():
                        if value & live == reference & live:
                            matches.add((net, 0, kind))
                        if ~value & live & mask == reference & live:
                            matches.add((net, 1, kind))
                    if value == live:
                        live_matches.add((net, 0))
                    if ~value & mask == live:
                        live_matches.add((net, 1))
                surviving = matches if surviving is None else surviving & matches
                live_surviving = live_matches if live_surviving is None else live_surviving & live_matches
            if live_net is None and live_surviving:
                live_net = sorted(live_surviving, key=lambda entry: (entry[1], entry[0]))[0]
            candidates[(half, beam)] = surviving
    if live_net is None:
        raise PatchError("no net carries the output stage's live condition")

    def cost(entry):
        net, polarity, _ = entry
        if polarity == 0:
            return (0, net)
        return (1 if complement_master(instances[drivers[net][0]][0], masters) else 2, net)

    taps = {}
    for (half, beam), matches in candidates.items():
        by_kind = {}
        for net, polarity, kind in sorted(matches, key=cost):
            by_kind.setdefault(kind, (net, polarity))
        if "clamped" in by_kind:
            chosen = [by_kind["clamped"]]
        elif "high" in by_kind and "low" in by_kind:
            chosen = [by_kind["high"], by_kind["low"]]
        else:
            raise PatchError(f"beam {beam} {half.upper()}: no net carries its clamp decision ({sorted(by_kind)})")
        taps[f"{half}{beam}"] = chosen
    return live_net, taps


def random_states(leaves, half, beam, seed):
    """Register states biased towards sums near the limits, with the clamp conditions of one beam."""
    generator = random.Random(seed * 131 + beam * 7 + (half == "q"))
    names = {register_name(name) for name, _ in leaves.values()}
    state = {name: generator.getrandbits(SAMPLES) for name in names}
    for name in ("u_control_pipe.valid_rank[9]", "u_control_pipe.upstream_enable_stage[3]", "u_ring_buffer.term_hit"):
        if name in state:
            state[name] |= generator.getrandbits(SAMPLES)
    if "u_reset.band_reset" in state:
        state["u_reset.band_reset"] &= generator.getrandbits(SAMPLES) & generator.getrandbits(SAMPLES)

    def bit(name, sample):
        return (state[name] >> sample) & 1 if name in state else 0

    def put(name, sample, value):
        if name in state:
            state[name] = state[name] & ~(1 << sample) | (value << sample)

    offset = 0 if half == "i" else BEAMS * OUTPUT_WIDTH
    clamped = high = low = live = 0
    for sample in range(SAMPLES):
        for base in (offset + beam * OUTPUT_WIDTH, HALF_WIDTH + offset + beam * OUTPUT_WIDTH):
            pattern = generator.choice((0b0111, 0b1000, None))
            if pattern is not None:
                for index in range(4):
                    put(f"u_ring_buffer.pair_data[{base + 20 + index}]", sample, (pattern >> index) & 1)
        pattern = generator.choice((0b01, 0b10, None))
        if pattern is not None:
            for index in range(2):
                put(f"u_column_3.sum_{half}[{beam * SUM_WIDTH + 19 + index}]", sample, (pattern >> index) & 1)
        total = signed(sum(bit(f"u_column_3.sum_{half}[{beam * SUM_WIDTH + index}]", sample) << index
                           for index in range(SUM_WIDTH)), SUM_WIDTH)
        odd = bit("u_control_pipe.channel_rank[9][0]", sample)
        if bit("u_control_pipe.upstream_enable_stage[3]", sample) and bit("u_ring_buffer.term_hit", sample):
            base = (HALF_WIDTH if odd else 0) + offset + beam * OUTPUT_WIDTH
            total += signed(sum(bit(f"u_ring_buffer.pair_data[{base + index}]", sample) << index
                                for index in range(OUTPUT_WIDTH)), OUTPUT_WIDTH)
        high |= (total > MAXIMUM) << sample
        low |= (total < MINIMUM) << sample
        live |= (bit("u_control_pipe.valid_rank[9]", sample) and not bit("u_reset.band_reset", sample)) << sample
    if bin(high & live).count("1") < 50 or bin(low & live).count("1") < 50:
        raise PatchError(f"beam {beam} {half.upper()}: too few clamped samples to judge")
    return state, {"clamped": high | low, "high": high, "low": low}, live


# PATCH MODULE
# Registers of the released design that the new logic reads, by RTL name.
READ_REGISTERS = {
    "state_0": "u_register_port.state[0]",
    "state_1": "u_register_port.state[1]",
    "state_2": "u_register_port.state[2]",
    "state_3": "u_register_port.state[3]",
    "command_write": "u_register_port.command_write",
    "command_strobe_0": "u_register_port.command_strobe[0]",
    "command_data_3": "u_register_port.command_data[3]",
    **{f"command_address_{bit}": f"u_register_port.command_address[{bit}]" for bit in range(2, 12)},
}
READ_DATA_REGISTER = "u_register_port.acknowledge_read_data[3]"
# Resets that new registers far apart read: each reads its own tap, taken where the reset's
# repeater tree passes nearest to it (the new register named here).
LOCAL_RESETS = {
    **{f"live_beam_{beam}": ("live", f"overflow_flag_{beam}") for beam in range(BEAMS)},
    "band_reset_event": ("u_reset.band_reset", "saturation_event"),
    **{f"core_reset_stage_{stage}": ("u_reset.core_reset", f"saturated_stage_{stage}") for stage in range(4)},
    "core_reset_port": ("u_reset.core_reset", "saturated"),
}

# New registers: RTL name and the released register beside which each is placed and clocked.
NEW_REGISTERS = {
    **{f"overflow_flag_{beam}": (f"u_ring_output.overflow_flag[{beam}]",
                                 f"u_ring_output.ring_out_i[{beam * OUTPUT_WIDTH + OUTPUT_WIDTH - 1}]")
       for beam in range(BEAMS)},
    "saturation_event": ("u_ring_output.saturation_event", "u_ring_output.underrun_event"),
    **{f"saturated_stage_{stage}": (f"u_control_pipe.saturated_stage[{stage}]", f"u_control_pipe.underrun_stage[{stage}]")
       for stage in range(4)},
    "saturated": ("u_register_port.saturated", "u_register_port.underrun"),
}


def register_output(instances, name):
    """Output net and polarity (1 when the net carries the complement) of a released register."""
    found = [(instance, connections) for instance, (master, connections) in instances.items()
             if REGISTER_MASTER.match(master) and register_name(instance) == name and not re.search(r"_clone\d+", instance)]
    if len(found) != 1:
        raise PatchError(f"register {name}: {len(found)} instances")
    instance, connections = found[0]
    if "QN" in connections:
        return instance, connections["QN"], 1
    return instance, connections["Q"], 0


def write_patch(arguments):
    instances, drivers = read_netlist(arguments.netlist)
    functions = read_functions(arguments.lib_dir)
    masters = read_masters(arguments.lef_dir)
    live, taps = find_taps(instances, drivers, functions, masters)
    # Complemented taps are read from a complementary copy of their driver.
    copies = {}
    for key, chosen in taps.items():
        for index, (net, polarity) in enumerate(chosen):
            master = instances[drivers[net][0]][0]
            complement = complement_master(master, masters) if polarity else None
            copies[net] = complement or ""
            if complement:
                chosen[index] = (net, 0)

    ports = []          # (port, released net, polarity, new register near which the net is tapped)
    for key, chosen in taps.items():
        for index, (net, polarity) in enumerate(chosen):
            ports.append((f"tap_{key}_{index}", net, polarity, ""))
    for port, register in READ_REGISTERS.items():
        _, net, polarity = register_output(instances, register)
        ports.append((f"{port}_net", net, polarity, ""))
    for port, (register, near) in LOCAL_RESETS.items():
        if register == "live":
            net, polarity = live
        else:
            _, net, polarity = register_output(instances, register)
        ports.append((f"{port}_net", net, polarity, near))
    read_data, _, _ = register_output(instances, READ_DATA_REGISTER)
    read_data_d = instances[read_data][1]["D"]

    lines = ["// Generated by flow/eco/saturation_patch.py from the released netlist; not edited by hand.",
             "module saturation_patch (",
             "  input  logic clock,"]
    lines += [f"  input  logic {port}," for port, _, _, _ in ports]
    lines += ["  input  logic read_data_released,", "  output logic read_data_next", ");", ""]
    for port, _, polarity, _ in ports:
        value = port[:-4] if port.endswith("_net") else port
        lines.append(f"  logic {value}_value;")
        lines.append(f"  assign {value}_value = {'!' if polarity else ''}{port};")
    lines.append("")
    lines += ["  logic [7:0] overflow_flag;", "  logic       saturation_event;", "  logic [3:0] saturated_stage;",
              "  logic       saturated;", "  logic       status_hit;", "  logic       execute;", "  logic       status_write;", ""]
    lines.append("  // CLAMP FLAGS")
    for beam in range(BEAMS):
        terms = " || ".join(f"tap_{half}{beam}_{index}_value" for half in "iq" for index in range(len(taps[f"{half}{beam}"])))
        lines.append(f"  always_ff @(posedge clock) overflow_flag[{beam}] <= live_beam_{beam}_value && ({terms});")
    lines += ["",
              "  // EVENT AND WIRE STAGES",
              "  always_ff @(posedge clock) saturation_event <= !band_reset_event_value && (|overflow_flag);",
              "  always_ff @(posedge clock) saturated_stage[0] <= !core_reset_stage_0_value && saturation_event;",
              *[f"  always_ff @(posedge clock) saturated_stage[{stage}] <= !core_reset_stage_{stage}_value && saturated_stage[{stage - 1}];"
                for stage in range(1, 4)],
              "",
              "  // STATUS BIT AND ITS READ",
              "  assign status_hit = {" + ", ".join(f"command_address_{bit}_value" for bit in range(11, 1, -1)) + "} == 10'h201;",
              "  assign execute = {state_3_value, state_2_value, state_1_value, state_0_value} == 4'b0010;",
              "  assign status_write = execute && command_write_value && status_hit && command_strobe_0_value;",
              "  always_ff @(posedge clock) saturated <= !core_reset_port_value && (saturated_stage[3] || (saturated && !(status_write && command_data_3_value)));",
              "  assign read_data_next = read_data_released || (execute && !command_write_value && status_hit && saturated);",
              "",
              "endmodule"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    port_map = {"ports": {port: net for port, net, _, _ in ports},
                "copies": copies,
                "near": {port: near for port, _, _, near in ports if near},
                "read_data_released": read_data_d, "read_data_register": read_data,
                "taps": {key: [list(entry) for entry in chosen] for key, chosen in taps.items()},
                "live": list(live),
                "registers": {key: {"name": name, "beside": register_output(instances, beside)[0]}
                              for key, (name, beside) in NEW_REGISTERS.items()}}
    Path(arguments.map).write_text(json.dumps(port_map, indent=1) + "\n")
    print(f"live: {live[0]}{' (inverted)' if live[1] else ''}")
    for key, chosen in taps.items():
        print(f"beam {key[1:]} {key[0].upper()}: " + ", ".join(
            f"{'~' if polarity else ''}{net}{' (complementary copy ' + copies[net] + ')' if copies[net] else ''}"
            for net, polarity in chosen))


# CELL LIST
def database_name(name):
    """A netlist name as the layout database holds it: escaped names keep their brackets escaped."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def write_cells(arguments):
    instances, _ = read_netlist(arguments.patch)
    synthesized, _ = read_netlist(arguments.synth)
    synthesized_registers = {register_name(name): name for name, (master, _) in synthesized.items()
                             if REGISTER_MASTER.match(master)}
    port_map = json.loads(Path(arguments.map).read_text())
    registers = port_map["registers"]
    ports = {port: database_name(net) for port, net in port_map["ports"].items()}
    ports["read_data_released"] = database_name(port_map["read_data_released"])
    rows = []
    for name, (master, connections) in instances.items():
        plain = name[1:] if name.startswith("\\") else name
        register = re.match(r"(overflow_flag|saturated_stage)\[(\d+)\]\$|(saturation_event|saturated)\$", plain)
        if REGISTER_MASTER.match(master):
            if not register:
                raise PatchError(f"unexpected register {name} in the patch")
            key = f"{register.group(1)}_{register.group(2)}" if register.group(1) else register.group(3)
            rtl_name = registers[key]["name"]
            if rtl_name not in synthesized_registers:
                raise PatchError(f"register {rtl_name} is not in the patched RTL's synthesis")
            new_name = database_name(synthesized_registers[rtl_name])
            beside = database_name(registers[key]["beside"])
        else:
            new_name = "eco_saturation_" + re.sub(r"\W", "_", plain).strip("_")
            beside = ""
            if any(net.strip("\\") == "read_data_next" for pin, net in connections.items() if pin in OUTPUT_PINS):
                beside = database_name(port_map["read_data_register"])
        for pin, net in connections.items():
            net = net[1:] if net.startswith("\\") else net
            if net in ports and net.startswith("tap_"):
                kind, target = "tap", f"{ports[net]} {port_map['copies'][port_map['ports'][net]] or '-'}"
            elif net in ports:
                kind, target = "released", ports[net]
                near = port_map["near"].get(net, "")
                if near:
                    kind, target = "released_near", f"{ports[net]} {database_name(registers[near]['beside'])}"
            elif net == "clock":
                kind, target = "clock", ""
            elif net == "read_data_next":
                kind, target = "read_data", database_name(port_map["read_data_register"])
            elif re.fullmatch(r"1'b[01]", net):
                raise PatchError(f"{name}/{pin} is tied to a constant")
            else:
                kind, target = "patch", "eco_saturation_" + re.sub(r"\W", "_", net).strip("_")
            rows.append("\t".join((new_name, master, beside, pin, kind, target)))
    Path(arguments.out).write_text("\n".join(rows) + "\n")
    print(f"{len(instances)} cells, {len(rows)} connections")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--netlist", required=True)
    patch.add_argument("--lib-dir", required=True)
    patch.add_argument("--lef-dir", required=True)
    patch.add_argument("--out", required=True)
    patch.add_argument("--map", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--patch", required=True)
    cells.add_argument("--map", required=True)
    cells.add_argument("--synth", required=True)
    cells.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"patch": write_patch, "cells": write_cells}[arguments.command](arguments)
    except PatchError as error:
        print(f"saturation patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
