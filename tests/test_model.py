"""Checks of the reference model against the specification and of the vectors it writes."""

import argparse
import contextlib
import io
import math
import random
import struct
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fp32  # noqa: E402
import gen_vectors  # noqa: E402
from butterfly import (CTX_ADDRESS, IDLE, LANES, MODE_BASE, NEXT_ADDRESS, STATUS_ADDRESS,  # noqa: E402
                       Crossbar, Flit, mode_address)

CASES = ROOT / "tests" / "cases"

# Worked examples of the specification, in the order of its table
WORKED_EXAMPLES = [
    (0x3F800000, 0x3F800000, 0x40000000, "1.0 + 1.0"),
    (0x3F800000, 0x33800000, 0x3F800000, "tie to even, down"),
    (0x3F800001, 0x33800000, 0x3F800002, "tie to even, up"),
    (0x00400000, 0x80000000, 0x00000000, "subnormal + -0"),
    (0x80400000, 0x80000000, 0x80000000, "negative subnormal + -0"),
    (0x00800001, 0x80800000, 0x00000000, "2^-149 flushed, sign +"),
    (0x80800001, 0x00800000, 0x80000000, "flushed, sign -"),
    (0x7F7FFFFF, 0x73800000, 0x7F800000, "overflow after rounding"),
    (0x7F800000, 0xFF800000, 0x7FC00000, "inf - inf"),
    (0x7F800001, 0x3F800000, 0x7FC00000, "signalling NaN"),
    (0xC0400000, 0x40400000, 0x00000000, "-3.0 + 3.0"),
]

# Worked by hand from the numbered rules
RULE_CASES = [
    # Rule 1, zero or subnormal input
    (0x00000001, 0x3F800000, 0x3F800000, "subnormal + 1.0"),
    (0x807FFFFF, 0x00000000, 0x00000000, "negative subnormal + +0"),
    (0x80000001, 0x80000000, 0x80000000, "negative subnormal + -0"),
    (0x807FFFFF, 0x807FFFFF, 0x80000000, "two negative subnormals"),
    (0x00400000, 0x00400000, 0x00000000, "two subnormals whose true sum is normal"),
    # Rule 2, NaN input
    (0xFFC00000, 0x7F800000, 0x7FC00000, "negative NaN + inf"),
    (0x3F800000, 0x7FA00000, 0x7FC00000, "1.0 + signalling NaN"),
    (0x7FFFFFFF, 0xFFFFFFFF, 0x7FC00000, "NaN payloads"),
    (0x7F800001, 0x00000001, 0x7FC00000, "NaN + subnormal"),
    # Rule 3, infinities
    (0xFF800000, 0x7F800000, 0x7FC00000, "-inf + inf"),
    (0x7F800000, 0x7F800000, 0x7F800000, "inf + inf"),
    (0xFF800000, 0xFF800000, 0xFF800000, "-inf + -inf"),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000, "-inf + largest"),
    (0x00000001, 0x7F800000, 0x7F800000, "subnormal + inf"),
    # Rule 4, zeros
    (0x80000000, 0x80000000, 0x80000000, "-0 + -0"),
    (0x80000000, 0x00000000, 0x00000000, "-0 + +0"),
    (0x00000000, 0xBF800000, 0xBF800000, "+0 + -1.0"),
    (0x80000000, 0x00800000, 0x00800000, "-0 + smallest normal"),
    # Rule 5, exact cancellation
    (0x3F800000, 0xBF800000, 0x00000000, "1.0 - 1.0"),
    (0xFF7FFFFF, 0x7F7FFFFF, 0x00000000, "-largest + largest"),
    (0x80800000, 0x00800000, 0x00000000, "-smallest normal + smallest normal"),
    # Rule 6, rounding
    (0x3F800000, 0x33000000, 0x3F800000, "1.0 + quarter ulp"),
    (0x3F800000, 0x33800001, 0x3F800001, "1.0 + just over half ulp"),
    (0x3F800000, 0xB3000000, 0x3F800000, "1.0 - 2^-25, tie below 1.0"),
    (0x3F800000, 0xB3800000, 0x3F7FFFFF, "1.0 - 2^-24, exact"),
    (0x3F800000, 0xB3400000, 0x3F7FFFFF, "1.0 - 3 x 2^-26"),
    (0x4B800000, 0x3F800000, 0x4B800000, "2^24 + 1, tie"),
    (0x4B800001, 0x3F800000, 0x4B800002, "2^24 + 2 + 1, tie"),
    (0x3FFFFFFF, 0x3F800000, 0x40400000, "carry into the next binade, tie"),
    (0x3F800000, 0x00800000, 0x3F800000, "1.0 + smallest normal"),
    (0xBF800000, 0x00800000, 0xBF800000, "-1.0 + smallest normal"),
    # Rule 6, overflow
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000, "largest + largest"),
    (0xFF7FFFFF, 0xF3800000, 0xFF800000, "-largest - ulp"),
    (0x7F7FFFFF, 0x73000000, 0x7F800000, "largest + half ulp, tie"),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF, "largest + under half ulp"),
    # Rule 6, tiny results
    (0x00FFFFFF, 0x80800000, 0x00000000, "tiny positive difference"),
    (0x80FFFFFF, 0x00800000, 0x80000000, "tiny negative difference"),
    (0x01000000, 0x80800001, 0x00000000, "2^-125 - (2^-126 + 2^-149)"),
    (0x01000001, 0x80800000, 0x00800002, "difference just normal"),
    (0x00800000, 0x00800000, 0x01000000, "smallest normal doubled"),
]


