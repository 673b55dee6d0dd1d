import math
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import essence_bf_model as bf  # noqa: E402
from essence_bf_model import EssenceBF, Tile, sincos, tracking_address  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# STIMULUS HELPERS

def sample_pins(channel, frame_start=False, sample_i=None, sample_q=None):
    sample_i = sample_i or [0] * bf.ANTENNAS
    sample_q = sample_q or [0] * bf.ANTENNAS
    return {
        "smp_valid": 1, "smp_frame_start": int(frame_start), "smp_channel": channel,
        "smp_i": bf.pack_signed(sample_i, bf.SAMPLE_BITS), "smp_q": bf.pack_signed(sample_q, bf.SAMPLE_BITS),
    }


def ring_pins(channel, ring_i, ring_q):
    return {
        "ring_in_valid": 1, "ring_in_channel": channel,
        "ring_in_i": bf.pack_signed(ring_i, bf.RING_BITS), "ring_in_q": bf.pack_signed(ring_q, bf.RING_BITS),
    }


def ring_word(channel):
    return [channel * 8 + beam for beam in range(8)], [-(channel * 8 + beam) - 1 for beam in range(8)]


def run(model, schedule, cycles):
    """Drive a {cycle: pins} schedule and return the output of every cycle."""
    return [model.step(schedule.get(cycle)) for cycle in range(cycles)]


def merge(schedule, cycle, pins):
    schedule.setdefault(cycle, {}).update(pins)


def valid_outputs(outputs):
    return [(cycle, out) for cycle, out in enumerate(outputs) if out["ring_out_valid"]]


def beams(word):
    return bf.unpack_signed(word, bf.RING_BITS, 8)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# SINE-COSINE

@test
def table_spot_values():
    expect(bf.QUARTER_TABLE[0] == 511, "T[0]")
    expect(bf.QUARTER_TABLE[256] == 0, "T[256]")
    expect(bf.QUARTER_TABLE[128] == 361, "T[128]")
    expect(bf.QUARTER_TABLE[64] == 472, "T[64]")
    expect(bf.QUARTER_TABLE[255] == 3, "T[255]")
    cases = {0: (511, 0), 1: (511, -3), 256: (0, -511), 512: (-511, 0), 768: (0, 511), 1023: (511, 3)}
    for top, weight in cases.items():
        expect(sincos(top << 22) == weight, f"sincos({top}) = {sincos(top << 22)}, expected {weight}")
    expect(sincos((5 << 22) | 0x3FFFFF) == sincos(5 << 22), "low phase bits must not matter")


@test
def table_matches_formula_and_symmetry():
    for top in range(1024):
        angle = 2 * math.pi * top / 1024
        exact_cosine = 511 * math.cos(angle)
        exact_sine = -511 * math.sin(angle)
        for value in (exact_cosine, exact_sine):
            expect(abs(abs(value) % 1 - 0.5) > 1e-6, f"rounding tie near p={top}")
        expect(sincos(top << 22) == (bf.round_half_away(exact_cosine), bf.round_half_away(exact_sine)),
               f"fold differs from formula at p={top}")
        cosine, sine = sincos(top << 22)
        expect(max(abs(cosine), abs(sine)) <= 511, f"weight range at p={top}")
        expect(sincos(((1024 - top) % 1024) << 22) == (cosine, -sine), f"mirror symmetry at p={top}")
        expect(sincos(((top + 512) % 1024) << 22) == (-cosine, -sine), f"half-turn symmetry at p={top}")
        expect(sincos(((top + 256) % 1024) << 22) == (sine, -cosine), f"quarter-turn symmetry at p={top}")


# PRODUCTS

