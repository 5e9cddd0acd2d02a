#!/usr/bin/env python3
# Cross-check of the vectorized lane model against a literal cycle-by-cycle reading

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import corr_model as m  # noqa: E402

COS = [3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3]
SIN = [1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1]
VALUE = {0: 1, 1: 3, 2: -1, 3: -3}


def literal_integrate(ctx, stream, band, count):
    """Four samples a cycle, the window and generator stepped on each carry."""
    theta = ctx.carrier_phase()
    omega = ctx.carrier_rate()
    phi = ctx.code_phase()
    rho = ctx.code_rate()
    window = ctx.window()
    g1, g2, chips = ctx.g1(), ctx.g2(), ctx.chip_count()
    narrow, wide = ctx.narrow(), ctx.wide()
    boc = ctx.signal_type() == 1
    acc = ctx.accumulators()
    index = ctx.sample_index()
    n = ctx.count()
    for _ in range(count // 4):
        sums = [0] * 10
        for j in range(4):
            nibble = (stream.smp(index + j) >> (4 * band)) & 0xF
            i_value = VALUE[nibble >> 2]
            q_value = VALUE[nibble & 3]
            k = ((theta + j * omega) & m.MASK32) >> 28
            base_i = i_value * COS[k] + q_value * SIN[k]
            base_q = q_value * COS[k] - i_value * SIN[k]
            for r, delta in enumerate((0, narrow, -narrow, wide, -wide)):
                p = phi + j * rho + delta * (1 << 24)
                c = p >> 32
                assert -1 <= c <= 2
                chip = (window >> (1 + c)) & 1
                if boc:
                    chip ^= (p >> 31) & 1
                replica = 1 - 2 * chip
                sums[2 * r] += replica * base_i
                sums[2 * r + 1] += replica * base_q
        acc = [m.signed(a + s, 21) for a, s in zip(acc, sums)]
        n += 4
        index += 4
        theta = (theta + 4 * omega) & m.MASK32
        phi = phi + 4 * rho
        if phi >> 32:
            phi &= m.MASK32
            output = m.generator_output(g1, g2)
            window = (window >> 1) | (output << 3)
            g1, g2, chips = m.generator_step(g1, g2, chips, ctx.g2_start())
    out = ctx.copy()
    out.set_acc_vector(m.make_acc_vector(acc, n, ctx.overrun()))
    out.parts[4] = m.make_part4(theta, phi)
    out.parts[5] = m.make_part5(g1, g2, chips, window, index)
    return out


def random_context(rng, index, length):
    ctx = m.Context()
    acc = [int(rng.integers(-1000, 1000)) for _ in range(10)]
    ctx.set_acc_vector(m.make_acc_vector(acc, 4 * int(rng.integers(0, 8))))
    ctx.parts[4] = m.make_part4(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)))
    ctx.parts[5] = m.make_part5(int(rng.integers(0, 1024)), int(rng.integers(0, 1024)), int(rng.integers(0, 1023)),
                                int(rng.integers(0, 16)), index)
    rate_choice = rng.uniform()
    if rate_choice < 0.3:
        code_rate = int(rng.integers((1 << 30) - 1000, 1 << 30))
    else:
        code_rate = int(rng.integers(0, 1 << 30))
    ctx.parts[6] = m.make_part6(int(rng.integers(0, 1 << 32)), code_rate)
    ctx.parts[8] = m.make_part8(int(rng.integers(0, 256)), int(rng.integers(0, 256)), int(rng.integers(0, 4)),
                                int(rng.integers(0, 1024)), 0, 0, 0, 0, length)
    return ctx


def main():
    rng = np.random.default_rng(3)
    table = rng.integers(0, 4096, size=4096)
    stream = m.Stream(table=table)
    trials = 300
    for trial in range(trials):
        ctx = random_context(rng, int(rng.integers(0, 8000)), 1024)
        count = 4 * int(rng.integers(1, 200))
        band = int(rng.integers(0, 3))
        fast = m.integrate(ctx, stream, band, ctx.sample_index(), count)
        slow = literal_integrate(ctx, stream, band, count)
        if fast.parts[:6] != slow.parts[:6]:
            print("trial %d differs" % trial)
            for p in range(6):
                print("  part %d  %016x  %016x" % (p, fast.parts[p], slow.parts[p]))
            print("CHECK FAIL")
            return 1

    # Sample packing against the stream's band values
    for band in range(3):
        start = int(rng.integers(0, 4000))
        word = m.pack_word([m.band_nibble(stream.smp(start + k), band) for k in range(16)])
        i_values, q_values = stream.band_iq(band, start, 16)
        for k, nibble in enumerate(m.unpack_word(word)):
            assert m.nibble_values(nibble) == (int(i_values[k]), int(q_values[k]))

    # Packet and header formats
    flits = m.config_packet(5, 77, {5: 0x1234, 8: 0x5678}, start=True, stop=True)
    assert flits == [(1 << 60) | (5 << 57) | (77 << 50) | (0x120 << 41) | (1 << 40) | (1 << 39), 0x1234, 0x5678]
    assert m.band_packet(3, 2) == [(2 << 60) | (3 << 57) | 2]
    header = m.transmit_record([m.make_header(1234, 77)] + [0] * 9, 6, restart_count=17, overrun=1, dropped=300)[0]
    assert (m.bits(header, 0, 30), m.bits(header, 30, 7), m.bits(header, 37, 3), m.bits(header, 40, 4),
            m.bits(header, 44, 1), m.bits(header, 45, 8), m.bits(header, 53, 7), m.bits(header, 60, 4)) == \
        (1234, 77, 6, 1, 1, 255, 0, 1)
    assert m.restart_count_after_marker(15) == 0

    # Engine arithmetic on hand-worked cases
    record = [0] * 10
    acc = [100, -50, 40, 30, 20, 10, 60, 0, 0, 60]
    vector = m.make_acc_vector(acc, 1024)
    for p in range(4):
        record[1 + p] = (vector >> (64 * p)) & ((1 << 64) - 1)
    record[6] = m.make_part7(1000, 5000)
    record[7] = m.make_part8(10, 20, 0, 0, 2, 1, 3, 2, 1024)
    code, carrier = m.discriminators(record)
    # |NE| = 40 + 15 = 55, |NL| = 20 + 5 = 25, |WE| = 60, |WL| = 60
    assert code == (2 * 30 - 0) * 16384 // 80, code
    # sgn(100) * -50 * 16384 / 150 truncated toward zero
    assert carrier == -(50 * 16384 // 150), carrier
    part6, part7 = m.update(record)
    assert m.bits(part7, 0, 32) == (1000 + carrier * 2) & m.MASK32
    assert m.bits(part6, 0, 32) == (1000 + carrier * 2 + carrier * 4) & m.MASK32
    assert m.bits(part7, 32, 32) == 5000 + code * 4
    assert m.bits(part6, 32, 32) == 5000 + code * 4 + code * 8
    assert m.divide(-7, 2) == -3 and m.divide(7, -2) == -3 and m.divide(5, 0) == 0
    assert m.divide(1 << 40, 1) == 32767 and m.divide(-(1 << 40), 1) == -32768
    assert m.clamp30(-5) == 0 and m.clamp30(1 << 31) == (1 << 30) - 1
    assert m.magnitude(-7, 3) == 8
    print("%d integrations, the packing, the formats and the engine cases agree" % trials)
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