class Results:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))

    def run(self, name, function):
        try:
            function(self)
        except Exception as error:
            self.failed += 1
            last = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {name}: {type(error).__name__}: {error} (line {last.lineno})")


# Independent adder

def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def from_float(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0x7F800000 if value > 0 else 0xFF800000


def reference_add(a, b):
    """Binary32 addition through doubles, which round once more harmlessly (53 >= 2 x 24 + 2)."""
    def flushed(word):
        return word & 0x80000000 if word & 0x7F800000 == 0 else word

    a = flushed(a)
    b = flushed(b)
    x = to_float(a)
    y = to_float(b)
    if math.isnan(x) or math.isnan(y):
        return 0x7FC00000
    if x == 0 and y == 0:
        return 0x80000000 if a == b == 0x80000000 else 0
    if x == 0:
        return b
    if y == 0:
        return a
    total = x + y
    if math.isnan(total):
        return 0x7FC00000
    if total == 0:
        return 0
    if math.isfinite(total) and abs(total) < 2.0 ** -126:
        return 0x80000000 if total < 0 else 0
    return from_float(total)


# Adder checks

def make_fp32_hand_cases(bad_case):
    cases = WORKED_EXAMPLES + RULE_CASES
    if bad_case:
        a, b, expected, name = cases[0]
        cases = [(a, b, expected ^ 1, name + " (deliberately wrong)")] + cases[1:]
    return cases


def test_fp32_hand_cases(results, bad_case):
    for a, b, expected, name in make_fp32_hand_cases(bad_case):
        for x, y in ((a, b), (b, a)):
            got = fp32.add(x, y)
            results.check(f"fp32 {name}", got == expected,
                          f"{x:08X} + {y:08X} gave {got:08X}, expected {expected:08X}")


def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("//"):
            continue
        words += [int(token, 16) for token in line.split()]
    return words


def test_fp32_reference(results):
    rng = random.Random(7)
    pairs = []
    for _ in range(20000):
        exponent = rng.randint(1, 254)
        near = max(1, min(254, exponent + rng.randint(-30, 30)))
        a = fp32.pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
        b = fp32.pack(rng.getrandbits(1), near, rng.getrandbits(23))
        pairs.append((a, b))
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(20000)]
    mismatches = [(a, b) for a, b in pairs if fp32.add(a, b) != reference_add(a, b)]
    detail = ", ".join(f"{a:08X} + {b:08X}" for a, b in mismatches[:5])
    results.check("fp32 random pairs against doubles", not mismatches, f"{len(mismatches)} differ: {detail}")


