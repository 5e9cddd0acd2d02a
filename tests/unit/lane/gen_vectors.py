#!/usr/bin/env python3
"""Lane test vectors."""

# The model follows the Spadefish-CORR interface specification, sections "Samples",
# "Context of a slot", "Lane arithmetic" and "Visits and dumps". It writes mem.hex (buffer words),
# control.hex and context.hex (one visit a line) and expect.hex (results).

import argparse
import os
import random

MASK21 = (1 << 21) - 1
MASK32 = (1 << 32) - 1
MASK30 = (1 << 30) - 1

COSINE = [3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3]
SINE = [1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1]
TWO_BIT = {0: 1, 1: 3, 2: -1, 3: -3}


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def put(value, low, width, data):
    mask = ((1 << width) - 1) << low
    return (value & ~mask) | ((data << low) & mask)


class Context:
    """Unpacked context of one slot."""

    def __init__(self, vector):
        self.acc = [field(vector, 21 * k, 21) for k in range(10)]
        self.count = field(vector, 210, 16)
        self.overrun = field(vector, 226, 1)
        self.carrier_phase = field(vector, 256, 32)
        self.code_phase = field(vector, 288, 32)
        self.g1 = field(vector, 320, 10)
        self.g2 = field(vector, 330, 10)
        self.chips = field(vector, 340, 10)
        self.window = field(vector, 350, 4)
        self.index = field(vector, 354, 30)
        self.part6 = field(vector, 384, 64)
        self.part7 = field(vector, 448, 64)
        self.part8 = field(vector, 512, 64)

    def pack(self, dumped):
        vector = 0
        if not dumped:
            for k in range(10):
                vector = put(vector, 21 * k, 21, self.acc[k])
            vector = put(vector, 210, 16, self.count)
            vector = put(vector, 226, 1, self.overrun)
        vector = put(vector, 256, 32, self.carrier_phase)
        vector = put(vector, 288, 32, self.code_phase)
        vector = put(vector, 320, 10, self.g1)
        vector = put(vector, 330, 10, self.g2)
        vector = put(vector, 340, 10, self.chips)
        vector = put(vector, 350, 4, self.window)
        vector = put(vector, 354, 30, self.index)
        vector = put(vector, 384, 64, self.part6)
        vector = put(vector, 448, 64, self.part7)
        vector = put(vector, 512, 64, self.part8)
        return vector

    def integration(self):
        vector = 0
        for k in range(10):
            vector = put(vector, 21 * k, 21, self.acc[k])
        vector = put(vector, 210, 16, self.count)
        vector = put(vector, 226, 1, self.overrun)
        return vector


def sample_value(memory, index):
    word = memory[(index >> 4) % 512]
    nibble = (word >> (4 * (index % 16))) & 15
    return TWO_BIT[nibble >> 2], TWO_BIT[nibble & 3]


def visit_cycles(context):
    length = field(context.part8, 44, 16)
    remaining = length - context.count
    if remaining <= 0:
        return 1, True
    if remaining > 1024:
        return 256, False
    # A count off the multiple of 4 still ends the integration on this visit
    return (remaining + 3) // 4, True


