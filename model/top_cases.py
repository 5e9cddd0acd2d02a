# Cases for the spadefish_corr testbench

import numpy as np

import corr_model as m
from cases import CaseSet, Kind, Op


NOMINAL_CODE_RATE = int(round(1.023e6 / 62.5e6 * (1 << 32)))


class TopScenario:
    """Script builder for one run of the top testbench, with the model beside it."""

    def __init__(self, name, table, seed):
        self.cases = CaseSet(name)
        self.stream = m.Stream(table=table)
        self.rng = np.random.default_rng(seed)
        self.bands = [0] * 8

    # Script commands

    def phase(self, number):
        self.cases.op(Op.PHASE, number)

    def wait_cycles(self, cycles):
        self.cases.op(Op.WAIT_CYCLES, cycles)

    def wait_stream(self, position, on_time=False):
        """Wait for a stream position; with on_time, the bench fails if the script comes too late for it."""
        self.cases.op(Op.WAIT_STREAM, position | (int(on_time) << 32))

    def wait_phase(self, word_phase):
        self.cases.op(Op.WAIT_PHASE, word_phase & 15)

    def reset(self, core=True, smp=True, core_length=16, smp_length=4, probe=None, core_phase=None):
        fields = int(core) | (int(smp) << 1) | ((core_length & 0xFFFF) << 8) | ((smp_length & 0xFFFF) << 24)
        if probe is not None:
            cluster, slot = probe
            fields |= (1 << 2) | (cluster << 40) | (slot << 43)
        if core_phase is not None:
            fields |= (1 << 50) | (core_phase << 51)
        self.cases.op(Op.RESET, fields)

    def set_band(self, cluster, band):
        self.bands[cluster] = band
        self.cases.op(Op.BAND, cluster | (band << 3))

    def calibrate(self, cluster, slot):
        self.cases.op(Op.CALIBRATE, cluster | (slot << 3) | (self.bands[cluster] << 10))

    def config(self, cluster, slot, parts, start=False, stop=True, relative=True, flits=0, abort_after=0):
        mask = 0
        for p in parts:
            mask |= 1 << p
        fields = (cluster | (slot << 3) | (mask << 10) | (int(start) << 19) | (int(stop) << 20)
                  | (int(relative) << 21) | ((flits & 0xFF) << 22) | ((abort_after & 0xFF) << 30))
        self.cases.op(Op.CONFIG, fields, *[parts[p] for p in sorted(parts)])

    def raw(self, flits):
        self.cases.op(Op.RAW, len(flits), *flits)

    def arm(self, track, alternative=False):
        self.cases.op(Op.ARM, track | (int(alternative) << 16))

    def wait_slot(self, cluster, slot, count):
        self.cases.op(Op.WAIT_SLOT, cluster | (slot << 3) | (count << 10))

    def wait_all(self, count, since_mark=False):
        self.cases.op(Op.WAIT_ALL, count | (int(since_mark) << 16))

    def mark(self):
        self.cases.op(Op.MARK)

    def tx_credit(self, withhold=False, depth=32, delay=4):
        self.cases.op(Op.TX_CREDIT, int(withhold) | (depth << 8) | (delay << 24))

    def peer(self, up):
        self.cases.op(Op.PEER, int(up))

    def close(self, cluster, slot, stopped=False):
        """Let the slot's records stop; with stopped, none may come long after this point."""
        self.cases.op(Op.CLOSE, cluster | (slot << 3) | (int(stopped) << 16))

    def measure(self, on):
        self.cases.op(Op.MEASURE, int(on))

    def drops_check(self, expect_some=False, saturated=False):
        self.cases.op(Op.DROPS_CHECK, int(expect_some) | (int(saturated) << 1))

    def require_kind(self, kind, minimum):
        self.cases.op(Op.REQUIRE_KIND, kind | (minimum << 8))

    def wait_rx_idle(self):
        self.cases.op(Op.WAIT_RX_IDLE)

    def wait_tx_partial(self, flits):
        self.cases.op(Op.WAIT_TX_PARTIAL, flits)

    def rx_gaps(self, percent):
        self.cases.op(Op.RX_GAPS, percent)

    # Model side

    def random_context(self, position, length, still=False, plain=False):
        """A slot context in the stream domain, at the start of an integration."""
        rng = self.rng
        ctx = m.Context()
        if still:
            carrier_rate, code_rate = 0, 0
        else:
            doppler = rng.uniform(-6000.0, 6000.0)
            carrier_rate = int(round(doppler / 62.5e6 * (1 << 32))) & m.MASK32
            if plain or rng.uniform() < 0.8:
                code_rate = NOMINAL_CODE_RATE + int(rng.integers(-4000, 4000))
            else:
                code_rate = int(rng.integers(0, 1 << 30))
        ctx.parts[4] = m.make_part4(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)))
        ctx.parts[5] = m.make_part5(int(rng.integers(1, 1024)), int(rng.integers(1, 1024)),
                                    int(rng.integers(0, 1023)), int(rng.integers(0, 16)), position)
        ctx.parts[6] = m.make_part6(carrier_rate, code_rate)
        ctx.parts[7] = m.make_part7(carrier_rate, code_rate)
        narrow = int(rng.integers(4, 129))
        wide = int(rng.integers(narrow, 256))
        signal_type = int(rng.choice([0, 1, 1, 2, 3])) if not plain else int(rng.integers(0, 2))
        gains = [int(rng.integers(0, 7)), int(rng.integers(0, 4)), int(rng.integers(0, 9)), int(rng.integers(0, 5))]
        if rng.uniform() < 0.05:
            gains = [15, 15, 15, 15]
        ctx.parts[8] = m.make_part8(narrow, wide, signal_type, int(rng.integers(0, 1024)),
                                    gains[0], gains[1], gains[2], gains[3], length)
        return ctx

    def slot_run(self, cluster, slot, ctx):
        return m.SlotRun(ctx, self.stream, self.bands[cluster], slot, cluster)

    def track(self, cluster, slot, run, kind=Kind.EXACT):
        return self.cases.add_track(cluster, slot, run.records, run.updates, kind)

    def start(self, cluster, slot, ctx, records):
        """Write every part of a slot with stop and start, and arm the track of its dumps."""
        run = self.slot_run(cluster, slot, ctx)
        run.run(records)
        track = self.track(cluster, slot, run)
        self.arm(track)
        self.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True)
        return track

    def bring_up(self, bands, core_length=32, smp_length=8, calibration=(0, 127)):
        self.reset(core=True, smp=True, core_length=core_length, smp_length=smp_length)
        for cluster in range(8):
            self.set_band(cluster, bands[cluster])
        self.calibrate(*calibration)


