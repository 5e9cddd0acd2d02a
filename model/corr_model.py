# Spadefish-CORR reference model

import numpy as np

MASK32 = (1 << 32) - 1
MASK30 = (1 << 30) - 1

# Carrier table, indexed by phase bits [31:28]
COS_TABLE = np.array([3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1], dtype=np.int64)

# Two-bit sign and magnitude code to value
CODE_VALUE = np.array([1, 3, -1, -3], dtype=np.int64)

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# Sample packing

def nibble_values(nibble):
    """Return (I, Q) of one band's four-bit sample."""
    return int(CODE_VALUE[(nibble >> 2) & 3]), int(CODE_VALUE[nibble & 3])


def band_nibble(smp_data, band):
    return (smp_data >> (4 * band)) & 0xF


def pack_word(nibbles):
    """Pack 16 four-bit samples, the first in time on bits 3 to 0."""
    word = 0
    for k, nibble in enumerate(nibbles):
        word |= (nibble & 0xF) << (4 * k)
    return word


def unpack_word(word):
    return [(word >> (4 * k)) & 0xF for k in range(16)]


class Stream:
    """Sample source in the stream domain: position to 12-bit smp_data.

    A stream is either a table repeated with its own period, or one constant
    value for every position.
    """

    def __init__(self, table=None, constant=None):
        if table is not None:
            self.table = np.asarray(table, dtype=np.int64)
        else:
            self.table = np.array([constant & 0xFFF], dtype=np.int64)

    def smp(self, position):
        return int(self.table[position % len(self.table)])

    def band_iq(self, band, start, count):
        index = (start + np.arange(count, dtype=np.int64)) % len(self.table)
        nibble = (self.table[index] >> (4 * band)) & 0xF
        return CODE_VALUE[(nibble >> 2) & 3], CODE_VALUE[nibble & 3]


# Context fields

class Context:
    """Nine 64-bit parts of a slot."""

    def __init__(self, parts=None):
        self.parts = list(parts) if parts is not None else [0] * 9

    def copy(self):
        return Context(self.parts)

    # Parts 0 to 3 as the 256-bit vector A
    def acc_vector(self):
        vector = 0
        for p in range(4):
            vector |= self.parts[p] << (64 * p)
        return vector

    def set_acc_vector(self, vector):
        for p in range(4):
            self.parts[p] = (vector >> (64 * p)) & ((1 << 64) - 1)

    def accumulators(self):
        vector = self.acc_vector()
        return [signed(bits(vector, 21 * k, 21), 21) for k in range(10)]

    def count(self):
        return bits(self.acc_vector(), 210, 16)

    def overrun(self):
        return bits(self.acc_vector(), 226, 1)

    def carrier_phase(self):
        return bits(self.parts[4], 0, 32)

    def code_phase(self):
        return bits(self.parts[4], 32, 32)

    def g1(self):
        return bits(self.parts[5], 0, 10)

    def g2(self):
        return bits(self.parts[5], 10, 10)

    def chip_count(self):
        return bits(self.parts[5], 20, 10)

    def window(self):
        return bits(self.parts[5], 30, 4)

    def sample_index(self):
        return bits(self.parts[5], 34, 30)

    def carrier_rate(self):
        return bits(self.parts[6], 0, 32)

    def code_rate(self):
        return bits(self.parts[6], 32, 32)

    def narrow(self):
        return bits(self.parts[8], 0, 8)

    def wide(self):
        return bits(self.parts[8], 8, 8)

    def signal_type(self):
        return bits(self.parts[8], 16, 2)

    def g2_start(self):
        return bits(self.parts[8], 18, 10)

    def length(self):
        return bits(self.parts[8], 44, 16)


def make_acc_vector(accumulators, count, overrun=0):
    vector = 0
    for k, value in enumerate(accumulators):
        vector |= (value & ((1 << 21) - 1)) << (21 * k)
    vector |= (count & 0xFFFF) << 210
    vector |= (overrun & 1) << 226
    return vector


def make_part4(carrier_phase, code_phase):
    return (carrier_phase & MASK32) | ((code_phase & MASK32) << 32)


def make_part5(g1, g2, chip_count, window, sample_index):
    return ((g1 & 0x3FF) | ((g2 & 0x3FF) << 10) | ((chip_count & 0x3FF) << 20)
            | ((window & 0xF) << 30) | ((sample_index & MASK30) << 34))


def make_part6(carrier_rate, code_rate):
    return (carrier_rate & MASK32) | ((code_rate & MASK32) << 32)


def make_part7(carrier_integrator, code_integrator):
    return (carrier_integrator & MASK32) | ((code_integrator & MASK32) << 32)


def make_part8(narrow, wide, signal_type, g2_start, carrier_k1, carrier_k2, code_k1, code_k2, length):
    return ((narrow & 0xFF) | ((wide & 0xFF) << 8) | ((signal_type & 3) << 16)
            | ((g2_start & 0x3FF) << 18) | ((carrier_k1 & 0xF) << 28) | ((carrier_k2 & 0xF) << 32)
            | ((code_k1 & 0xF) << 36) | ((code_k2 & 0xF) << 40) | ((length & 0xFFFF) << 44))