def step(context, memory):
    """Integrate four samples and advance the NCOs by one cycle."""
    carrier_rate = field(context.part6, 0, 32)
    code_rate = field(context.part6, 32, 30)
    narrow = field(context.part8, 0, 8)
    wide = field(context.part8, 8, 8)
    boc = field(context.part8, 16, 2) == 1
    deltas = [0, narrow, -narrow, wide, -wide]

    for j in range(4):
        value_i, value_q = sample_value(memory, (context.index + j) & MASK30)
        theta = (context.carrier_phase + j * carrier_rate) & MASK32
        k = theta >> 28
        baseband_i = value_i * COSINE[k] + value_q * SINE[k]
        baseband_q = value_q * COSINE[k] - value_i * SINE[k]
        assert abs(baseband_i) <= 12 and abs(baseband_q) <= 12
        for r, delta in enumerate(deltas):
            position = context.code_phase + j * code_rate + delta * (1 << 24)
            offset = position >> 32
            assert -1 <= offset <= 2
            chip = (context.window >> (offset + 1)) & 1
            if boc:
                chip ^= (position >> 31) & 1
            sign = -1 if chip else 1
            context.acc[2 * r] = (context.acc[2 * r] + sign * baseband_i) & MASK21
            context.acc[2 * r + 1] = (context.acc[2 * r + 1] + sign * baseband_q) & MASK21

    context.count = (context.count + 4) & 0xFFFF
    context.index = (context.index + 4) & MASK30
    context.carrier_phase = (context.carrier_phase + 4 * carrier_rate) & MASK32
    phase = context.code_phase + 4 * code_rate
    context.code_phase = phase & MASK32
    if phase >> 32:
        generator = ((context.g1 >> 9) ^ (context.g2 >> 9)) & 1
        context.window = (context.window >> 1) | (generator << 3)
        if context.chips == 1022:
            context.g1 = 0x3FF
            context.g2 = field(context.part8, 18, 10)
            context.chips = 0
        else:
            g1_in = ((context.g1 >> 2) ^ (context.g1 >> 9)) & 1
            g2_in = ((context.g2 >> 1) ^ (context.g2 >> 2) ^ (context.g2 >> 5)
                     ^ (context.g2 >> 7) ^ (context.g2 >> 8) ^ (context.g2 >> 9)) & 1
            context.g1 = ((context.g1 << 1) | g1_in) & 0x3FF
            context.g2 = ((context.g2 << 1) | g2_in) & 0x3FF
            context.chips = (context.chips + 1) & 0x3FF


def run_visit(vector, memory, every_cycle):
    """Return the cycle count and the results after k cycles, for k = 0 to the end or the end alone."""
    context = Context(vector)
    cycles, closes = visit_cycles(context)
    results = []
    for k in range(cycles + 1):
        if every_cycle or k == cycles:
            dumped = closes and k == cycles
            results.append((dumped, context.integration(), context.pack(dumped)))
        if k < cycles:
            step(context, memory)
    return cycles, results