def test_fp32_file(results):
    path = CASES / "fp32_add.hex"
    header = path.read_text().splitlines()[0]
    results.check("fp32_add.hex header", header.startswith("// Generated by") and "do not edit" in header)
    words = read_words(path)
    count = words[0]
    results.check("fp32_add.hex size", count <= 4096 and len(words) == 1 + 3 * count,
                  f"{count} vectors in {len(words)} words")
    vectors = [words[1 + 3 * k: 4 + 3 * k] for k in range(count)]
    first = [(a, b, expected) for a, b, expected, _ in WORKED_EXAMPLES]
    results.check("fp32_add.hex opens with the worked examples",
                  [tuple(vector) for vector in vectors[:len(first)]] == first)
    wrong = [vector for vector in vectors if reference_add(vector[0], vector[1]) != vector[2]]
    detail = ", ".join(" ".join(f"{word:08X}" for word in vector) for vector in wrong[:5])
    results.check("fp32_add.hex against doubles", not wrong, f"{len(wrong)} differ: {detail}")
    commuted = [vector for vector in vectors if fp32.add(vector[1], vector[0]) != vector[2]]
    results.check("fp32_add.hex commutes", not commuted, f"{len(commuted)} differ")


# Crossbar helpers

def idle():
    return [IDLE] * LANES


def flits(values, valid=True, last=False):
    return [Flit(valid, last, value) for value in values]


def pair(low, high):
    return (high << 32) | low


def run_cycles(model, inputs, extra=25):
    """Step through (reduce, mcast) inputs and then idle cycles, returning every output."""
    outputs = [model.step(reduce_inputs, mcast_inputs) for reduce_inputs, mcast_inputs in inputs]
    outputs += [model.step(idle(), idle()) for _ in range(extra)]
    return outputs


def set_modes(model, modes):
    """Write MODE for every lane from {context: function of lane}, then let the writes land."""
    for context, mode_of_lane in modes.items():
        for lane in range(LANES):
            model.write(mode_address(lane, context), mode_of_lane(lane))
    model.step(idle(), idle())


def first_valid(outputs, path, lane):
    for cycle, cycle_outputs in enumerate(outputs):
        flit = cycle_outputs[path][lane]
        if flit is not None and flit.valid:
            return cycle, flit
    return None, None


REDUCE = 0
MCAST = 1


# Crossbar checks

def test_identity_after_reset(results):
    model = Crossbar()
    rng = random.Random(11)
    reduce_data = [rng.getrandbits(64) for _ in range(LANES)]
    mcast_data = [rng.getrandbits(64) for _ in range(LANES)]
    outputs = run_cycles(model, [(flits(reduce_data), flits(mcast_data, last=True))])
    for lane in range(LANES):
        cycle, flit = first_valid(outputs, REDUCE, lane)
        results.check(f"identity reduce lane {lane}", cycle == 19 and flit.data == reduce_data[lane] and not flit.last,
                      f"cycle {cycle}")
        cycle, flit = first_valid(outputs, MCAST, lane)
        results.check(f"identity mcast lane {lane}", cycle == 7 and flit.data == mcast_data[lane] and flit.last,
                      f"cycle {cycle}")
    undefined = all(outputs[cycle][REDUCE][lane] is None for cycle in range(19) for lane in range(LANES))
    results.check("reduce outputs undefined before the first flit", undefined)