@test
def product_range():
    limit_low, limit_high = -(1 << 17), (1 << 17) - 1
    extremes = (-128, -127, -1, 0, 1, 127)
    largest = 0
    for top in range(1024):
        cosine, sine = sincos(top << 22)
        for sample_i in extremes:
            for sample_q in extremes:
                for product in bf.complex_product(sample_i, sample_q, cosine, sine):
                    expect(limit_low <= product <= limit_high, f"product {product} out of 18 bits")
                    largest = max(largest, abs(product))
    widest = max(abs(cosine) + abs(sine) for cosine, sine in (sincos(top << 22) for top in range(1024)))
    expect(largest == 128 * widest, f"largest product {largest}, expected {128 * widest}")
    expect(8 * largest < 1 << 20, "eight products must fit 21 bits")
    expect(bf.complex_product(-128, -128, 511, 0) == (-65408, -65408), "I*C - Q*S at C=511")
    expect(bf.complex_product(3, 5, 7, 11) == (3 * 7 - 5 * 11, 3 * 11 + 5 * 7), "complex product")


# SATURATION

@test
def saturation_both_extremes():
    model = EssenceBF()
    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
    schedule = {}
    # every weight is (511, 0) after the first frame start with cleared registers
    plans = [
        (127, bf.RING_MAX - 1000, bf.RING_MAX),
        (-128, bf.RING_MIN + 1000, bf.RING_MIN),
        (127, bf.RING_MIN, bf.RING_MIN + 8 * 127 * 511),
        (-128, bf.RING_MAX, bf.RING_MAX - 8 * 128 * 511),
        (100, 12345, 12345 + 8 * 100 * 511),
        (127, bf.RING_MAX, bf.RING_MAX),
    ]
    for index, (sample, _, _) in enumerate(plans):
        merge(schedule, 20 + index, sample_pins(index, index == 0, [sample] * 8, [-sample - 1] * 8))
    for index in range(0, len(plans), 2):
        even_i, odd_i = [plans[index][1]] * 8, [plans[index + 1][1]] * 8
        merge(schedule, 4 + index, ring_pins(index, even_i, [-x - 1 for x in even_i]))
        merge(schedule, 5 + index, ring_pins(index + 1, odd_i, [-x - 1 for x in odd_i]))
    outputs = valid_outputs(run(model, schedule, 40))
    expect(len(outputs) == len(plans), "output count")
    for (cycle, out), (sample, upstream, result) in zip(outputs, plans):
        expect(beams(out["ring_out_i"]) == [result] * 8, f"I of sample {sample} upstream {upstream}: {beams(out['ring_out_i'])}")
        expected_q = bf.saturate((-sample - 1) * 8 * 511 - upstream - 1)
        expect(beams(out["ring_out_q"]) == [expected_q] * 8, f"Q of sample {sample} upstream {upstream}")
    expect(model.events["saturate_high"] > 0 and model.events["saturate_low"] > 0, "both saturation events")
    expect(model.status == 0, f"status {model.status:#x}")


# PHASE

@test
def phase_wraps():
    tile = Tile()
    tile.lane(False, False, False, (0, bf.START, 0xFFC00000, 0xF))
    tile.lane(False, False, False, (0, bf.SLOPE, 0x00400000, 0xF))
    tile.lane(False, False, False, (0, bf.START_RATE, 0x80000000, 0xF))
    tile.lane(True, True, False)
    expect(tile.phase[0] == 0xFFC00000, "start applied")
    tile.lane(True, False, False)
    expect(tile.phase[0] == 0x00000000, "phase wraps to zero")
    tile.lane(False, False, False)
    expect(tile.phase[0] == 0x00000000, "invalid cycle holds the phase")
    tile.lane(True, False, False)
    expect(tile.phase[0] == 0x00400000, "phase steps by slope")
    tile.lane(True, True, False)
    expect(tile.active[0][bf.START] == 0x7FC00000, "start advances by its rate with wrap")
    expect(tile.active[0][bf.SLOPE] == 0x00400000, "slope keeps without rate")
    expect(tile.phase[0] == 0x7FC00000, "phase takes the new start")

    model = EssenceBF()
    model.write(tracking_address(0, 0, bf.START), 0xFFC00000)
    model.write(tracking_address(0, 0, bf.SLOPE), 0x00400000)
    schedule = {10 + channel: sample_pins(channel, channel == 0, [100] + [0] * 7) for channel in range(3)}
    outputs = valid_outputs(run(model, schedule, 30))
    first_beam = [beams(out["ring_out_i"])[0] for _, out in outputs]
    expected = [100 * sincos(top << 22)[0] for top in (1023, 0, 1)]
    expect(first_beam == expected, f"wrapped weights {first_beam} vs {expected}")
    expect(beams(outputs[0][1]["ring_out_i"])[1:] == [100 * 511] * 7, "other beams at phase zero")


