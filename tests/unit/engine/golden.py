#!/usr/bin/env python3
"""Update engine reference model and vector generator."""

import argparse
import os
import random

MASK21 = (1 << 21) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
CODE_MAX = (1 << 30) - 1
ACC_MIN = -(1 << 20)
ACC_MAX = (1 << 20) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude(i, q):
    a, b = abs(i), abs(q)
    return max(a, b) + min(a, b) // 2


def divide(numerator, denominator):
    # numerator * 2^14 / denominator, truncated toward zero, then saturated
    if denominator == 0:
        return 0
    quotient = abs(numerator) * (1 << 14) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return max(-32768, min(32767, quotient))


def clamp_code(value):
    return max(0, min(CODE_MAX, value))


def accumulators(words):
    vector = words[1] | (words[2] << 64) | (words[3] << 128) | (words[4] << 192)
    return [signed(vector >> (21 * k), 21) for k in range(10)]


def update(words):
    """Return (cluster, slot, part6, part7, events) for one dump record."""
    header = words[0]
    slot = (header >> 30) & 0x7F
    cluster = (header >> 37) & 0x7
    pi, pq, nei, neq, nli, nlq, wei, weq, wli, wlq = accumulators(words)

    ne = magnitude(nei, neq)
    nl = magnitude(nli, nlq)
    we = magnitude(wei, weq)
    wl = magnitude(wli, wlq)
    code_numerator = 2 * (ne - nl) - (we - wl)
    code_denominator = ne + nl
    code_error = divide(code_numerator, code_denominator)

    sign_pi = 1 if pi >= 0 else -1
    carrier_numerator = sign_pi * pq
    carrier_denominator = abs(pi) + abs(pq)
    carrier_error = divide(carrier_numerator, carrier_denominator)

    loop_state = words[6]
    carrier_integrator = loop_state & MASK32
    code_integrator = (loop_state >> 32) & MASK32
    config = words[7]
    carrier_k1 = (config >> 28) & 0xF
    carrier_k2 = (config >> 32) & 0xF
    code_k1 = (config >> 36) & 0xF
    code_k2 = (config >> 40) & 0xF

    carrier_integrator_next = (carrier_integrator + carrier_error * (1 << carrier_k2)) & MASK32
    carrier_rate_next = (carrier_integrator_next + carrier_error * (1 << carrier_k1)) & MASK32

    code_sum = code_integrator + code_error * (1 << code_k2)
    code_integrator_next = clamp_code(code_sum)
    code_rate_sum = code_integrator_next + code_error * (1 << code_k1)
    code_rate_next = clamp_code(code_rate_sum)

    part6 = (code_rate_next << 32) | carrier_rate_next
    part7 = (code_integrator_next << 32) | carrier_integrator_next

    events = set()
    if code_denominator == 0:
        events.add("code_divisor_zero")
    elif code_numerator * (1 << 14) // code_denominator >= 32768:
        events.add("code_saturate_high")
    elif -((-code_numerator) * (1 << 14) // code_denominator) < -32768:
        events.add("code_saturate_low")
    if code_error == -32768:
        events.add("code_error_min")
    if code_error == 32767:
        events.add("code_error_max")
    if carrier_denominator == 0:
        events.add("carrier_divisor_zero")
    if abs(carrier_error) == 16384:
        events.add("carrier_error_limit")
    if code_sum < 0:
        events.add("code_integrator_clamp_low")
    if code_sum > CODE_MAX:
        events.add("code_integrator_clamp_high")
    if code_rate_sum < 0:
        events.add("code_rate_clamp_low")
    if code_rate_sum > CODE_MAX:
        events.add("code_rate_clamp_high")
    if code_integrator > CODE_MAX:
        events.add("code_integrator_above_range")
    if carrier_integrator + carrier_error * (1 << carrier_k2) > MASK32:
        events.add("carrier_wrap_up")
    if carrier_integrator + carrier_error * (1 << carrier_k2) < 0:
        events.add("carrier_wrap_down")
    if -(1 << 20) in (pi, pq, nei, neq, nli, nlq, wei, weq, wli, wlq):
        events.add("accumulator_min")
    if (1 << 20) - 1 in (pi, pq, nei, neq, nli, nlq, wei, weq, wli, wlq):
        events.add("accumulator_max")
    for name, gain in (("carrier_k1", carrier_k1), ("carrier_k2", carrier_k2),
                       ("code_k1", code_k1), ("code_k2", code_k2)):
        if gain in (0, 15):
            events.add("%s_%d" % (name, gain))
    return cluster, slot, part6, part7, events


def pack_record(rng, acc, loop_state=None, gains=None):
    """Build the ten words of a dump record around the given accumulators."""
    header = rng.getrandbits(30)
    header |= rng.getrandbits(7) << 30
    header |= rng.getrandbits(3) << 37
    header |= rng.getrandbits(4) << 40
    header |= rng.getrandbits(1) << 44
    header |= rng.getrandbits(8) << 45
    header |= 1 << 60

    vector = 0
    for k, value in enumerate(acc):
        vector |= (value & MASK21) << (21 * k)
    vector |= rng.getrandbits(16) << 210
    vector |= rng.getrandbits(1) << 226
    parts = [(vector >> (64 * p)) & MASK64 for p in range(4)]

    rates = rng.getrandbits(64)
    if loop_state is None:
        loop_state = random_loop_state(rng)
    if gains is None:
        gains = [rng.randrange(16) for _ in range(4)]
    config = rng.getrandbits(8) | (rng.getrandbits(8) << 8) | (rng.getrandbits(2) << 16)
    config |= rng.getrandbits(10) << 18
    for index, gain in enumerate(gains):
        config |= gain << (28 + 4 * index)
    config |= rng.randrange(1024, 1 << 16) << 44
    return [header] + parts + [rates, loop_state, config, rng.getrandbits(64), rng.getrandbits(64)]


def random_loop_state(rng):
    choice = rng.randrange(8)
    carrier = rng.getrandbits(32)
    if choice == 0:
        carrier = MASK32 - rng.randrange(1 << 20)
    elif choice == 1:
        carrier = rng.randrange(1 << 20)
    choice = rng.randrange(8)
    if choice == 0:
        code = rng.randrange(1 << 20)
    elif choice == 1:
        code = CODE_MAX - rng.randrange(1 << 20)
    elif choice == 2:
        code = rng.getrandbits(32)
    elif choice == 3:
        code = rng.choice([0, CODE_MAX, CODE_MAX + 1, MASK32])
    else:
        code = rng.randrange(1 << 30)
    return (code << 32) | carrier


def random_accumulator(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return rng.choice([ACC_MIN, ACC_MAX, ACC_MIN + 1, -ACC_MAX, 0, 1, -1])
    if choice == 1:
        return rng.randrange(-16, 17)
    if choice == 2:
        return rng.randrange(-4096, 4097)
    return rng.randrange(ACC_MIN, ACC_MAX + 1)


def random_signed(rng, value):
    return value if rng.getrandbits(1) else -value


def corner_records(rng):
    """Accumulator sets chosen for the special cases of the arithmetic."""
    zero = [0] * 10
    cases = [zero]

    # Zero code divisor with wide energy, zero carrier divisor, carrier limits
    cases.append([0, 0, 0, 0, 0, 0, 5000, -300, -7, 12345])
    cases.append([0, 777, 0, 0, 0, 0, 0, 0, 0, 0])
    cases.append([0, -777, 100, 0, 0, 0, 0, 0, 0, 0])
    cases.append([-5, 0, 100, 0, 50, 0, 0, 0, 0, 0])
    cases.append([0, ACC_MIN, 1, 1, 1, 1, 1, 1, 1, 1])
    cases.append([0, ACC_MAX, 1, 1, 1, 1, 1, 1, 1, 1])

    # Code saturation both ways and exactly at the limit
    for b in (1, 3, 1000, 200000):
        for sign_i in (1, -1):
            a = rng.randrange(1, ACC_MAX)
            # num = 2 * den exactly (a, b narrow, 0 and 4b wide)
            cases.append([1, 1, sign_i * a, 0, b, 0, 0, 0, 4 * b, 0])
            # num = 2 * den - 1
            cases.append([1, 1, sign_i * a, 0, b, 0, 1, 0, 4 * b, 0])
            # num = -2 * den exactly and one beyond
            cases.append([1, 1, b, 0, sign_i * a, 0, 4 * b, 0, 0, 0])
            cases.append([1, 1, b, 0, sign_i * a, 0, 4 * b + 1, 0, 0, 0])
            cases.append([1, 1, b, 0, sign_i * a, 0, 4 * b - 1, 0, 0, 0])
    cases.append([1, 1, ACC_MAX, 0, 0, 0, 0, 0, ACC_MIN, ACC_MIN])
    cases.append([1, 1, 0, 0, ACC_MIN, ACC_MIN, ACC_MIN, ACC_MIN, 0, 0])
    cases.append([1, 1, 1, 0, 0, 0, 0, 0, 0, 0])
    cases.append([1, 1, 0, 0, 1, 0, 0, 0, 0, 0])

    # Largest accumulators in every sign pattern
    for pattern in range(16):
        acc = []
        for k in range(10):
            acc.append(ACC_MIN if (pattern >> (k % 4)) & 1 else ACC_MAX)
        cases.append(acc)
    cases.append([ACC_MIN] * 10)
    cases.append([ACC_MAX] * 10)

    # Odd smaller parts, so the halving rounds down
    for _ in range(8):
        acc = [random_signed(rng, rng.randrange(1, 1 << 20) | 1) for _ in range(10)]
        cases.append(acc)
    return cases


def gain_corners(rng):
    return [[0, 0, 0, 0], [15, 15, 15, 15], [0, 15, 0, 15], [15, 0, 15, 0]] + \
        [[rng.choice([0, 15]) for _ in range(4)] for _ in range(4)]


def loop_corners():
    states = []
    for carrier in (0, 1, MASK32, MASK32 - 5, 1 << 31, (1 << 31) - 1):
        for code in (0, 1, CODE_MAX, CODE_MAX + 1, MASK32, 1 << 29):
            states.append((code << 32) | carrier)
    return states


def generate(seed, count):
    rng = random.Random(seed)
    records = []

    # Corner accumulators against corner gains and loop states
    loops = loop_corners()
    for acc in corner_records(rng):
        for gains in gain_corners(rng):
            records.append(pack_record(rng, acc, rng.choice(loops), gains))

    # Saturated errors against the clamps and the wrap
    for acc in ([1, 1, ACC_MAX, 0, 0, 0, 0, 0, 0, 0], [1, 1, 0, 0, ACC_MAX, 0, 0, 0, 0, 0],
                [ACC_MAX, ACC_MAX, 1, 0, 0, 0, 0, 0, 0, 0], [ACC_MIN, ACC_MAX, 1, 0, 0, 0, 0, 0, 0, 0],
                [0, ACC_MAX, 1, 0, 0, 0, 0, 0, 0, 0], [0, ACC_MIN, 1, 0, 0, 0, 0, 0, 0, 0]):
        for loop_state in loops:
            records.append(pack_record(rng, acc, loop_state, [15, 15, 15, 15]))
            records.append(pack_record(rng, acc, loop_state, [0, 0, 0, 0]))

    # Random records, with a share of them near lock
    while len(records) < count:
        if rng.randrange(4) == 0:
            scale = rng.choice([1 << 8, 1 << 14, 1 << 19])
            prompt = rng.randrange(scale)
            early = rng.randrange(scale // 2 + 1)
            late = early + rng.randrange(-scale // 16 - 1, scale // 16 + 1)
            acc = [random_signed(rng, prompt), rng.randrange(-scale // 8 - 1, scale // 8 + 1),
                   random_signed(rng, early), rng.randrange(-16, 17),
                   random_signed(rng, max(0, late)), rng.randrange(-16, 17),
                   random_signed(rng, early // 2), rng.randrange(-16, 17),
                   random_signed(rng, max(0, late) // 2), rng.randrange(-16, 17)]
        else:
            acc = [random_accumulator(rng) for _ in range(10)]
        acc = [max(ACC_MIN, min(ACC_MAX, value)) for value in acc]
        records.append(pack_record(rng, acc))
    rng.shuffle(records)
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    records = generate(args.seed, args.count)
    counts = {}
    with open(os.path.join(args.out, "records.hex"), "w") as record_file, \
            open(os.path.join(args.out, "expected.hex"), "w") as expected_file:
        for words in records:
            for word in words:
                record_file.write("%016x\n" % word)
            cluster, slot, part6, part7, events = update(words)
            expected_file.write("%01x%02x%016x%016x\n" % (cluster, slot, part6, part7))
            for event in events:
                counts[event] = counts.get(event, 0) + 1

    print("golden: %d records, seed %d, written to %s" % (len(records), args.seed, args.out))
    for event in sorted(counts):
        print("golden: %-28s %5d" % (event, counts[event]))
    required = ["code_divisor_zero", "code_saturate_high", "code_saturate_low", "code_error_min",
                "code_error_max", "carrier_divisor_zero", "carrier_error_limit",
                "code_integrator_clamp_low", "code_integrator_clamp_high", "code_rate_clamp_low",
                "code_rate_clamp_high", "code_integrator_above_range", "carrier_wrap_up",
                "carrier_wrap_down", "accumulator_min", "accumulator_max"]
    required += ["%s_%d" % (name, gain) for name in ("carrier_k1", "carrier_k2", "code_k1", "code_k2")
                 for gain in (0, 15)]
    missing = [event for event in required if event not in counts]
    if missing:
        print("golden: cases not reached: %s" % ", ".join(missing))
        raise SystemExit(1)


if __name__ == "__main__":
    main()