def test_group_of_four(results):
    model = Crossbar()
    set_modes(model, {0: lambda lane: 0x0A})
    values = [0x3F800000, 0x33800000, 0x33800000, 0x3F800001,
              0x40400000, 0xC0400000, 0x00400000, 0x80000000,
              0x7F7FFFFF, 0x73800000, 0x7F800000, 0x3F800000,
              0x41200000, 0xC1200000, 0x3DCCCCCD, 0x3E4CCCCD]
    data = [pair(value, values[lane ^ 5]) for lane, value in enumerate(values)]
    outputs = run_cycles(model, [(flits(data), idle())])
    for group in range(4):
        lanes = range(4 * group, 4 * group + 4)
        low = [data[lane] & 0xFFFFFFFF for lane in lanes]
        high = [data[lane] >> 32 for lane in lanes]
        sum_low = fp32.add(fp32.add(low[0], low[1]), fp32.add(low[2], low[3]))
        sum_high = fp32.add(fp32.add(high[0], high[1]), fp32.add(high[2], high[3]))
        for lane in lanes:
            flit = outputs[19][REDUCE][lane]
            results.check(f"group of 4, lane {lane}", flit.valid and flit.data == pair(sum_low, sum_high),
                          f"{flit.data:016X}, expected {pair(sum_low, sum_high):016X}")
    results.check("group of 4 sets no STATUS bit", model.read(STATUS_ADDRESS) == 0)
    results.check("group 0 sum is (1 + 2^-24) + (2^-24 + (1 + 2^-23)) = 2 + 2^-22",
                  outputs[19][REDUCE][0].data & 0xFFFFFFFF == 0x40000001)


def test_take_at_stage_two(results):
    model = Crossbar()
    set_modes(model, {0: lambda lane: 0x10})
    data = [0x1111000000000000 + lane for lane in range(LANES)]
    last = [lane % 3 == 0 for lane in range(LANES)]
    valid = [lane != 6 for lane in range(LANES)]
    inputs = [Flit(valid[lane], last[lane], data[lane]) for lane in range(LANES)]
    outputs = run_cycles(model, [(inputs, idle())])
    for lane in range(LANES):
        source = lane ^ 4
        flit = outputs[19][REDUCE][lane]
        if source == 6:
            results.check(f"take from invalid partner, lane {lane}", flit is None)
        else:
            results.check(f"take at stage 2, lane {lane}",
                          flit.valid and flit.data == data[source] and flit.last == last[source])
    results.check("take sets no partner-missing bit", model.read(STATUS_ADDRESS) & 0xFFFF == 0)


def test_copy_broadcast(results):
    model = Crossbar()

    # Stage s copies into every lane whose bit s is set, so bank 0 reaches all lanes
    def broadcast(lane):
        return sum(1 << (8 + stage) for stage in range(4) if lane >> stage & 1)

    set_modes(model, {0: broadcast})
    data = [0xABCD000000000000 + lane for lane in range(LANES)]
    outputs = run_cycles(model, [(idle(), flits(data))])
    for lane in range(LANES):
        flit = outputs[7][MCAST][lane]
        results.check(f"copy broadcast, lane {lane}", flit.valid and flit.data == data[0])


def test_missing_partner(results):
    model = Crossbar()
    set_modes(model, {0: lambda lane: 0x02})
    data = [pair(0x3F800000 + lane, 0x40000000) for lane in range(LANES)]
    valid = [lane != 3 for lane in range(LANES)]
    inputs = [Flit(valid[lane], False, data[lane]) for lane in range(LANES)]
    outputs = run_cycles(model, [(inputs, idle())])
    results.check("missing partner sets bit 2 only", model.read(STATUS_ADDRESS) == 1 << 2,
                  f"STATUS {model.read(STATUS_ADDRESS):05X}")
    results.check("missing partner passes own flit", outputs[19][REDUCE][2].data == data[2])
    results.check("invalid own flit stays invalid", outputs[19][REDUCE][3] is None)

    # Write 1 to clear
    model.write(STATUS_ADDRESS, 1 << 2)
    model.step(idle(), idle())
    results.check("STATUS write 1 clears", model.read(STATUS_ADDRESS) == 0)