# LATENCY

@test
def latency_ten_and_idle_zero():
    model = EssenceBF()
    schedule = {5: sample_pins(0, True, [1] * 8, [2] * 8), 6: sample_pins(0x3FF, False, [3] * 8, [0] * 8)}
    merge(schedule, 7, ring_pins(4, [bf.RING_MAX] * 8, [bf.RING_MIN] * 8))
    outputs = run(model, schedule, 30)
    shown = [cycle for cycle, _ in valid_outputs(outputs)]
    expect(shown == [15, 16], f"valid output cycles {shown}")
    expect(outputs[15]["ring_out_channel"] == 0 and outputs[16]["ring_out_channel"] == 0x3FF, "channel follows data")
    expect(beams(outputs[15]["ring_out_i"]) == [8 * 511] * 8, "sum of eight antennas")
    for cycle, out in enumerate(outputs):
        if not out["ring_out_valid"]:
            expect(out == {"ring_out_valid": 0, "ring_out_channel": 0, "ring_out_i": 0, "ring_out_q": 0},
                   f"idle output not zero in cycle {cycle}")


# RING BUFFER

def lead_run(lead, channels=1100, upstream=True):
    """Continuous streams, ring channel c captured lead cycles before sample channel c."""
    model = EssenceBF()
    if upstream:
        model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
    base = max(lead, 0) + 4
    schedule = {}
    for index in range(channels):
        channel = index % 1024
        merge(schedule, base + index, sample_pins(channel, channel == 0))
        merge(schedule, base + index - lead, ring_pins(channel, *ring_word(channel)))
    outputs = valid_outputs(run(model, schedule, base + channels + 20))
    correct = sum(beams(out["ring_out_i"]) == ring_word(out["ring_out_channel"])[0]
                  and beams(out["ring_out_q"]) == ring_word(out["ring_out_channel"])[1] for _, out in outputs)
    return model, len(outputs), correct


@test
def lead_window_ends():
    for lead in (-3, -2, 16, 508):
        model, count, correct = lead_run(lead)
        expect(count == 1100 and correct == count, f"lead {lead}: {correct} of {count} correct")
        expect(model.status == 0, f"lead {lead}: status {model.status:#x}")
    for lead in (-4, 509):
        model, count, correct = lead_run(lead)
        expect(model.underrun, f"lead {lead} must underrun")
        expect(correct < count, f"lead {lead} must lose terms")
    model, count, correct = lead_run(509, upstream=False)
    expect(not model.underrun, "no underrun with upstream disabled")


@test
def pairs_and_underrun():
    model = EssenceBF()
    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
    schedule = {0: ring_pins(7, *ring_word(7))}
    run(model, schedule, 4)
    expect(model.status == bf.STATUS_UNPAIRED, "odd without even is unpaired")
    model.write(bf.STATUS_ADDRESS, bf.STATUS_UNPAIRED)
    expect(model.status == 0, "unpaired clears by writing one")

    schedule = {0: ring_pins(8, *ring_word(8)), 1: ring_pins(10, *ring_word(10)), 2: ring_pins(11, *ring_word(11))}
    run(model, schedule, 6)
    expect(model.status == bf.STATUS_UNPAIRED, "replaced even is unpaired")
    model.write(bf.STATUS_ADDRESS, 0xFFFFFFFF)

    schedule = {0: sample_pins(10, True), 1: sample_pins(11), 3: sample_pins(10), 5: sample_pins(13)}
    outputs = valid_outputs(run(model, schedule, 20))
    terms = [beams(out["ring_out_i"]) for _, out in outputs]
    expect(terms[0] == ring_word(10)[0] and terms[1] == ring_word(11)[0], "pair 10/11 added")
    expect(terms[2] == [0] * 8, "second read of a pair finds it consumed")
    expect(terms[3] == [0] * 8, "odd channel without its even read")
    expect(model.events["underrun"] == 2 and model.underrun, "underrun counted and sticky")

    model.write(bf.STATUS_ADDRESS, bf.STATUS_UNDERRUN)
    model.write(bf.CONTROL_ADDRESS, 0)
    run(model, {0: sample_pins(20), 1: sample_pins(21)}, 15)
    expect(model.status == 0, "no underrun with upstream disabled")