def workload(table, seed=1, length=1024, backlog=1680):
    """Every slot busy from old samples, with the slot rate measured over two dumps of each."""
    sc = TopScenario("top_workload_%d" % seed, table, seed)
    bands = [c % 3 for c in range(8)]
    sc.phase(1)
    sc.bring_up(bands)

    # Configure every slot stopped, starting at old samples
    sc.phase(2)
    contexts = {}
    for band in range(3):
        for slot in range(128):
            position = 64 + int(sc.rng.integers(0, 256))
            contexts[(band, slot)] = sc.random_context(position, length, plain=True)
    tracks = {}
    for cluster in range(8):
        for slot in range(128):
            ctx = contexts[(bands[cluster], slot)]
            run = sc.slot_run(cluster, slot, ctx)
            run.run(3)
            tracks[(cluster, slot)] = sc.track(cluster, slot, run)
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    sc.wait_rx_idle()

    # Start every slot behind the write point and measure
    sc.phase(3)
    sc.wait_stream(64 + 256 + backlog)
    sc.measure(True)
    for slot in range(128):
        for cluster in range(8):
            sc.arm(tracks[(cluster, slot)])
            sc.config(cluster, slot, {}, start=True, stop=False)
    sc.wait_all(2)
    sc.measure(False)
    sc.drops_check()

    # Withhold transmit credits while the third records come, so that the dropped count saturates
    sc.phase(4)
    sc.tx_credit(withhold=True)
    sc.wait_cycles(3000)
    sc.tx_credit(withhold=False)
    sc.wait_cycles(1000)
    sc.drops_check(saturated=True)
    return sc.cases