def test_marker_switches_context(results):
    model = Crossbar()

    # Context 1 takes at stage 0 and copies at stage 0, context 0 keeps
    set_modes(model, {1: lambda lane: 0x101})
    model.write(NEXT_ADDRESS, 0xE9)
    model.step(idle(), idle())

    data = [[1000 * cycle + lane for lane in range(LANES)] for cycle in range(4)]
    inputs = [
        (flits(data[0]), flits(data[0])),
        (flits(data[1], last=True), flits(data[1])),
        (flits(data[2]), flits(data[2])),
        (flits(data[3]), flits(data[3])),
    ]
    contexts = []
    outputs = []
    for reduce_inputs, mcast_inputs in inputs:
        outputs.append(model.step(reduce_inputs, mcast_inputs))
        contexts.append(model.read(CTX_ADDRESS))
    outputs += [model.step(idle(), idle()) for _ in range(20)]
    results.check("CTX after the marker cycle", contexts == [0, 1, 1, 1], f"{contexts}")

    # Reduction flits of the marker cycle keep context 0
    reduce_sources = [outputs[cycle + 19][REDUCE][0].data // 1000 for cycle in range(4)]
    reduce_lanes = [outputs[cycle + 19][REDUCE][0].data % 1000 for cycle in range(4)]
    results.check("reduce context per cycle", reduce_sources == [0, 1, 2, 3] and reduce_lanes == [0, 0, 1, 1],
                  f"{reduce_lanes}")

    # Multicast flits switch one cycle later
    mcast_lanes = [outputs[cycle + 7][MCAST][0].data % 1000 for cycle in range(4)]
    results.check("mcast context lags one cycle", mcast_lanes == [0, 0, 0, 1], f"{mcast_lanes}")

    # A marker among partly valid lanes, and an idle cycle with last high
    partial = [Flit(lane < 5, True, 0) for lane in range(LANES)]
    model.step(partial, idle())
    results.check("marker among valid lanes only", model.read(CTX_ADDRESS) == 2)
    model.step([Flit(False, True, 0)] * LANES, idle())
    results.check("no marker without a valid lane", model.read(CTX_ADDRESS) == 2)


def test_marker_error(results):
    model = Crossbar()
    model.write(NEXT_ADDRESS, 0x1B)
    model.step(idle(), idle())
    mixed = [Flit(True, lane == 7, 0) for lane in range(LANES)]
    model.step(mixed, idle())
    results.check("marker error leaves CTX", model.read(CTX_ADDRESS) == 0)
    results.check("marker error sets bit 16", model.read(STATUS_ADDRESS) == 1 << 16)
    mixed_with_invalid = [Flit(lane != 7, lane == 7, 0) for lane in range(LANES)]
    model.write(STATUS_ADDRESS, 1 << 16)
    model.step(mixed_with_invalid, idle())
    results.check("invalid lane takes no part in the marker error", model.read(STATUS_ADDRESS) == 0)


def test_register_collisions(results):
    # CTX write and a marker in the same cycle
    model = Crossbar()
    model.write(NEXT_ADDRESS, 0x39)
    model.step(idle(), idle())
    model.write(CTX_ADDRESS, 2)
    model.step(flits([0] * LANES, last=True), idle())
    results.check("CTX write wins over a marker", model.read(CTX_ADDRESS) == 2)

    # NEXT write and a marker in the same cycle
    model = Crossbar()
    model.write(NEXT_ADDRESS, 0xE7)
    model.step(flits([0] * LANES, last=True), idle())
    results.check("marker uses NEXT before the write", model.read(CTX_ADDRESS) == 0)
    model.step(flits([0] * LANES, last=True), idle())
    results.check("next marker uses the written NEXT", model.read(CTX_ADDRESS) == 3)

    # STATUS clear and a marker error in the same cycle; both markers above changed the layer
    model.step([Flit(True, lane == 0, 0) for lane in range(LANES)], idle())
    model.write(STATUS_ADDRESS, 1 << 16)
    model.step([Flit(True, lane == 0, 0) for lane in range(LANES)], idle())
    results.check("STATUS bit set and cleared in one cycle stays set",
                  model.read(STATUS_ADDRESS) == (1 << 16) | (1 << 17), f"STATUS {model.read(STATUS_ADDRESS):05X}")

    # MODE write while a flit is in flight: stage 3 reads in cycle t + 14
    for landing, expected_source in ((14, 8), (15, 0)):
        model = Crossbar()
        data = list(range(LANES))
        model.step(flits(data), idle())
        for _ in range(landing - 1):
            model.step(idle(), idle())
        for lane in range(LANES):
            model.write(mode_address(lane, 0), 0x40)
        outputs = [model.step(idle(), idle()) for _ in range(10)]
        flit = outputs[19 - landing][REDUCE][0]
        results.check(f"MODE landing in cycle t + {landing}", flit.valid and flit.data == expected_source,
                      f"lane 0 got {flit.data}")

    results.check("MODE address of lane 15, context 3", mode_address(15, 3) == MODE_BASE + 63)


def test_layer_changed(results):
    layer_changed = 1 << 17
    marker = flits([0] * LANES, last=True)

    # A marker sets it from the next cycle, also when NEXT keeps the context
    model = Crossbar()
    model.step(flits([0] * LANES), idle())
    results.check("no layer change without a marker", model.read(STATUS_ADDRESS) == 0)
    model.step(marker, idle())
    results.check("marker with NEXT[CTX] equal to CTX sets bit 17",
                  (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS)) == (layer_changed, 0))

    # Write 0 and the other bits leave it, write 1 clears it
    model.write(STATUS_ADDRESS, 0)
    model.step(idle(), idle())
    results.check("write of 0 leaves bit 17", model.read(STATUS_ADDRESS) == layer_changed)
    model.write(STATUS_ADDRESS, 0xFFFDFFFF)
    model.step(idle(), idle())
    results.check("write of the other bits leaves bit 17", model.read(STATUS_ADDRESS) == layer_changed)
    model.write(STATUS_ADDRESS, layer_changed)
    model.step(idle(), idle())
    results.check("write of 1 clears bit 17", model.read(STATUS_ADDRESS) == 0)

    # Cycles that are not markers
    model.step([Flit(True, lane == 3, 0) for lane in range(LANES)], idle())
    results.check("marker error does not set bit 17", model.read(STATUS_ADDRESS) == 1 << 16)
    model.step([Flit(False, True, 0)] * LANES, idle())
    results.check("last without a valid lane does not set bit 17", model.read(STATUS_ADDRESS) == 1 << 16)
    model.step([Flit(lane in (2, 9), True, 0) for lane in range(LANES)], idle())
    results.check("marker among idle lanes sets bit 17", model.read(STATUS_ADDRESS) == (1 << 16) | layer_changed)

    # A CTX write on the marker's edge overrides it, a NEXT write does not
    model = Crossbar()
    model.write(NEXT_ADDRESS, 0x39)
    model.step(idle(), idle())
    model.write(CTX_ADDRESS, 2)
    model.step(marker, idle())
    results.check("marker overridden by a CTX write leaves bit 17",
                  (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS)) == (0, 2))
    model.write(NEXT_ADDRESS, 0x00)
    model.step(marker, idle())
    results.check("marker beside a NEXT write sets bit 17 and uses the old table",
                  (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS)) == (layer_changed, 3))

    # Clear and set on the same edge, then a clear alone
    model.write(STATUS_ADDRESS, layer_changed)
    model.step(marker, idle())
    results.check("bit 17 cleared and set on one edge stays set", model.read(STATUS_ADDRESS) == layer_changed)
    model.write(STATUS_ADDRESS, 0xFFFFFFFF)
    model.step(idle(), idle())
    results.check("bit 17 cleared without a marker", model.read(STATUS_ADDRESS) == 0)

    # Reset
    model.step(marker, idle())
    model.reset()
    results.check("reset clears bit 17", model.read(STATUS_ADDRESS) == 0)