def consecutive_reads(late_pair):
    model = EssenceBF()
    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE)
    # reads of 0, 2, 4 at edges 17, 18, 19 and pair 4/5 ready for the port at edge 17
    rings = [(0, 0), (1, 1), (2, 2), (3, 3), (14, 4), (15, 5)]
    if late_pair:
        rings += [(16, 6), (17, 7)]
    schedule = {}
    for cycle, channel in rings:
        merge(schedule, cycle, ring_pins(channel, *ring_word(channel)))
    for cycle, channel in ((10, 0), (11, 2), (12, 4)):
        merge(schedule, cycle, sample_pins(channel, channel == 0))
    outputs = valid_outputs(run(model, schedule, 30))
    expect([cycle for cycle, _ in outputs] == [20, 21, 22], "output cycles")
    return model, [beams(out["ring_out_i"]) for _, out in outputs]


@test
def waiting_write_takes_the_port_after_one_cycle():
    model, terms = consecutive_reads(late_pair=False)
    expect(terms == [ring_word(0)[0], [0] * 8, ring_word(4)[0]], f"terms {terms}")
    expect(model.events["deferred_write"] == 1 and model.events["lost_read"] == 1, f"events {model.events}")
    expect(model.status == bf.STATUS_UNDERRUN, "lost read sets underrun")


@test
def new_pair_behind_a_taken_port_waits_for_the_read():
    model, terms = consecutive_reads(late_pair=True)
    expect(terms == [ring_word(0)[0], [0] * 8, ring_word(4)[0]], f"terms {terms}")
    expect(model.events["deferred_write"] == 2 and model.events["lost_read"] == 1, f"events {model.events}")
    expect(model.status == bf.STATUS_UNDERRUN, "lost read sets underrun")


@test
def write_register_keeps_up_with_reads_every_cycle():
    model = EssenceBF()
    schedule = {}
    for index in range(64):
        merge(schedule, 10 + index, sample_pins(2 * index, index == 0))
        merge(schedule, index, ring_pins(index, *ring_word(index)))
    run(model, schedule, 100)
    expect(model.events["pair_write"] == 32, f"events {model.events}")
    expect(model.events["lost_read"] > 0, f"events {model.events}")


@test
def core_reset_at_the_pins():
    model = EssenceBF()
    model.write(bf.CONTROL_ADDRESS, bf.UPSTREAM_ENABLE | bf.APPLY_HOLD)
    model.write(tracking_address(0, 0, bf.START), 0x40000000)
    schedule = {cycle: sample_pins(cycle, cycle == 0, [1] * 8, [0] * 8) for cycle in range(60)}
    for cycle in range(20, 28):
        schedule[cycle]["rst_n"] = 0
    responses = {}
    outputs = []
    for cycle in range(75):
        access = ("write", bf.CONTROL_ADDRESS, 0x1, 0xF) if cycle in (23, 24) else None
        outputs.append(model.step(schedule.get(cycle), access))
        responses[cycle] = model.response
    shown = [cycle for cycle, _ in valid_outputs(outputs)]
    # a = 20, R = 28: captures up to a-6 and from R+5 leave, ten cycles later
    expect(shown == list(range(10, 25)) + list(range(43, 70)), f"valid output cycles {shown}")
    expect(outputs[43]["ring_out_channel"] == 33, "first channel after the reset")
    expect(all(out["ring_out_i"] == 0 and out["ring_out_q"] == 0 for out in outputs[43:]),
           "zero products until a frame start")
    expect(responses[23] == ("OKAY", 0) and responses[24] == ("SLVERR", 0), f"responses {responses[23]} {responses[24]}")
    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", 0), "control cleared")
    expect(model.read(tracking_address(0, 0, bf.START)) == ("OKAY", 0), "shadow cleared")
    expect(not model.tiles[0].phase_defined, "phase undefined after the reset")


