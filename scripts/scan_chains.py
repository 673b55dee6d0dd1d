#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist and write the testbench's expectations."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{};=\[\]:#]|\S")
# Spare flops stand unclocked, every input tied, until a metal-only change takes one; that change
# clocks it and stitches it into a chain. Until then it is left out of full scan, but only while its
# clock is tied.
SPARE = "spare_*"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$")


class ChainError(Exception):
    pass


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# PORT DIRECTIONS
def read_ports(text):
    """Port directions and widths of every module in text: {module: {port: (direction, msb, lsb)}}."""
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = bare(match.group(1))
        table = {}
        for line in match.group(2).splitlines():
            declared = DECLARATION.match(line)
            if not declared:
                continue
            direction, msb, lsb, names = declared.groups()
            for name in names.split(","):
                name = name.strip().rstrip(";),").strip()
                if name:
                    table[bare(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        ports[module] = table
    return ports


def port_bits(entry, name):
    direction, msb, lsb = entry
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}  # name -> (cell, {pin: [nets]}, (start, end))
        self.assigns = {}  # net -> net


def parse_netlist(text, models):
    text = strip_comments(text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(bare(match.group(1)))
        body_start = match.start(2)
        module.ports = read_ports(match.group(0))[module.name]
        offset = body_start
        for statement in match.group(2).split(";"):
            start = offset
            offset += len(statement) + 1
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("input", "output", "inout", "wire", "reg", "(") or tokens[0].startswith("("):
                continue
            if tokens[0] == "assign":
                equal = tokens.index("=")
                module.assigns[bare("".join(tokens[1:equal]))] = bare("".join(tokens[equal + 1:]))
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            cell, instance = tokens[0], bare(tokens[1])
            module.instances[instance] = (cell, parse_connections(tokens[3:], cell, models, module), (start, offset - 1))
        modules[module.name] = module
    return modules


def parse_connections(tokens, cell, models, module):
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = bare(tokens[position + 1])
        depth = 0
        position += 2
        expression = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
                if depth == 1:
                    continue
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
        connections[pin] = expand(expression, cell, pin, models, module)
    return connections


def expand(expression, cell, pin, models, module):
    items = [token for token in expression if token not in ("{", "}")]
    nets = []
    for item in " ".join(items).split(","):
        item = item.strip()
        if item:
            nets.append(bare(item))
    if len(nets) == 1 and "[" not in nets[0]:
        width = models.get(cell, {}).get(pin)
        local = module.ports.get(nets[0])
        if width and width[1] is not None and local and local[1] is not None:
            return port_bits(local, nets[0])
    if len(nets) == 1 and models.get(cell, {}).get(pin, (None, None, None))[1] is None:
        return nets
    entry = models.get(cell, {}).get(pin)
    if entry is not None and entry[1] is not None:
        bits = port_bits(entry, pin)
        if len(bits) != len(nets):
            raise ChainError(f"{cell} pin {pin}: {len(nets)} nets for {len(bits)} bits")
    return nets


# TRACING
def is_scan_flop(pins):
    return "SI" in pins and "SE" in pins and ("QN" in pins or "Q" in pins)


def pin_map(cell, connections, models):
    """{bit pin: net} with bus pins split into bits."""
    result = {}
    for pin, nets in connections.items():
        entry = models.get(cell, {}).get(pin)
        if entry is not None and entry[1] is not None:
            for bit, net in zip(port_bits(entry, pin), nets):
                result[bit] = net
        elif len(nets) == 1:
            result[pin] = nets[0]
        else:
            raise ChainError(f"{cell} pin {pin} has {len(nets)} nets but no declared width")
    return result


class Level:
    def __init__(self, module, modules, models):
        self.module = module
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.pins = {}
        for instance, (cell, connections, _) in module.instances.items():
            pins = pin_map(cell, connections, models)
            self.pins[instance] = pins
            for pin, net in pins.items():
                direction = models.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin), (None,))[0]
                if direction == "output":
                    if net in self.drivers:
                        raise ChainError(f"{module.name}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
        self.sublevels = {}

    def sublevel(self, cell):
        if cell not in self.sublevels:
            self.sublevels[cell] = trace_level(self.modules[cell].name, self.modules, self.models)
        return self.sublevels[cell]

    def trace(self, chain, scan_in, scan_out):
        """Flops from scan_in to scan_out, first flop first, and the number of inversions."""
        flops = []
        inversions = 0
        net = scan_out
        for _ in range(10_000_000):
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net == scan_in:
                flops.reverse()
                return flops, inversions
            if net not in self.drivers:
                if self.module.ports.get(re.sub(r"\[\d+\]$", "", net), (None,))[0] == "input":
                    raise ChainError(f"chain {chain} starts at input {net}, not {scan_in}")
                raise ChainError(f"chain {chain}: net {net} has no driver that can be traced")
            instance, pin = self.drivers[net]
            cell = self.module.instances[instance][0]
            pins = self.pins[instance]
            cell_pins = self.models.get(cell, {})
            if is_scan_flop(cell_pins) and pin in ("Q", "QN"):
                flops.append(instance)
                inversions += pin == "QN"
                net = pins["SI"]
            elif cell in self.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ChainError(f"chain {chain} leaves {instance} at {pin}, not a scan output")
                bit = int(match.group(1))
                sub = self.sublevel(cell)
                inner, inner_inversions = sub.chains[bit]
                flops.extend(f"{instance}/{flop}" for flop in reversed(inner))
                inversions += inner_inversions
                net = pins[f"scan_in[{bit}]"]
            else:
                inputs = [name for name, entry in cell_pins.items() if entry[0] == "input"]
                outputs = [name for name, entry in cell_pins.items() if entry[0] == "output"]
                # Repairs may take a clock inverter (CKINVDC) for a long data wire.
                if len(inputs) != 1 or len(outputs) != 1 or not re.match(r"(BUF|HB|INV|CKINVDC)", cell):
                    raise ChainError(f"chain {chain} passes {cell} {instance}, which is no buffer, inverter or scan flop")
                inversions += cell.startswith(("INV", "CKINVDC"))
                net = pins[inputs[0]]
        raise ChainError(f"chain {chain} does not end")

    def all_flops(self):
        """Every scan flop of the level and the levels inside it, and the spare ones whose clock is tied."""
        flops = []
        spares = set()
        for instance, (cell, _, _) in self.module.instances.items():
            if is_scan_flop(self.models.get(cell, {})):
                flops.append(instance)
                if fnmatch.fnmatchcase(instance, SPARE) and self.tied(self.pins[instance].get("CLK")):
                    spares.add(instance)
            elif cell in self.modules:
                sub = self.sublevel(cell)
                flops.extend(f"{instance}/{flop}" for flop in sub.flops)
                spares.update(f"{instance}/{flop}" for flop in sub.spares)
        return flops, spares

    def tied(self, net):
        """Whether the net is a constant or the output of a tie cell."""
        while net in self.module.assigns:
            net = self.module.assigns[net]
        if net is None:
            return False
        if re.fullmatch(r"1'[bB][01]", net):
            return True
        driver = self.drivers.get(net)
        return driver is not None and re.match(r"TIE(HI|LO)", self.module.instances[driver[0]][0]) is not None


def trace_level(name, modules, models):
    module = modules[name]
    level = Level(module, modules, models)
    scan_in = module.ports.get("scan_in")
    scan_out = module.ports.get("scan_out")
    if not scan_in or not scan_out or scan_in[1] is None:
        raise ChainError(f"{name} has no scan_in and scan_out buses")
    inputs = sorted(port_bits(scan_in, "scan_in"), key=lambda bit: int(bit[8:-1]))
    outputs = sorted(port_bits(scan_out, "scan_out"), key=lambda bit: int(bit[9:-1]))
    level.chains = [level.trace(chain, inputs[chain], outputs[chain]) for chain in range(len(outputs))]
    level.flops, level.spares = level.all_flops()
    return level


# CHECKS
def check(level, balance):
    problems = []
    seen = {}
    for chain, (flops, _) in enumerate(level.chains):
        for flop in flops:
            if flop in seen:
                problems.append(f"flop {flop} is in chains {seen[flop]} and {chain}")
            seen[flop] = chain
    spares = [flop for flop in level.flops if flop not in seen and flop in level.spares]
    missing = [flop for flop in level.flops if flop not in seen and flop not in level.spares]
    for flop in missing[:10]:
        if fnmatch.fnmatchcase(flop.rsplit("/", 1)[-1], SPARE):
            problems.append(f"spare flop {flop} is clocked but in no chain")
        else:
            problems.append(f"flop {flop} is in no chain")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more flops are in no chain")
    lengths = [len(flops) for flops, _ in level.chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    if spread > balance:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f} %, more than {100 * balance:.0f} %")
    return problems, spread, spares


def break_link(text, module, level, chain, position):
    """Copy of text in which the flop at position takes its predecessor's scan input, skipping it."""
    flops = level.chains[chain][0]
    target, previous = flops[position], flops[position - 1]
    skipped_net = level.pins[previous]["SI"]
    start, end = module.instances[target][2]
    statement = text[start:end]
    changed = re.sub(r"\.SI\s*\([^)]*\)", lambda _: f".SI({escape(skipped_net)})", statement, count=1)
    return text[:start] + changed + text[end:], target, previous


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="level module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level or of a level inside it")
    parser.add_argument("--models", action="append", default=[], help="cell models that give pin directions")
    parser.add_argument("--balance", type=float, default=0.10, help="largest spread of chain lengths")
    parser.add_argument("--report", help="chain table")
    parser.add_argument("--include", help="testbench include with the chains' lengths and inversions")
    parser.add_argument("--stubs", help="empty modules for unmodelled cells that no instance connects (tap and filler cells)")
    parser.add_argument("--break-link", metavar="CHAIN:POSITION", help="write a copy of the first netlist with one link broken")
    parser.add_argument("--out", help="faulty netlist")
    arguments = parser.parse_args()

    models = {}
    for path in arguments.models:
        with open(path) as handle:
            models.update(read_ports(strip_comments(handle.read())))
    modules = {}
    texts = {}
    try:
        for path in arguments.netlist:
            with open(path) as handle:
                texts[path] = handle.read()
            parsed = parse_netlist(texts[path], models)
            modules.update(parsed)
            for name, module in parsed.items():
                models[name] = module.ports
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        level = trace_level(arguments.top, modules, models)
    except ChainError as error:
        print(f"SCAN CHAINS FAIL {arguments.top}: {error}")
        return 1

    # PHYSICAL CELLS
    if arguments.stubs:
        connected = set()
        unconnected = set()
        for module in modules.values():
            for cell, connections, _ in module.instances.values():
                (connected if connections else unconnected).add(cell)
        with open(arguments.stubs, "w") as handle:
            handle.write("// Written by scripts/scan_chains.py: cells without pins in the netlist\n")
            for cell in sorted(unconnected - connected - set(models)):
                handle.write(f"module {cell}();\nendmodule\n")

    # FAULT COPY
    if arguments.break_link:
        chain, position = (int(field) for field in arguments.break_link.split(":"))
        first = arguments.netlist[0]
        text, target, previous = break_link(texts[first], modules[arguments.top], level, chain, position)
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"fault: {target} takes the scan input of {previous}, so chain {chain} skips {previous}")
        return 0

    problems, spread, spares = check(level, arguments.balance)
    lines = [f"{'chain':<6} {'flops':>6} {'inversions':>10}  {'first flop':<40} last flop"]
    for chain, (flops, inversions) in enumerate(level.chains):
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        lines.append(f"{chain:<6} {len(flops):>6} {inversions:>10}  {first:<40} {last}")
    lines.append(f"scan flops {len(level.flops) - len(spares)}, in chains {sum(len(flops) for flops, _ in level.chains)}, "
                 f"spread {100 * spread:.1f} % of the longest chain")
    lines.append(f"spare flops left out, unclocked and tied: {len(spares)} ({SPARE})")
    lines.extend(f"problem: {problem}" for problem in problems)
    lines.append(f"SCAN CHAINS {'FAIL' if problems else 'PASS'} {arguments.top}")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.include:
        lengths = ", ".join(str(len(flops)) for flops, _ in level.chains)
        inverts = ", ".join(f"1'b{inversions % 2}" for _, inversions in level.chains)
        with open(arguments.include, "w") as handle:
            handle.write(f"// Written by scripts/scan_chains.py from {' '.join(arguments.netlist)}\n")
            handle.write(f"localparam int CHAINS = {len(level.chains)};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