def test_output_holds(results):
    model = Crossbar()
    inputs = [(flits([5] * LANES, last=True), flits([6] * LANES)), (idle(), idle())]
    outputs = run_cycles(model, inputs)
    held = outputs[20][REDUCE][0]
    results.check("reduce output holds data and last", not held.valid and held.data == 5 and held.last)
    held = outputs[8][MCAST][0]
    results.check("mcast output holds data and last", not held.valid and held.data == 6 and not held.last)


def test_reset_drops_flits(results):
    model = Crossbar()
    model.write(CTX_ADDRESS, 3)
    model.write(mode_address(4, 1), 0x123)
    model.step(flits([9] * LANES), flits([9] * LANES))
    for _ in range(5):
        model.step(idle(), idle())
    model.reset()
    registers = (model.read(CTX_ADDRESS), model.read(NEXT_ADDRESS), model.read(STATUS_ADDRESS),
                 model.read(mode_address(4, 1)))
    results.check("reset returns registers", registers == (0, 0xE4, 0, 0), f"{registers}")
    outputs = [model.step(idle(), idle()) for _ in range(25)]
    results.check("reset drops flits in flight",
                  all(flit is None for cycle in outputs for path in cycle for flit in path))


# Vector files

def test_vectors_up_to_date(results):
    with tempfile.TemporaryDirectory() as folder:
        with contextlib.redirect_stdout(io.StringIO()):
            gen_vectors.main(["--out", folder])
        for fresh in sorted(Path(folder).iterdir()):
            kept = CASES / fresh.name
            same = kept.exists() and kept.read_bytes() == fresh.read_bytes()
            results.check(f"{fresh.name} is up to date", same, "regenerate the vectors")


