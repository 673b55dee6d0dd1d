import math
from dataclasses import dataclass, field

ANTENNAS = 8
PORT_BEAMS = 8
LATENCY = 10

SAMPLE_BITS = 8
PRODUCT_BITS = 18
RING_BITS = 24
RING_MAX = (1 << (RING_BITS - 1)) - 1
RING_MIN = -(1 << (RING_BITS - 1))
CHANNEL_MASK = 0x3FF
PHASE_MASK = 0xFFFFFFFF

RING_ADDRESSES = 256
READ_EDGE = 7
TOP_RESET_DELAY = 4
FEEDER_RESET_DELAY = 5

TRACKING_END = 0x400
CONTROL_ADDRESS = 0x800
STATUS_ADDRESS = 0x804

START, START_RATE, SLOPE, SLOPE_RATE = range(4)

UPSTREAM_ENABLE = 0x1
APPLY_HOLD = 0x2
STATUS_UNDERRUN = 0x1
STATUS_APPLY_WAITING = 0x2
STATUS_UNPAIRED = 0x4


# FIELD HELPERS

def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_signed(word, width, count):
    return [to_signed(word >> (width * k), width) for k in range(count)]


def pack_signed(values, width):
    mask = (1 << width) - 1
    word = 0
    for k, value in enumerate(values):
        word |= (value & mask) << (width * k)
    return word


def saturate(value):
    return max(RING_MIN, min(RING_MAX, value))


# SINE-COSINE

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


QUARTER_TABLE = [round_half_away(511 * math.cos(2 * math.pi * j / 1024)) for j in range(257)]


def sincos(phase):
    """Weight (C, S) for a 32-bit phase, C = cos and S = -sin of the top 10 bits."""
    top = (phase >> 22) & 0x3FF
    quadrant = top >> 8
    index = top & 0xFF
    if quadrant == 0:
        cosine, sine = QUARTER_TABLE[index], QUARTER_TABLE[256 - index]
    elif quadrant == 1:
        cosine, sine = -QUARTER_TABLE[256 - index], QUARTER_TABLE[index]
    elif quadrant == 2:
        cosine, sine = -QUARTER_TABLE[index], -QUARTER_TABLE[256 - index]
    else:
        cosine, sine = QUARTER_TABLE[256 - index], -QUARTER_TABLE[index]
    return cosine, -sine


def complex_product(sample_i, sample_q, cosine, sine):
    return sample_i * cosine - sample_q * sine, sample_i * sine + sample_q * cosine


# TILE

class Tile:
    """Tracking registers, phase and products of one antenna, driven by its lane."""

    def __init__(self, beams=PORT_BEAMS):
        self.beams = beams
        self.reset()

    def reset(self):
        self.shadow = [[0] * 4 for _ in range(self.beams)]
        self.pending = [[False] * 4 for _ in range(self.beams)]
        self.active = [[0] * 4 for _ in range(self.beams)]
        self.phase = [0] * self.beams
        self.phase_defined = False

    def lane(self, valid, frame_start, apply_hold, write=None):
        """One lane cycle: frame start or phase step first, then a register write."""
        if valid and frame_start:
            for beam in range(self.beams):
                self._frame_start(beam, apply_hold)
            self.phase_defined = True
        elif valid:
            for beam in range(self.beams):
                self.phase[beam] = (self.phase[beam] + self.active[beam][SLOPE]) & PHASE_MASK

        if write is not None:
            beam, register, data, strobe = write
            if beam < self.beams and strobe & 0xF:
                value = self.shadow[beam][register]
                for byte in range(4):
                    if strobe >> byte & 1:
                        mask = 0xFF << (8 * byte)
                        value = (value & ~mask) | (data & mask)
                self.shadow[beam][register] = value & PHASE_MASK
                self.pending[beam][register] = True

    def _frame_start(self, beam, apply_hold):
        active = self.active[beam]
        shadow = self.shadow[beam]
        pending = self.pending[beam]
        advanced_start = (active[START] + active[START_RATE]) & PHASE_MASK
        advanced_slope = (active[SLOPE] + active[SLOPE_RATE]) & PHASE_MASK

        if apply_hold:
            updated = [advanced_start, active[START_RATE], advanced_slope, active[SLOPE_RATE]]
        else:
            updated = [
                shadow[START] if pending[START] else advanced_start,
                shadow[START_RATE] if pending[START_RATE] else active[START_RATE],
                shadow[SLOPE] if pending[SLOPE] else advanced_slope,
                shadow[SLOPE_RATE] if pending[SLOPE_RATE] else active[SLOPE_RATE],
            ]
            self.pending[beam] = [False] * 4

        self.active[beam] = updated
        self.phase[beam] = updated[START]

    def weights(self):
        if not self.phase_defined:
            return [(0, 0)] * PORT_BEAMS
        weights = [sincos(phase) for phase in self.phase]
        return weights + [(0, 0)] * (PORT_BEAMS - self.beams)

    def products(self, sample_i, sample_q):
        return [complex_product(sample_i, sample_q, cosine, sine) for cosine, sine in self.weights()]