# Code generator

def generator_step(g1, g2, chip_count, g2_start):
    if chip_count == 1022:
        return 0x3FF, g2_start & 0x3FF, 0
    g1_in = ((g1 >> 2) ^ (g1 >> 9)) & 1
    g2_in = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    g1 = ((g1 << 1) & 0x3FF) | g1_in
    g2 = ((g2 << 1) & 0x3FF) | g2_in
    return g1, g2, (chip_count + 1) & 0x3FF


def generator_output(g1, g2):
    return ((g1 >> 9) ^ (g2 >> 9)) & 1


# Lane arithmetic over a run of samples

def integrate(ctx, stream, band, start, count):
    """Advance a context over `count` samples starting at stream position `start`.

    Returns the new context (parts 0 to 5 advanced, 6 to 8 unchanged). The
    arithmetic is that of the four-sample lane cycle, written for whole runs:
    sample i of the run has carrier phase theta + i*omega and code position
    phi + i*rho, and the code window shifts once for every carry of phi.
    """
    assert count % 4 == 0
    out = ctx.copy()
    if count == 0:
        return out

    theta = ctx.carrier_phase()
    omega = ctx.carrier_rate()
    phi = ctx.code_phase()
    rho = ctx.code_rate()
    narrow = ctx.narrow()
    wide = ctx.wide()
    boc = ctx.signal_type() == 1

    i = np.arange(count, dtype=np.int64)

    # Carrier wipe-off
    carrier = (theta + i * omega) & MASK32
    table_index = carrier >> 28
    cos = COS_TABLE[table_index]
    sin = SIN_TABLE[table_index]
    sample_i, sample_q = stream.band_iq(band, start, count)
    base_i = sample_i * cos + sample_q * sin
    base_q = sample_q * cos - sample_i * sin

    # Chip sequence: window bits 30 to 33 are chips -1 to 2, then the generator
    shifts = (phi + count * rho) >> 32
    chips = [(ctx.window() >> b) & 1 for b in range(4)]
    g1, g2, chip_count = ctx.g1(), ctx.g2(), ctx.chip_count()
    g2_start = ctx.g2_start()
    for _ in range(shifts):
        chips.append(generator_output(g1, g2))
        g1, g2, chip_count = generator_step(g1, g2, chip_count, g2_start)
    chips = np.array(chips + [0, 0, 0], dtype=np.int64)

    # Replicas: prompt, narrow early, narrow late, wide early, wide late
    # The chip offset of a replica uses the window as it stood at the start
    # of its four-sample cycle, which is the absolute chip index below.
    position = phi + i * rho
    cycle = i // 4
    cycle_shifts = (phi + cycle * 4 * rho) >> 32
    sums = []
    for offset in (0, narrow, -narrow, wide, -wide):
        p = position + offset * (1 << 24)
        chip_index = p >> 32
        assert np.all(chip_index - cycle_shifts >= -1) and np.all(chip_index - cycle_shifts <= 2)
        chip = chips[chip_index + 1]
        if boc:
            chip = chip ^ ((p >> 31) & 1)
        replica = 1 - 2 * chip
        sums.append(int(np.sum(replica * base_i)))
        sums.append(int(np.sum(replica * base_q)))

    accumulators = ctx.accumulators()
    accumulators = [signed(a + s, 21) for a, s in zip(accumulators, sums)]
    new_count = (ctx.count() + count) & 0xFFFF
    out.set_acc_vector(make_acc_vector(accumulators, new_count, ctx.overrun()))

    window = 0
    for b in range(4):
        window |= int(chips[shifts + b]) << b
    out.parts[4] = make_part4((theta + count * omega) & MASK32, (phi + count * rho) & MASK32)
    out.parts[5] = make_part5(g1, g2, chip_count, window, ctx.sample_index() + count)
    return out


def integration_length(ctx):
    """Samples from the context's state to the end of its integration."""
    length = ctx.length()
    return (length - ctx.count()) & 0xFFFF


# Dump record

def make_header(dump_index, slot, cluster=0, restart_count=0, overrun=0, dropped=0):
    return ((dump_index & MASK30) | ((slot & 0x7F) << 30) | ((cluster & 7) << 37)
            | ((restart_count & 0xF) << 40) | ((overrun & 1) << 44) | ((dropped & 0xFF) << 45)
            | (1 << 60))


# Part 8 without its reserved bits
PART8_FIELDS = (1 << 60) - 1