def read_scenario(path):
    words = read_words(path)
    count = words[0]
    scenario = {"cycles": count, "ctx": words[1], "next": words[2], "modes": words[3:67]}
    position = 67
    scenario["inputs"] = []
    scenario["expected"] = []
    for _ in range(count):
        scenario["inputs"].append(words[position:position + 96])
        scenario["expected"].append(words[position + 96:position + 192])
        position += 192
    scenario["status"], scenario["final_ctx"] = words[position:position + 2]
    scenario["length"] = len(words) == position + 2
    return scenario


def lane_flit(words, lane, path):
    control, low, high = words[6 * lane + 3 * path: 6 * lane + 3 * path + 3]
    return control, Flit(bool(control & 1), bool(control & 2), (high << 32) | low)


def test_layers_file(results):
    """Check butterfly_layers.hex against group sums and broadcasts computed directly."""
    path = CASES / "butterfly_layers.hex"
    scenario = read_scenario(path)
    results.check("butterfly_layers.hex length", scenario["length"])
    size = path.stat().st_size
    results.check("butterfly_layers.hex under 1 MB", size < 1 << 20, f"{size} bytes")

    next_table = scenario["next"]
    ctx = scenario["ctx"]
    group_of_context = [2, 4, 8, 16]
    root_of_context = [(16, 0), (2, 1), (4, 3), (8, 6)]
    previous_ctx = ctx
    layer_changed = False
    wrong = []
    for cycle, words in enumerate(scenario["inputs"]):
        reduce_inputs = [lane_flit(words, lane, 0)[1] for lane in range(LANES)]
        mcast_inputs = [lane_flit(words, lane, 1)[1] for lane in range(LANES)]

        # Group sums in butterfly order
        if all(flit.valid for flit in reduce_inputs) and cycle + 19 < scenario["cycles"]:
            values = [flit.data for flit in reduce_inputs]
            stage = 0
            while 1 << stage < group_of_context[ctx]:
                values = [fp32.add_pair(values[lane], values[lane ^ (1 << stage)]) for lane in range(LANES)]
                stage += 1
            for lane in range(LANES):
                control, flit = lane_flit(scenario["expected"][cycle + 19], lane, 0)
                if control & 1 != 1 or flit.data != values[lane]:
                    wrong.append(f"reduce cycle {cycle} lane {lane}")

        # Broadcast from the root of each group, with the previous cycle's context
        size, root = root_of_context[previous_ctx]
        if cycle + 7 < scenario["cycles"]:
            for lane in range(LANES):
                source = (lane & ~(size - 1)) | root
                control, flit = lane_flit(scenario["expected"][cycle + 7], lane, 1)
                if mcast_inputs[source].valid:
                    same = control & 1 == 1 and flit.data == mcast_inputs[source].data
                else:
                    same = control & 1 == 0
                if not same:
                    wrong.append(f"mcast cycle {cycle} lane {lane}")

        previous_ctx = ctx
        if any(flit.valid for flit in reduce_inputs) and all(flit.last for flit in reduce_inputs if flit.valid):
            ctx = (next_table >> (2 * ctx)) & 3
            layer_changed = True
    results.check("butterfly_layers.hex sums and broadcasts", not wrong, ", ".join(wrong[:5]))
    status = (1 << 17) if layer_changed else 0
    results.check("butterfly_layers.hex STATUS and CTX", (scenario["status"], scenario["final_ctx"]) == (status, ctx))