def random_context(rng, chained=None):
    if chained is not None:
        vector = chained
        if rng.random() < 0.5:
            vector = put(vector, 384, 64, random_rates(rng))
        return vector

    vector = 0
    small = rng.random() < 0.7
    for k in range(10):
        value = rng.randrange(-4000, 4000) & MASK21 if small else rng.getrandbits(21)
        vector = put(vector, 21 * k, 21, value)

    length = 4 * rng.randrange(256, 16384)
    choice = rng.random()
    if choice < 0.45:
        count = 4 * rng.randrange(0, (length - 1024) // 4 + 1)
    elif choice < 0.85:
        count = length - 4 * rng.randrange(1, 256)
    elif choice < 0.93:
        count = length + 4 * rng.randrange(0, 8)
    else:
        count = rng.randrange(max(0, length - 40), length + 8)
    vector = put(vector, 210, 16, count & 0xFFFF)
    vector = put(vector, 226, 1, rng.getrandbits(1))
    if rng.random() < 0.2:
        vector = put(vector, 227, 29, rng.getrandbits(29))

    vector = put(vector, 256, 64, rng.getrandbits(64))
    vector = put(vector, 320, 20, rng.getrandbits(20))
    chips = rng.choice([rng.randrange(0, 1023), rng.randrange(1000, 1023), 1022, 1023])
    vector = put(vector, 340, 10, chips)
    vector = put(vector, 350, 4, rng.getrandbits(4))
    index = rng.choice([rng.getrandbits(30), MASK30 - rng.randrange(0, 600)])
    vector = put(vector, 354, 30, index)
    vector = put(vector, 384, 64, random_rates(rng))
    vector = put(vector, 448, 64, rng.getrandbits(64))

    narrow = rng.choice([0, 255, rng.randrange(256)])
    wide = rng.choice([0, 255, rng.randrange(256)])
    part8 = narrow | (wide << 8) | (rng.randrange(4) << 16) | (rng.getrandbits(10) << 18)
    part8 |= rng.getrandbits(16) << 28
    part8 |= length << 44
    if rng.random() < 0.1:
        part8 |= rng.getrandbits(4) << 60
    vector = put(vector, 512, 64, part8)
    return vector


def random_rates(rng):
    carrier = rng.choice([rng.getrandbits(32), 0x7FFFFFFF - rng.randrange(64),
                          0x80000000 + rng.randrange(64), rng.randrange(-1 << 20, 1 << 20) & MASK32])
    code = rng.choice([rng.randrange(1 << 30), MASK30 - rng.randrange(64), rng.randrange(1 << 22)])
    if rng.random() < 0.05:
        code |= rng.getrandbits(2) << 30
    return carrier | (code << 32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--visits", type=int, default=300)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    memory = [rng.getrandbits(64) for _ in range(512)]
    control_lines = []
    context_lines = []
    expect_lines = []
    chained = None
    counts = {"abort": 0, "reset": 0, "dump": 0, "short": 0}

    for number in range(arguments.visits):
        vector = random_context(rng, chained if rng.random() < 0.4 else None)
        mode = rng.random()
        abort = mode < 0.25
        reset = 0.25 <= mode < 0.28
        cycles, results = run_visit(vector, memory, abort)

        abort_cycle = rng.choice([0, 1, 2, rng.randrange(0, cycles + 12), rng.randrange(0, 12)])
        abort_length = rng.choice([1, 1, 2, 5])
        reset_cycle = rng.randrange(1, cycles + 12)
        start_delay = rng.choice([0, 0, 1, rng.randrange(0, 20)])
        ack_delay = rng.choice([0, 0, 1, rng.randrange(0, 20)])
        grant = rng.choice([100, 100, 80, 50, 25])

        first_k = 0 if abort else cycles
        base = len(expect_lines)
        for dumped, integration, packed in results:
            expect_lines.append(f"{(int(dumped) << 832) | (integration << 576) | packed:0209x}")

        flags = 1 | (int(abort) << 1) | (int(reset) << 2)
        control = (abort_cycle << 112) | (abort_length << 96) | (start_delay << 88) | (ack_delay << 80)
        control |= (grant << 72) | (reset_cycle << 56) | (base << 32) | (len(results) << 20)
        control |= (first_k << 8) | flags
        control_lines.append(f"{control:032x}")
        context_lines.append(f"{vector:0144x}")

        chained = None if (abort or reset) else results[-1][2]
        counts["abort"] += abort
        counts["reset"] += reset
        counts["dump"] += int(results[-1][0] and not abort and not reset)
        counts["short"] += int(cycles < 256)

    control_lines.append(f"{0:032x}")
    context_lines.append(f"{0:0144x}")

    with open(os.path.join(arguments.out, "mem.hex"), "w") as handle:
        handle.write("\n".join(f"{word:016x}" for word in memory) + "\n")
    with open(os.path.join(arguments.out, "control.hex"), "w") as handle:
        handle.write("\n".join(control_lines) + "\n")
    with open(os.path.join(arguments.out, "context.hex"), "w") as handle:
        handle.write("\n".join(context_lines) + "\n")
    with open(os.path.join(arguments.out, "expect.hex"), "w") as handle:
        handle.write("\n".join(expect_lines) + "\n")

    print(f"seed {arguments.seed}: {arguments.visits} visits, {counts['abort']} aborted, "
          f"{counts['reset']} cut by reset, {counts['dump']} dumps, {counts['short']} shorter than 256 cycles, "
          f"{len(expect_lines)} expected results")


if __name__ == "__main__":
    main()
