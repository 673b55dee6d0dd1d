import re
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<punct>[()\[\]{}:,.;=#])"
    r"|(?P<other>\S)"
)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|^\s*`[^\n]*", re.S | re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# LEF PINS

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()

    @property
    def is_register(self):
        return bool(self.clock_pins)

    def bus_bits(self, pin):
        """Bit names of a bus pin, most significant first, or None for a scalar pin."""
        if pin in self.directions:
            return None
        indices = []
        for name in self.directions:
            match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
            if match:
                indices.append(int(match.group(1)))
        if not indices:
            raise NetlistError(f"master {self.name} has no pin {pin}")
        return [f"{pin}[{index}]" for index in sorted(indices, reverse=True)]


def read_lef_masters(paths, clock_pins=None):
    """Pin directions of every MACRO in the LEF files. clock_pins adds {master: [pin]} for macros whose
    clock pin is not marked USE CLOCK."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1].replace("\\", "")
            elif words[0] == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";").upper() == "CLOCK":
                master.clock_pins.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    for name, pins in (clock_pins or {}).items():
        if name in masters:
            masters[name].clock_pins.update(pins)
    return masters


# VERILOG

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions.get(port))
                for bit in self.bits(port)]


def tokenize(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        yield kind, value


class Parser:
    def __init__(self, text, path):
        try:
            self.tokens = list(tokenize(text))
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
        self.position = 0
        self.path = path

    def fail(self, message):
        context = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail("expected a name")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail("expected an integer")
        return int(value)

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif kind == "name" and value in ("timescale", "default_nettype"):
                continue
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.take("#")
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not supported")
                if kind in ("name", "escaped"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign with unequal widths")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("unexpected statement")

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            depth += (value == opening) - (value == closing)

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span is not None:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.peek()[1] == "=":
                self.fail("net declaration assignments are not supported")
            if self.take()[1] == ";":
                return

    def expression(self, module):
        """Bits of an expression, most significant first; None stands for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 32
            return [None] * width
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.balanced("(", ")")
        name = self.identifier()
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_verilog(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text(), path).modules())
    return modules


# FLAT DESIGN

class Cell:
    __slots__ = ("name", "master", "inputs", "outputs", "clocks")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.inputs = []
        self.outputs = []
        self.clocks = []


class Design:
    """The top module linked flat: leaf cells named by their hierarchical path (with '/'), and nets merged
    across ports and assigns."""

    def __init__(self, modules, masters, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.masters = masters
        self.top = modules[top]
        self.parent = []
        self.net_ids = {}
        self.cells = []
        self.instances = defaultdict(int)
        self.link(self.top, "", {})
        self.finish()

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.net_ids[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def link(self, module, prefix, port_nets):
        def local(bit):
            if bit is None:
                return None
            if bit in port_nets:
                return port_nets[bit]
            return self.net(prefix + bit)

        for left, right in module.assigns:
            left_net, right_net = local(left), local(right)
            if left_net is not None and right_net is not None:
                self.join(left_net, right_net)

        for master_name, name, connections in module.instances:
            path = prefix + name
            self.instances[master_name] += 1
            if master_name in self.modules:
                child = self.modules[master_name]
                child_ports = {}
                for pin, bits in connections:
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise NetlistError(f"{path}: pin {pin} has {len(formal)} bits, connected to {len(bits)}")
                    for formal_bit, bit in zip(formal, bits):
                        net = local(bit)
                        child_ports[formal_bit] = net if net is not None else self.net(f"{path}/{formal_bit}")
                self.link(child, path + "/", child_ports)
                continue
            master = self.masters.get(master_name)
            if master is None:
                raise NetlistError(f"{path}: no module or LEF master {master_name}")
            cell = Cell(path, master)
            for pin, bits in connections:
                pins = master.bus_bits(pin) or [pin]
                if len(pins) != len(bits):
                    raise NetlistError(f"{path}: pin {pin} has {len(pins)} bits, connected to {len(bits)}")
                for pin_bit, bit in zip(pins, bits):
                    net = local(bit)
                    if net is None:
                        continue
                    direction = master.directions.get(pin_bit)
                    if direction is None:
                        raise NetlistError(f"{path}: master {master.name} has no pin {pin_bit}")
                    if pin_bit in master.clock_pins:
                        cell.clocks.append((pin_bit, net))
                    elif direction == "output":
                        cell.outputs.append((pin_bit, net))
                    elif direction == "input":
                        cell.inputs.append((pin_bit, net))
            self.cells.append(cell)

        if module is self.top:
            self.inputs = {bit: self.net(bit) for bit in module.port_bits("input")}
            self.outputs = {bit: self.net(bit) for bit in module.port_bits("output")}

    def finish(self):
        """Drivers and loads by merged net."""
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_ports = defaultdict(list)
        self.clock_loads = defaultdict(list)
        for cell in self.cells:
            cell.inputs = [(pin, self.find(net)) for pin, net in cell.inputs]
            cell.outputs = [(pin, self.find(net)) for pin, net in cell.outputs]
            cell.clocks = [(pin, self.find(net)) for pin, net in cell.clocks]
            for pin, net in cell.outputs:
                self.drivers[net].append(cell)
            for pin, net in cell.inputs:
                self.loads[net].append((cell, pin))
            for pin, net in cell.clocks:
                self.clock_loads[net].append((cell, pin))
        self.inputs = {bit: self.find(net) for bit, net in self.inputs.items()}
        self.outputs = {bit: self.find(net) for bit, net in self.outputs.items()}
        for bit, net in self.outputs.items():
            self.output_ports[net].append(bit)