def test_scenario_files(results):
    """Replay every scenario file through the model as a testbench would read it."""
    paths = sorted(CASES.glob("butterfly_*.hex"))
    results.check("at least two scenario files", len(paths) >= 2, f"{len(paths)} found")
    for path in paths:
        scenario = read_scenario(path)
        results.check(f"{path.name} length", scenario["length"])
        results.check(f"{path.name} ends with 20 idle cycles",
                      all(lane_flit(words, lane, path_index)[0] & 1 == 0
                          for words in scenario["inputs"][-20:] for lane in range(LANES) for path_index in (0, 1)))

        model = Crossbar()
        model.write(CTX_ADDRESS, scenario["ctx"])
        model.write(NEXT_ADDRESS, scenario["next"])
        for index, mode in enumerate(scenario["modes"]):
            model.write(MODE_BASE + index, mode)
        model.step(idle(), idle())
        model.step(idle(), idle())

        mismatches = []
        for cycle in range(scenario["cycles"]):
            words = scenario["inputs"][cycle]
            reduce_inputs = [lane_flit(words, lane, 0)[1] for lane in range(LANES)]
            mcast_inputs = [lane_flit(words, lane, 1)[1] for lane in range(LANES)]
            outputs = model.step(reduce_inputs, mcast_inputs)
            for lane in range(LANES):
                for path_index in (0, 1):
                    control, flit = lane_flit(scenario["expected"][cycle], lane, path_index)
                    got = outputs[path_index][lane]
                    if control & 4:
                        same = got is None
                    else:
                        same = got == flit
                    if not same:
                        mismatches.append(f"cycle {cycle} lane {lane} path {path_index}")
        for _ in range(20):
            outputs = model.step(idle(), idle())
            if any(flit is not None and flit.valid for path_outputs in outputs for flit in path_outputs):
                mismatches.append("delivery in the drain")
        final = (model.read(STATUS_ADDRESS), model.read(CTX_ADDRESS))
        results.check(f"{path.name} replays", not mismatches, ", ".join(mismatches[:5]))
        results.check(f"{path.name} STATUS and CTX", final == (scenario["status"], scenario["final_ctx"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-case", action="store_true",
                        help="expect a wrong sum in one hand-worked case, to show that a failure is caught")
    arguments = parser.parse_args()

    results = Results()
    results.run("fp32 hand cases", lambda r: test_fp32_hand_cases(r, arguments.bad_case))
    tests = [
        test_fp32_reference, test_fp32_file,
        test_identity_after_reset, test_group_of_four, test_take_at_stage_two, test_copy_broadcast,
        test_missing_partner, test_marker_switches_context, test_marker_error, test_register_collisions,
        test_layer_changed, test_output_holds, test_reset_drops_flits,
        test_vectors_up_to_date, test_layers_file, test_scenario_files,
    ]
    for test in tests:
        results.run(test.__name__, test)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