def start_traffic(sc, slots, position, spread=256, length=1024, records=3):
    for cluster, slot in slots:
        ctx = sc.random_context(position + int(sc.rng.integers(0, spread)), length)
        sc.start(cluster, slot, ctx, records)


def close_traffic(sc, slots):
    for cluster, slot in slots:
        sc.close(cluster, slot)


def resets(table, seed, steps):
    """Resets alone and together in mid-traffic, each at its minimum length.

    `steps` lists the resets in order: ("smp", word phase), ("core",), ("both",) or ("smp_first",).
    The sample index after each reset is predicted from the reset's timing, so every
    record after it checks the alignment.
    """
    sc = TopScenario("top_reset_%d" % seed, table, seed)
    rng = sc.rng
    bands = [(c + seed) % 3 for c in range(8)]
    slots = [(cluster, slot) for cluster in range(8) for slot in (3, 40, 77, 114, 9, 50, 88, 120)]
    early = [(cluster, 3) for cluster in range(8)]
    probe = (7, 125)

    # Both resets at their minimum lengths from the power-up state
    sc.phase(1)
    sc.bring_up(bands, core_length=16, smp_length=4)
    sc.tx_credit(depth=10, delay=2)
    probe_ctx = sc.random_context(0, 1024)
    sc.config(probe[0], probe[1], {p: probe_ctx.parts[p] for p in range(9)}, start=False, stop=True,
              relative=False)
    start_traffic(sc, slots, 40, spread=1000)
    position = 1150

    # Each reset comes just after the first records of the traffic before it
    for number, step in enumerate(steps):
        sc.phase(10 + number)
        kind = step[0]
        sc.wait_stream(position + int(rng.integers(0, 16)), on_time=True)
        if kind == "smp":
            sc.wait_phase(step[1])
            sc.wait_cycles(int(rng.integers(0, 17)))
            sc.reset(core=False, smp=True, smp_length=4)
        elif kind == "core":
            # The core reset ends in the middle of a word, so the word taken first is known
            sc.wait_phase(7)
            sc.wait_cycles(2)
            sc.reset(core=True, smp=False, core_length=16, probe=probe)
        elif kind == "both":
            sc.wait_cycles(int(rng.integers(0, 17)))
            sc.reset(core=True, smp=True, core_length=16, smp_length=4, probe=probe)
        elif kind == "smp_first":
            sc.wait_cycles(int(rng.integers(0, 17)))
            sc.reset(core=True, smp=True, core_length=16, smp_length=4, probe=probe, core_phase=8)
        close_traffic(sc, slots)
        sc.wait_cycles(150)
        if kind != "smp":
            for cluster in range(8):
                sc.set_band(cluster, bands[cluster])
        position = position + 48
        for cluster, slot in slots:
            offset = 0 if (cluster, slot) in early else int(rng.integers(0, 256))
            sc.start(cluster, slot, sc.random_context(position + offset, 1024), 3)

        # A slot from sample index 0 checks the first word after the reset against the prediction
        sc.calibrate(0, 127)
        for cluster, slot in early:
            sc.wait_slot(cluster, slot, 1)
        position += 1024 + 120
    sc.wait_all(1)
    sc.drops_check()
    return sc.cases