# TRACKING REGISTERS

@test
def apply_rules():
    model = EssenceBF()
    tile = model.tiles[2]
    model.write(tracking_address(2, 3, bf.START), 0x10000000)
    model.write(tracking_address(2, 3, bf.START_RATE), 0x01000000)
    expect(model.status == bf.STATUS_APPLY_WAITING, "apply waiting after a tracking write")
    model.step(sample_pins(0, True))
    expect(tile.phase[3] == 0x10000000 and not any(tile.pending[3]), "pending values applied")
    expect(model.status == 0, "apply waiting clears at the frame start")

    model.step(sample_pins(1, True), ("write", tracking_address(2, 3, bf.SLOPE), 0x00100000, 0xF))
    expect(tile.active[3][bf.SLOPE] == 0 and tile.pending[3][bf.SLOPE], "write with a frame start waits")
    expect(tile.phase[3] == 0x11000000, "start advanced by its rate")
    expect(model.status == bf.STATUS_APPLY_WAITING, "write wins over the clear")

    model.write(bf.CONTROL_ADDRESS, bf.APPLY_HOLD)
    model.write(tracking_address(2, 3, bf.START_RATE), 0x02000000)
    model.step(sample_pins(0, True))
    expect(tile.active[3] == [0x12000000, 0x01000000, 0, 0], f"held frame start advances only: {tile.active[3]}")
    expect(tile.pending[3] == [False, True, True, False], "pending bits kept under hold")
    expect(model.status == bf.STATUS_APPLY_WAITING, "still waiting under hold")

    model.write(bf.CONTROL_ADDRESS, 0)
    model.step(sample_pins(0, True))
    expect(tile.active[3] == [0x13000000, 0x02000000, 0x00100000, 0], f"release applies all: {tile.active[3]}")
    model.step(sample_pins(1))
    expect(tile.phase[3] == 0x13100000, "phase steps by the new slope")
    expect(model.status == 0, "nothing waiting")

    other = model.tiles[6]
    expect(other.phase[3] == 0 and other.active[3] == [0] * 4, "other antenna untouched")


@test
def register_map():
    model = EssenceBF()
    address = tracking_address(5, 7, bf.SLOPE_RATE)
    expect(address == 0x2FC, f"tracking address {address:#x}")
    expect(model.write(address, 0x11223344) == "OKAY", "tracking write")
    expect(model.read(address) == ("OKAY", 0x11223344), "tracking read returns shadow")
    model.write(address | 0x3, 0xAABBCCDD, strobe=0b0101)
    expect(model.read(address) == ("OKAY", 0x11BB33DD), "byte strobes, low address bits ignored")
    model.step(sample_pins(0, True))
    model.write(tracking_address(1, 0, bf.START), 0x55, strobe=0)
    expect(not model.tiles[1].pending[0][bf.START], "zero strobe writes nothing")
    expect(model.status == 0, "zero strobe leaves apply waiting clear")
    for bad in (0x400, 0x7FC, 0x808, 0xFFC):
        expect(model.write(bad, 1) == "SLVERR", f"write {bad:#x}")
        expect(model.read(bad) == ("SLVERR", 0), f"read {bad:#x}")
    model.write(bf.CONTROL_ADDRESS, 0xFFFFFFFF)
    expect(model.read(bf.CONTROL_ADDRESS) == ("OKAY", 0x3), "control bits")
    model.write(tracking_address(1, 0, bf.START), 0x55, strobe=0b1000)
    expect(model.read(bf.STATUS_ADDRESS) == ("OKAY", bf.STATUS_APPLY_WAITING), "status read")
    model.write(bf.STATUS_ADDRESS, bf.STATUS_APPLY_WAITING)
    expect(model.status == bf.STATUS_APPLY_WAITING, "apply waiting is read-only")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