# PIPELINE RECORDS

@dataclass
class Channel:
    valid: bool = False
    channel: int = 0
    sum_i: list = field(default_factory=lambda: [0] * PORT_BEAMS)
    sum_q: list = field(default_factory=lambda: [0] * PORT_BEAMS)


@dataclass
class RingWord:
    channel: int
    ring_i: list
    ring_q: list


@dataclass
class PairWrite:
    address: int
    tag: int
    even: RingWord
    odd: RingWord
    waited: bool = False


@dataclass
class PairRead:
    label: int
    hit: bool
    even: RingWord = None
    odd: RingWord = None


def idle_inputs():
    return {
        "smp_valid": 0, "smp_frame_start": 0, "smp_channel": 0, "smp_i": 0, "smp_q": 0,
        "ring_in_valid": 0, "ring_in_channel": 0, "ring_in_i": 0, "ring_in_q": 0,
    }


# TOP

class EssenceBF:
    """Port-level model of the top, one step() per clk cycle."""

    def __init__(self, beams=PORT_BEAMS):
        self.tiles = [Tile(beams) for _ in range(ANTENNAS)]
        self.events = dict.fromkeys(
            ["saturate_high", "saturate_low", "underrun", "unpaired", "lost_read", "deferred_write", "pair_write"], 0)
        self.response = None
        self.reset()

    def reset(self):
        """State after a completed rst_n."""
        self.reset_history = [1] * (FEEDER_RESET_DELAY + 1)
        for tile in self.tiles:
            tile.reset()
        self.ring_register = None
        self._reset_top()

    def _reset_top(self):
        self.control = 0
        self.underrun = False
        self.unpaired = False
        self.apply_waiting = False
        self.pipe = [Channel() for _ in range(LATENCY - 1)]
        self.output = self._idle_output()
        self.even_register = None
        self.write_register = None
        self.read_stage = None
        self.pair_register = None
        self.memory = [None] * RING_ADDRESSES
        self.tag = [0] * RING_ADDRESSES
        self.written = [False] * RING_ADDRESSES

    @staticmethod
    def _idle_output():
        return {"ring_out_valid": 0, "ring_out_channel": 0, "ring_out_i": 0, "ring_out_q": 0}

    @property
    def status(self):
        return ((STATUS_UNDERRUN if self.underrun else 0)
                | (STATUS_APPLY_WAITING if self.apply_waiting else 0)
                | (STATUS_UNPAIRED if self.unpaired else 0))

    def step(self, inputs=None, access=None):
        """Return this cycle's output pins, then take the clk edge that ends the cycle.

        access (kind, address, data, strobe) enters R1 at this edge, and its
        (response, read_data) is left in self.response.
        """
        pins = idle_inputs()
        if inputs:
            pins.update(inputs)
        shown = dict(self.output)

        # rst_n reaches the top registers 3 edges and the feeder 4 edges after the pin
        self.reset_history = [int(bool(pins.get("rst_n", 1)))] + self.reset_history[:-1]
        top_reset = not self.reset_history[TOP_RESET_DELAY]
        feeder_reset = not self.reset_history[FEEDER_RESET_DELAY]
        executed = None if top_reset else access

        status = self.status
        drops = self.events["unpaired"]
        missed = self._output_edge()
        self._pair_edge()
        self._ring_input_edge(pins, feeder_reset)
        self._lane_edge(pins, executed, status, feeder_reset)

        # sticky bits set after the clear, so a set in the same cycle wins
        if missed:
            self.underrun = True
        if self.events["unpaired"] > drops:
            self.unpaired = True

        if top_reset:
            self._reset_top()
            self.response = ("SLVERR", 0) if access else None
        return shown

    # R10: upstream term, saturation, output register
    def _output_edge(self):
        entry = self.pipe[LATENCY - 2]
        if not entry.valid:
            self.output = self._idle_output()
            return False

        term_i = [0] * PORT_BEAMS
        term_q = [0] * PORT_BEAMS
        missed = False
        if self.control & UPSTREAM_ENABLE:
            pair = self.pair_register
            if pair is not None and pair.hit and pair.label == entry.channel >> 1:
                word = pair.odd if entry.channel & 1 else pair.even
                term_i, term_q = word.ring_i, word.ring_q
            else:
                missed = True
                self.events["underrun"] += 1

        out_i = [self._saturate_counted(s + t) for s, t in zip(entry.sum_i, term_i)]
        out_q = [self._saturate_counted(s + t) for s, t in zip(entry.sum_q, term_q)]
        self.output = {
            "ring_out_valid": 1,
            "ring_out_channel": entry.channel,
            "ring_out_i": pack_signed(out_i, RING_BITS),
            "ring_out_q": pack_signed(out_q, RING_BITS),
        }
        return missed

    def _saturate_counted(self, value):
        if value > RING_MAX:
            self.events["saturate_high"] += 1
        elif value < RING_MIN:
            self.events["saturate_low"] += 1
        return saturate(value)

    # pair register, SRAM port, pair assembly
    def _pair_edge(self):
        if self.read_stage is not None:
            self.pair_register = self.read_stage

        entry = self.pipe[READ_EDGE - 1]
        read_request = entry.valid and not entry.channel & 1
        write = self.write_register
        self.read_stage = None

        # A write that has waited one cycle takes the port, and that cycle's read is lost.
        if write is not None and write.waited:
            self._store(write)
            if read_request:
                self.read_stage = PairRead(label=entry.channel >> 1, hit=False)
                self.events["lost_read"] += 1
        elif read_request:
            address = (entry.channel >> 1) & 0xFF
            hit = self.written[address] and self.tag[address] == entry.channel >> 9
            stored = self.memory[address]
            even, odd = stored if stored else (None, None)
            self.read_stage = PairRead(label=entry.channel >> 1, hit=hit, even=even, odd=odd)
            self.written[address] = False
            if write is not None:
                write.waited = True
                self.events["deferred_write"] += 1
        elif write is not None:
            self._store(write)

    def _store(self, write):
        self.memory[write.address] = (write.even, write.odd)
        self.tag[write.address] = write.tag
        self.written[write.address] = True
        self.write_register = None
        self.events["pair_write"] += 1

    def _pair_arriving(self):
        incoming = self.ring_register
        return (incoming is not None and incoming.channel & 1 == 1 and self.even_register is not None
                and self.even_register.channel >> 1 == incoming.channel >> 1)

    def _ring_input_edge(self, pins, feeder_reset):
        incoming = self.ring_register
        if incoming is not None:
            if not incoming.channel & 1:
                if self.even_register is not None:
                    self._drop()
                self.even_register = incoming
            elif self._pair_arriving():
                if self.write_register is not None:
                    raise RuntimeError("pair write register overrun")
                self.write_register = PairWrite(
                    address=(incoming.channel >> 1) & 0xFF,
                    tag=incoming.channel >> 9,
                    even=self.even_register,
                    odd=incoming)
                self.even_register = None
            else:
                self._drop()

        if pins["ring_in_valid"] and not feeder_reset:
            self.ring_register = RingWord(
                channel=pins["ring_in_channel"] & CHANNEL_MASK,
                ring_i=unpack_signed(pins["ring_in_i"], RING_BITS, PORT_BEAMS),
                ring_q=unpack_signed(pins["ring_in_q"], RING_BITS, PORT_BEAMS))
        else:
            self.ring_register = None

    def _drop(self):
        self.events["unpaired"] += 1

    # R1: feeder, lane through the tiles, register port
    def _lane_edge(self, pins, access, status, feeder_reset):
        # Tiles take their reset with the feeder, because the model applies the lane at R1 and not c+1 edges later.
        if feeder_reset:
            for tile in self.tiles:
                tile.reset()
            self.pipe = [Channel()] + self.pipe[:-1]
            self.response = ("SLVERR", 0) if access else None
            return

        valid = bool(pins["smp_valid"])
        frame_start = valid and bool(pins["smp_frame_start"])
        apply_hold = bool(self.control & APPLY_HOLD)
        samples_i = unpack_signed(pins["smp_i"], SAMPLE_BITS, ANTENNAS)
        samples_q = unpack_signed(pins["smp_q"], SAMPLE_BITS, ANTENNAS)

        decoded = decode_access(access) if access else None
        tracking_write = None
        if decoded and decoded[0] == "tracking" and access[0] == "write":
            tracking_write = decoded[1:]

        entry = Channel(valid=valid, channel=pins["smp_channel"] & CHANNEL_MASK if valid else 0)
        for antenna, tile in enumerate(self.tiles):
            write = None
            if tracking_write and tracking_write[0] == antenna:
                write = tracking_write[1:] + (access[2], access[3])
            tile.lane(valid, frame_start, apply_hold, write)
            if valid:
                for beam, (product_i, product_q) in enumerate(tile.products(samples_i[antenna], samples_q[antenna])):
                    entry.sum_i[beam] += product_i
                    entry.sum_q[beam] += product_q
        self.pipe = [entry] + self.pipe[:-1]

        # status and register port
        if tracking_write and access[3] & 0xF:
            self.apply_waiting = True
        elif frame_start and not apply_hold:
            self.apply_waiting = False
        self.response = self._register_port(access, decoded, status) if access else None

    def _register_port(self, access, decoded, status):
        kind, address, data, strobe = access
        if decoded is None:
            return ("SLVERR", 0)
        if decoded[0] == "tracking":
            antenna, beam, register = decoded[1:]
            tile = self.tiles[antenna]
            if beam >= tile.beams:
                return ("OKAY", 0)
            return ("OKAY", 0 if kind == "write" else tile.shadow[beam][register])
        if decoded[0] == "control":
            read_data = self.control
            if kind == "write" and strobe & 1:
                self.control = data & (UPSTREAM_ENABLE | APPLY_HOLD)
            return ("OKAY", 0 if kind == "write" else read_data)
        if kind == "write" and strobe & 1:
            if data & STATUS_UNDERRUN:
                self.underrun = False
            if data & STATUS_UNPAIRED:
                self.unpaired = False
        return ("OKAY", 0 if kind == "write" else status)

    # register access through the register port
    def write(self, address, data, strobe=0xF, inputs=None):
        self.step(inputs, ("write", address, data, strobe))
        return self.response[0]

    def read(self, address, inputs=None):
        self.step(inputs, ("read", address, 0, 0))
        return self.response


def decode_access(access):
    """Address map: tracking (antenna, beam, register), control, status or None for SLVERR."""
    address = access[1] & 0xFFC
    if address < TRACKING_END:
        return ("tracking", address >> 7 & 0x7, address >> 4 & 0x7, address >> 2 & 0x3)
    if address == CONTROL_ADDRESS:
        return ("control",)
    if address == STATUS_ADDRESS:
        return ("status",)
    return None


def tracking_address(antenna, beam, register):
    return antenna << 7 | beam << 4 | register << 2