def link(table, seed=1):
    """Link drops in both directions, withheld transmit credits and malformed packets."""
    sc = TopScenario("top_link_%d" % seed, table, seed)
    bands = [(c * 2) % 3 for c in range(8)]
    sc.phase(1)
    sc.bring_up(bands)
    sc.rx_gaps(20)

    # Slots spread over a whole integration, so that records arrive all the time
    sc.phase(2)
    slots = [(cluster, slot) for cluster in range(8) for slot in range(0, 128, 8)]
    spare = [(cluster, 5) for cluster in range(8)]
    for cluster, slot in slots:
        ctx = sc.random_context(40 + int(sc.rng.integers(0, 1024)), 1024)
        sc.start(cluster, slot, ctx, 5)
    for cluster, slot in spare:
        ctx = sc.random_context(200, 1024)
        sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    sc.wait_rx_idle()
    sc.wait_cycles(2000)

    # Drop the link in the middle of a transmit record
    sc.phase(3)
    sc.wait_tx_partial(4)
    sc.peer(False)
    sc.wait_cycles(1500)
    sc.peer(True)

    # Withhold transmit credits for longer than the transmit buffer holds
    sc.phase(4)
    sc.wait_cycles(500)
    sc.tx_credit(withhold=True)
    sc.wait_cycles(6000)
    sc.tx_credit(withhold=False)

    # Drop the link in the middle of a receive packet; the slot must not start
    sc.phase(5)
    ctx = sc.random_context(300, 1024)
    sc.config(3, 5, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True, abort_after=4)
    sc.wait_cycles(400)
    sc.peer(True)

    # Malformed packets: unknown type, extra flit, missing flit
    sc.phase(6)
    unknown = m.config_packet(1, 5, {}, start=True)[0] | (3 << 60)
    sc.raw([unknown, m.config_packet(2, 5, {}, start=True)[0], 0x123456789ABCDEF0,
            m.config_packet(4, 5, {}, start=True)[0]])
    ctx = sc.random_context(300, 1024)
    sc.config(1, 5, {5: ctx.parts[5], 8: ctx.parts[8]}, start=True, stop=True, flits=3)
    sc.config(2, 5, {5: ctx.parts[5], 8: ctx.parts[8]}, start=True, stop=True, flits=1)
    sc.config(4, 5, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True, flits=10)
    sc.config(6, 5, {8: ctx.parts[8]}, start=True, stop=True, flits=3)
    sc.raw([unknown])
    sc.raw(m.band_packet(5, bands[5]) + [m.config_packet(5, 5, {}, start=True)[0]])
    sc.wait_rx_idle()
    sc.wait_cycles(2000)

    # Proper starts of the spare slots, and every slot dumps again
    sc.phase(7)
    sc.mark()
    for cluster, slot in spare:
        ctx = sc.random_context(400 + int(sc.rng.integers(0, 64)), 1024)
        sc.start(cluster, slot, ctx, 3)
    sc.wait_all(1, since_mark=True)
    sc.drops_check(expect_some=True)
    return sc.cases