def run_integration(ctx, stream, band, slot, cluster=0):
    """Run a slot from its context to its next dump.

    The sample index of part 5 is a stream position here. Returns (record,
    context after the dump). The record has restart count, overrun and
    dropped count zero, which a bench fills in from what it knows.
    """
    count = integration_length(ctx)
    assert count > 0 and count % 4 == 0, "integration length must be a positive multiple of 4"
    end = integrate(ctx, stream, band, ctx.sample_index(), count)
    dump_index = end.sample_index()
    record = [make_header(dump_index, slot, cluster)]
    record += end.parts[0:4]
    record += [ctx.parts[6], ctx.parts[7], ctx.parts[8] & PART8_FIELDS]
    record += [end.parts[4], end.parts[5]]
    after = end.copy()
    for p in range(4):
        after.parts[p] = 0
    return record, after


# Update engine

def magnitude(i, q):
    a, b = abs(i), abs(q)
    return max(a, b) + min(a, b) // 2


def divide(numerator, divisor):
    if divisor == 0:
        return 0
    quotient = abs(numerator) // abs(divisor)
    if (numerator < 0) != (divisor < 0):
        quotient = -quotient
    return max(-32768, min(32767, quotient))


def discriminators(record):
    acc = make_context_from_record(record).accumulators()
    prompt_i, prompt_q, ne_i, ne_q, nl_i, nl_q, we_i, we_q, wl_i, wl_q = acc
    ne = magnitude(ne_i, ne_q)
    nl = magnitude(nl_i, nl_q)
    we = magnitude(we_i, we_q)
    wl = magnitude(wl_i, wl_q)
    code = divide((2 * (ne - nl) - (we - wl)) * (1 << 14), ne + nl)
    sign = 1 if prompt_i >= 0 else -1
    carrier = divide(sign * prompt_q * (1 << 14), abs(prompt_i) + abs(prompt_q))
    return code, carrier


def make_context_from_record(record):
    ctx = Context()
    ctx.parts[0:4] = record[1:5]
    ctx.parts[6] = record[5]
    ctx.parts[7] = record[6]
    ctx.parts[8] = record[7]
    return ctx


def clamp30(value):
    return max(0, min(MASK30, value))


def update(record):
    """Return (part 6, part 7) that the engine writes for a dump record."""
    code, carrier = discriminators(record)
    part7 = record[6]
    part8 = record[7]
    carrier_k1 = bits(part8, 28, 4)
    carrier_k2 = bits(part8, 32, 4)
    code_k1 = bits(part8, 36, 4)
    code_k2 = bits(part8, 40, 4)

    carrier_integrator = (bits(part7, 0, 32) + carrier * (1 << carrier_k2)) & MASK32
    carrier_rate = (carrier_integrator + carrier * (1 << carrier_k1)) & MASK32
    code_integrator = clamp30(bits(part7, 32, 32) + code * (1 << code_k2))
    code_rate = clamp30(code_integrator + code * (1 << code_k1))
    return make_part6(carrier_rate, code_rate), make_part7(carrier_integrator, code_integrator)


def record_dump_index(record):
    return bits(record[0], 0, 30)


# Restart count in the dump header

def restart_count_after_marker(count):
    return (count + 1) & 0xF


# Navigation packets

def config_packet(cluster, slot, parts, start=False, stop=False):
    """Receive flits of a slot configuration packet; `parts` maps part number to data."""
    mask = 0
    for p in parts:
        mask |= 1 << p
    header = ((1 << 60) | ((cluster & 7) << 57) | ((slot & 0x7F) << 50) | ((mask & 0x1FF) << 41)
              | (int(start) << 40) | (int(stop) << 39))
    return [header] + [parts[p] for p in sorted(parts)]


def band_packet(cluster, band):
    return [(2 << 60) | ((cluster & 7) << 57) | (band & 3)]


def transmit_record(record, cluster, restart_count=0, overrun=0, dropped=0):
    """The ten transmit flits of a dump record, with the header fields of the cluster and spine."""
    header = record[0] & ~((1 << 60) - (1 << 37))
    header |= ((cluster & 7) << 37) | ((restart_count & 0xF) << 40) | ((overrun & 1) << 44)
    header |= (min(dropped, 255) & 0xFF) << 45
    return [header] + list(record[1:10])


# Slot sequence in the sample domain

class SlotRun:
    """One slot's integrations from a start, with its updates applied.

    Each dump's update lands before the slot's next visit, so it takes effect
    at the dump's sample. `between` may hold, per dump number, a function that
    changes the context after that dump (a configuration write) and whether
    the update of that dump is discarded.
    """

    def __init__(self, ctx, stream, band, slot, cluster=0):
        self.ctx = ctx.copy()
        self.stream = stream
        self.band = band
        self.slot = slot
        self.cluster = cluster
        self.records = []
        self.updates = []

    def step(self, discard=False, before_update=None, after_update=None):
        record, after = run_integration(self.ctx, self.stream, self.band, self.slot, self.cluster)
        part6, part7 = update(record)
        self.records.append(record)
        self.updates.append((part6, part7))
        if before_update:
            before_update(after)
        if not discard:
            after.parts[6] = part6
            after.parts[7] = part7
        if after_update:
            after_update(after)
        self.ctx = after
        return record

    def run(self, count):
        for _ in range(count):
            self.step()
        return self.records