def race(table, seed=1, gain_rounds=20, phase_rounds=12):
    """Configuration writes racing a dump, and all eight clusters dumping together."""
    sc = TopScenario("top_race_%d" % seed, table, seed)
    rng = sc.rng
    bands = [0] * 8
    sc.phase(1)
    sc.bring_up(bands)

    # The same slots in every cluster dump in the same cycle
    sc.phase(2)
    together = []
    for slot in range(4):
        ctx = sc.random_context(1160 + 8 * slot, 1024, plain=True)
        for cluster in range(8):
            sc.start(cluster, slot, ctx, 2)
            together.append((cluster, slot))

    # Part 8 writes swept over a dump: in the lane, queued, on the chain, in the engine, after the update
    sc.phase(3)
    position = 20
    sweep = list(range(100, 600, 2))
    rng.shuffle(sweep)
    for number in range(gain_rounds):
        slot = 40 + number
        writes = []
        for cluster in range(8):
            ctx = sc.random_context(position, 1024, plain=True)
            ctx.parts[8] = (ctx.parts[8] & ~(0xFFFF << 28)) | (0x2121 << 28)
            new8 = (ctx.parts[8] & ~(0xFFFF << 28)) | (0x6363 << 28)

            def change(c, new8=new8):
                c.parts[8] = new8
            first = ctx.copy()
            first.parts[8] = new8
            run_a = sc.slot_run(cluster, slot, first)
            run_a.run(3)
            run_b = sc.slot_run(cluster, slot, ctx)
            run_b.step(discard=True, before_update=change)
            run_b.run(2)
            run_c = sc.slot_run(cluster, slot, ctx)
            run_c.step(after_update=change)
            run_c.run(2)
            sc.arm(sc.track(cluster, slot, run_a, Kind.BEFORE_DUMP))
            sc.arm(sc.track(cluster, slot, run_b, Kind.DISCARD), alternative=True)
            sc.arm(sc.track(cluster, slot, run_c, Kind.AFTER_UPDATE), alternative=True)
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True)
            writes.append((sweep.pop() if sweep else int(rng.integers(0, 700)), cluster, new8))
        sc.wait_rx_idle()
        writes.sort()
        elapsed = 0
        for delay, cluster, new8 in writes:
            if delay > elapsed:
                sc.wait_cycles(delay - elapsed)
                elapsed = delay
            sc.config(cluster, slot, {8: new8}, start=False, stop=False)
        for cluster in range(8):
            sc.wait_slot(cluster, slot, 1)

    sc.phase(4)
    for cluster, slot in together:
        sc.wait_slot(cluster, slot, 1)
    for cluster, slot in together:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)

    # Carrier phase writes to running slots, swept over their visits
    sc.phase(5)
    length = 1536
    sc.wait_stream(position + length + 100)
    sweep = list(range(0, length // 4 + 160))
    rng.shuffle(sweep)
    for number in range(phase_rounds):
        slot = 100 + number % 4
        delays = []
        for cluster in range(8):
            ctx = sc.random_context(position, length, still=True)
            new4 = m.make_part4((ctx.carrier_phase() & 0xF0000000) | int(rng.integers(0, 1 << 28)), ctx.code_phase())

            def write(c, new4=new4):
                c.parts[4] = new4
            first = ctx.copy()
            first.parts[4] = new4
            run_a = sc.slot_run(cluster, slot, first)
            run_a.run(2)
            run_b = sc.slot_run(cluster, slot, ctx)
            run_b.step(discard=True, before_update=write)
            run_b.run(1)
            run_c = sc.slot_run(cluster, slot, ctx)
            run_c.step(after_update=write)
            run_c.run(1)
            sc.arm(sc.track(cluster, slot, run_a, Kind.BEFORE_DUMP))
            sc.arm(sc.track(cluster, slot, run_b, Kind.DISCARD), alternative=True)
            sc.arm(sc.track(cluster, slot, run_c, Kind.AFTER_UPDATE), alternative=True)
            delays.append((sweep.pop() if sweep else int(rng.integers(0, length // 4 + 160)), cluster, new4))
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True)
        sc.wait_rx_idle()
        delays.sort()
        elapsed = 0
        for delay, cluster, new4 in delays:
            if delay > elapsed:
                sc.wait_cycles(delay - elapsed)
                elapsed = delay
            sc.config(cluster, slot, {4: new4}, start=False, stop=False)
        for cluster in range(8):
            sc.wait_slot(cluster, slot, 1)
        for cluster in range(8):
            sc.config(cluster, slot, {}, start=False, stop=True)
            sc.close(cluster, slot, stopped=True)

    # The gain races need their second records to tell a discard from a late update
    sc.phase(6)
    for number in range(gain_rounds):
        for cluster in range(8):
            sc.wait_slot(cluster, 40 + number, 2)
    for number in range(gain_rounds):
        for cluster in range(8):
            sc.config(cluster, 40 + number, {}, start=False, stop=True)
            sc.close(cluster, 40 + number, stopped=True)
    sc.require_kind(Kind.BEFORE_DUMP, 1)
    sc.require_kind(Kind.DISCARD, 1)
    sc.require_kind(Kind.AFTER_UPDATE, 1)
    sc.drops_check()
    return sc.cases
