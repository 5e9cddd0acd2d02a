# Cases for the spadefish_corr testbench

import math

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

    def wait_stream(self, position, on_time=False, slack=64):
        """Wait for a stream position; with on_time, the bench fails if the script comes more than `slack`
        samples late for it."""
        self.cases.op(Op.WAIT_STREAM, position | (int(on_time) << 32) | ((slack if slack != 64 else 0) << 40))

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

    def reset_pair(self, core_length=16, smp_after=0, offset=0, smp_length=4, together=False):
        """Both resets in a fixed relation. Asserted together at the falling clk edge `offset` cycles after
        a rising smp_clk edge, with smp_rst_n released at the first falling smp_clk edge `smp_after` clk
        cycles after rst_n; or, with `together`, released in the same clk cycle after their own lengths."""
        second = smp_length if together else smp_after
        fields = (3 | ((core_length & 0xFFFF) << 8) | ((second & 0xFFFF) << 24) | ((offset & 0x1F) << 40)
                  | (int(together) << 45) | (1 << 55))
        self.cases.op(Op.RESET, fields)

    def set_band(self, cluster, band):
        self.bands[cluster] = band
        self.cases.op(Op.BAND, cluster | (band << 3))

    def calibrate(self, cluster, slot, stopped=False, wait=False):
        """A calibration slot from sample index 0; configured stopped, the script starts it once its samples
        are in. The script waits for its record only with `wait`, or when index 0 is not predicted."""
        self.cases.op(Op.CALIBRATE, cluster | (slot << 3) | (self.bands[cluster] << 10) | (int(stopped) << 12)
                      | (int(wait) << 13))

    def config(self, cluster, slot, parts, start=False, stop=True, relative=True, flits=0, abort_after=0,
               abort_low=0):
        """A slot configuration packet; with abort_after the router drops nav_peer_up after that many flits,
        for abort_low cycles or, with 0, until the script raises it."""
        mask = 0
        for p in parts:
            mask |= 1 << p
        fields = (cluster | (slot << 3) | (mask << 10) | (int(start) << 19) | (int(stop) << 20)
                  | (int(relative) << 21) | ((flits & 0xFF) << 22) | ((abort_after & 0xFF) << 30)
                  | ((abort_low & 0xFFFF) << 38))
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

    def min_period(self, picoseconds):
        """The run fails if the bench's clk period is shorter than this."""
        self.cases.op(Op.MIN_PERIOD, picoseconds)

    def drops_check(self, expect_some=False, saturated=False):
        self.cases.op(Op.DROPS_CHECK, int(expect_some) | (int(saturated) << 1))

    def require_kind(self, kind, minimum, first=None, last=None, every_cluster=False):
        """At least `minimum` slots ended with this outcome and a record: of all slots, of slots `first` to
        `last` (cluster * 128 + slot), or with `every_cluster` of slot numbers `first` to `last` in all
        clusters together."""
        fields = kind | (minimum << 8)
        if first is not None:
            fields |= (1 << 52) | (int(every_cluster) << 53) | (first << 32) | (last << 42)
        self.cases.op(Op.REQUIRE_KIND, fields)

    def wait_rx_idle(self):
        self.cases.op(Op.WAIT_RX_IDLE)

    def wait_tx_partial(self, flits):
        self.cases.op(Op.WAIT_TX_PARTIAL, flits)

    def rx_gaps(self, percent):
        self.cases.op(Op.RX_GAPS, percent)

    def peer_pulse(self, cycles, quiet=0):
        """nav_peer_up low for exactly this many cycles; the script goes on once it is high again. With
        `quiet`, the router sends nothing for that many cycles after the link is back and reports the
        receive credits granted in them."""
        self.cases.op(Op.PEER_PULSE, cycles | (quiet << 16))

    def wait_rx_stall(self, sending=True):
        """Wait until the router is out of receive credits, and with `sending` until it sends again."""
        self.cases.op(Op.WAIT_RX_STALL, int(sending))

    def wait_tx_dry(self):
        self.cases.op(Op.WAIT_TX_DRY)

    def tx_grant(self, credits):
        self.cases.op(Op.TX_GRANT, credits)

    def expect_drops(self, value, exact=True):
        """The dropped count that the next transmit header must carry."""
        self.cases.op(Op.EXPECT_DROPS, value | ((1 if exact else 2) << 16))

    def rx_count(self):
        self.cases.op(Op.RX_COUNT)

    def forbid(self, cluster, slot):
        self.cases.op(Op.FORBID, cluster | (slot << 3))

    def show(self, cluster, slot, label):
        self.cases.op(Op.SHOW, cluster | (slot << 3) | ((label & 0xFFFF) << 16))

    def dry_transmit(self):
        """Withhold transmit credits and let the link restart with none, so the bank holds no credit."""
        self.tx_credit(withhold=True, depth=0)
        self.peer_pulse(8)
        self.wait_tx_dry()

    # Model side

    def random_context(self, position, length, still=False, plain=False, first=None):
        """A slot context in the stream domain; with `first`, its count is that many samples short of the
        length, so its first integration is short."""
        rng = self.rng
        ctx = m.Context()
        if first is not None:
            ctx.set_acc_vector(m.make_acc_vector([0] * 10, length - first))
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

    def bring_up(self, bands, core_length=32, smp_length=8, calibration=(0, 127), wait=False):
        """Both resets from power-up, the band selects and a calibration of sample index 0."""
        self.reset(core=True, smp=True, core_length=core_length, smp_length=smp_length)
        for cluster in range(8):
            self.set_band(cluster, bands[cluster])
        self.calibrate(*calibration, wait=wait)


def workload(table, seed=1, length=1024, first=64, start_at=1650, saturating=40):
    """Every slot busy from old samples, with the slot rate measured over one whole integration of each.

    First the slots below `saturating` in every cluster run a short integration while transmit credits
    are withheld, which saturates the dropped count, and are stopped before the samples of their next
    integration arrive. All slots are then started behind the write point, and the rate comes from
    the first two whole integrations of each, so every slot is measured over a full round of all.
    """
    sc = TopScenario("top_workload_%d" % seed, table, seed)
    bands = [c % 3 for c in range(8)]
    sc.phase(1)
    sc.bring_up(bands, wait=True)

    # Configure every slot stopped, starting at old samples
    sc.phase(2)
    contexts = {}
    for band in range(3):
        for slot in range(128):
            short = first if slot < saturating else None
            position = (96 if short else 16) + int(sc.rng.integers(0, 64))
            contexts[(band, slot)] = sc.random_context(position, length, plain=True, first=short)
    for cluster in range(8):
        for slot in range(128):
            ctx = contexts[(bands[cluster], slot)]
            run = sc.slot_run(cluster, slot, ctx)
            run.run(4 if slot < saturating else 3)
            sc.arm(sc.track(cluster, slot, run))
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    sc.wait_rx_idle()

    # The short integrations with transmit credits withheld, until the dropped count saturates
    sc.phase(3)
    sc.tx_credit(withhold=True)
    for slot in range(saturating):
        for cluster in range(8):
            sc.config(cluster, slot, {}, start=True, stop=False)
    sc.wait_cycles(5000)
    for slot in range(saturating):
        for cluster in range(8):
            sc.config(cluster, slot, {}, start=False, stop=True)
    sc.wait_rx_idle()
    sc.tx_credit(withhold=False)
    sc.wait_cycles(600)
    sc.drops_check(saturated=True)

    # Start every slot behind the write point and measure
    sc.phase(4)
    sc.wait_stream(start_at)
    sc.measure(True)
    for slot in range(128):
        for cluster in range(8):
            sc.config(cluster, slot, {}, start=True, stop=False)
    for slot in range(128):
        for cluster in range(8):
            sc.wait_slot(cluster, slot, 3 if slot < saturating else 2)
    sc.measure(False)
    sc.drops_check(saturated=True)
    return sc.cases


def start_traffic(sc, slots, position, spread=32, shortest=32, longest=96, records=1):
    """Slots whose first integrations end over the next `longest` samples, so records keep coming."""
    for cluster, slot in slots:
        first = 4 * int(sc.rng.integers(shortest // 4, longest // 4 + 1))
        ctx = sc.random_context(position + int(sc.rng.integers(0, spread)), 1024, first=first)
        sc.start(cluster, slot, ctx, records)


def close_traffic(sc, slots):
    for cluster, slot in slots:
        sc.close(cluster, slot)


# Samples from one reset to the next in the reset runs, and after a reset that leaves sample index 0
# to the calibration
RESET_SPACING = 150
RESET_SPACING_UNPREDICTED = 330


def resets(table, seed, steps):
    """Resets alone and together in mid-traffic, each at its minimum length.

    `steps` lists the resets in order: ("smp", word phase), ("core", word phase, cycles after it),
    ("both",) or ("smp_first",). The sample index after each reset is predicted from the reset's timing
    where the specification fixes it, so every record after it checks the alignment, and a calibration
    slot from sample index 0 checks the first word taken. Core resets that end while a word crosses
    into the core are not predicted, and the calibration finds which word came first.

    After each reset the slots are configured stopped and started once their samples are in, so that
    none is held back to the next multiple of 8 words, and their records flow when the next reset comes.
    """
    sc = TopScenario("top_reset_%d" % seed, table, seed)
    rng = sc.rng
    bands = [(c + seed) % 3 for c in range(8)]
    slots = [(cluster, slot) for cluster in range(8) for slot in (3, 40, 77, 114)]
    probe = (7, 125)
    calibration = (0, 127)

    def restart_traffic(position, calibrate=True, wait=False):
        if calibrate:
            sc.calibrate(*calibration, stopped=not wait, wait=wait)
        for cluster, slot in slots:
            first = 4 * int(rng.integers(8, 17))
            ctx = sc.random_context(position + 48 + int(rng.integers(0, 8)), 1024, first=first)
            run = sc.slot_run(cluster, slot, ctx)
            run.run(1)
            sc.arm(sc.track(cluster, slot, run))
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
        if calibrate and not wait:
            sc.wait_stream(position + 110)
            sc.config(calibration[0], calibration[1], {}, start=True, stop=False)
        sc.wait_stream(position + 48 + 8 + 64 + 8)
        for cluster, slot in slots:
            sc.config(cluster, slot, {}, start=True, stop=False)

    # Both resets at their minimum lengths from the power-up state
    sc.phase(1)
    sc.bring_up(bands, core_length=16, smp_length=4)
    sc.tx_credit(delay=2)
    probe_ctx = sc.random_context(0, 1024)
    sc.config(probe[0], probe[1], {p: probe_ctx.parts[p] for p in range(9)}, start=False, stop=True,
              relative=False)
    position = 16
    restart_traffic(position, calibrate=False)
    spacing = RESET_SPACING

    # Each reset comes while the records of the traffic before it still flow
    for number, step in enumerate(steps):
        sc.phase(10 + number)
        kind = step[0]
        position += spacing
        sc.wait_stream(position + int(rng.integers(0, 8)), on_time=True)
        spacing = RESET_SPACING
        if kind == "smp":
            sc.wait_phase(step[1])
            sc.wait_cycles(int(rng.integers(0, 17)))
            sc.reset(core=False, smp=True, smp_length=4)
        elif kind == "core":
            # Receive flits and credits are in flight when the reset starts
            sc.wait_phase(step[1])
            sc.wait_cycles(step[2])
            for _ in range(3):
                for cluster in range(8):
                    sc.set_band(cluster, bands[cluster])
            sc.reset(core=True, smp=False, core_length=16, probe=probe)
            if not 3 <= (step[1] + 1) % 16 <= 12:
                spacing = RESET_SPACING_UNPREDICTED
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
        restart_traffic(position + (spacing - RESET_SPACING), wait=spacing != RESET_SPACING)
    sc.wait_all(1)
    sc.drops_check()
    return sc.cases


def link(table, seed=1):
    """Link drops at their minimum length with traffic in flight, drop counts, and withheld credits."""
    sc = TopScenario("top_link_%d" % seed, table, seed)
    rng = sc.rng
    bands = [(c * 2) % 3 for c in range(8)]
    sc.phase(1)
    sc.bring_up(bands)

    # A full receive buffer of stop-and-start packets when nav_peer_up drops for 8 cycles: every
    # complete packet is applied, and the credits come back to 16 once the buffer empties
    sc.phase(2)
    fill = [(cluster, slot) for cluster in range(8) for slot in (10, 11, 12)]
    for cluster, slot in fill:
        ctx = sc.random_context(16 + int(rng.integers(0, 64)), 1024, first=64)
        run = sc.slot_run(cluster, slot, ctx)
        run.run(1)
        sc.arm(sc.track(cluster, slot, run))
        sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    sc.wait_rx_idle()
    for cluster, slot in fill:
        sc.config(cluster, slot, {}, start=True, stop=True)
    sc.wait_rx_stall()
    sc.peer_pulse(8, quiet=40)
    sc.rx_count()
    for cluster, slot in fill:
        sc.wait_slot(cluster, slot, 1)
    for cluster, slot in fill:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)

    # A packet cut after its header, and one cut before its last flit, each by an 8-cycle drop; the
    # packet after each is applied whole, and the cut one sends no start
    sc.phase(3)
    for cut, (cluster, slot) in ((1, (2, 20)), (9, (5, 20))):
        ctx = sc.random_context(200, 1024, first=64)
        sc.forbid(cluster, slot)
        sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True, abort_after=cut,
                  abort_low=8)
        ctx = sc.random_context(120 + int(rng.integers(0, 64)), 1024, first=64)
        sc.start(cluster, slot + 1, ctx, 1)
        sc.wait_slot(cluster, slot + 1, 1)
        sc.config(cluster, slot + 1, {}, start=False, stop=True)
        sc.close(cluster, slot + 1, stopped=True)

    # One transmit credit lets a header out before a drop: the next record starts with a header and
    # carries the cut one. With a record dropped before, the cut header carries 1 and the next 2.
    sc.phase(4)
    position = 420
    for number, group in enumerate(([(1, 30), (6, 30)], [(2, 31), (3, 31), (4, 31)])):
        sc.dry_transmit()
        sc.wait_stream(position + 160 * number)
        for cluster, slot in group:
            ctx = sc.random_context(position + 160 * number - 100 + int(rng.integers(0, 8)), 1024, first=64)
            sc.start(cluster, slot, ctx, 2)
        sc.wait_cycles(800)
        dropped = len(group) - 2
        sc.expect_drops(dropped)
        sc.tx_grant(1)
        sc.wait_tx_partial(1)
        sc.tx_credit(withhold=True, depth=32)
        sc.peer_pulse(8)
        sc.tx_credit(withhold=False, depth=32)
        sc.expect_drops(dropped + 1)
        sc.wait_cycles(400)

    # Drops in the middle of transmit records and receive packets, and malformed packets
    sc.phase(5)
    spare = [(cluster, 5) for cluster in range(8)]
    for cluster, slot in spare:
        sc.forbid(cluster, slot)
    busy = [(cluster, slot) for cluster in range(8) for slot in (40, 48, 56, 64)]
    start_traffic(sc, busy, 560, spread=60, shortest=64, longest=128, records=2)
    sc.wait_rx_idle()
    sc.rx_gaps(20)
    sc.wait_tx_partial(4)
    sc.peer_pulse(8)
    sc.wait_tx_partial(7)
    sc.peer(False)
    sc.wait_cycles(200)
    sc.peer(True)
    ctx = sc.random_context(300, 1024)
    sc.config(3, 5, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True, abort_after=4, abort_low=100)
    unknown = m.config_packet(1, 5, {}, start=True)[0] | (3 << 60)
    sc.raw([unknown, m.config_packet(2, 5, {}, start=True)[0], 0x123456789ABCDEF0,
            m.config_packet(4, 5, {}, start=True)[0]])
    sc.config(1, 5, {5: ctx.parts[5], 8: ctx.parts[8]}, start=True, stop=True, flits=3)
    sc.config(2, 5, {5: ctx.parts[5], 8: ctx.parts[8]}, start=True, stop=True, flits=1)
    sc.config(4, 5, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True, flits=10)
    sc.config(6, 5, {8: ctx.parts[8]}, start=True, stop=True, flits=3)
    sc.raw([unknown])
    sc.raw(m.band_packet(5, bands[5]) + [m.config_packet(5, 5, {}, start=True)[0]])
    sc.wait_rx_idle()
    sc.rx_gaps(0)
    sc.wait_cycles(600)
    for cluster, slot in spare:
        ctx = sc.random_context(760 + int(rng.integers(0, 32)), 1024, first=64)
        sc.start(cluster, slot, ctx, 1)
    for cluster, slot in spare:
        sc.wait_slot(cluster, slot, 1)
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)

    # Transmit credits withheld for good while every slot dumps: the records are dropped, but the
    # updates land, so each slot's next record carries the rates its dropped one led to
    sc.phase(6)
    hold = [(cluster, slot) for cluster in range(8) for slot in (90, 91)]
    sc.dry_transmit()
    sc.wait_stream(860)
    for cluster, slot in hold:
        ctx = sc.random_context(180 + int(rng.integers(0, 64)), 1024, first=64)
        sc.start(cluster, slot, ctx, 2)
    sc.wait_cycles(2500)
    sc.tx_credit(withhold=False, depth=32)
    sc.tx_grant(32)

    # Each slot stops after its last expected record, the later ones on whole integrations of live samples
    for group in (hold, [(1, 30), (6, 30), (2, 31), (3, 31), (4, 31)], busy):
        for cluster, slot in group:
            sc.wait_slot(cluster, slot, 2)
        for cluster, slot in group:
            sc.config(cluster, slot, {}, start=False, stop=True)
            sc.close(cluster, slot, stopped=True)
    sc.drops_check(expect_some=True)
    return sc.cases


def zero_dump_context(sc, cluster, position, length=1024):
    """A slot context whose first dump, 4 samples after `position`, has every accumulator zero, so
    that both discriminators divide by zero. Its own generator leaves the scenario's draws alone."""
    rng = np.random.default_rng(position)
    ctx = m.Context()
    ctx.parts[4] = m.make_part4(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)))
    ctx.parts[5] = m.make_part5(int(rng.integers(1, 1024)), int(rng.integers(1, 1024)),
                                int(rng.integers(0, 1023)), int(rng.integers(0, 16)), position)
    ctx.parts[6] = m.make_part6(0, NOMINAL_CODE_RATE)
    ctx.parts[7] = m.make_part7(0, NOMINAL_CODE_RATE)
    ctx.parts[8] = m.make_part8(16, 48, 0, int(rng.integers(0, 1024)), 3, 1, 4, 2, length)
    last = m.integrate(ctx, sc.stream, sc.bands[cluster], position, 4).accumulators()
    ctx.set_acc_vector(m.make_acc_vector([-value for value in last], length - 4))
    return ctx


def race(table, seed=1, gain_rounds=10, phase_rounds=4, first=128, spacing=30, start_at=200):
    """Configuration writes racing a dump, and all eight clusters dumping together.

    Each round's slots are started behind the write point with a first integration of `first`
    samples, so their first records come within a few hundred cycles and the writes swept after the
    start meet them in the lane, queued, on the chain, in the engine and after the update. Their
    second records, a whole integration later, tell a discarded update from a late one.
    """
    sc = TopScenario("top_race_%d" % seed, table, seed)
    rng = sc.rng
    bands = [0] * 8
    sc.phase(1)
    sc.bring_up(bands)

    # The same slots in every cluster dump in the same cycle
    sc.phase(2)
    sc.wait_stream(start_at, on_time=True)
    together = []
    for slot in range(4):
        ctx = sc.random_context(start_at - 150 + 8 * slot, 1024, plain=True, first=64)
        for cluster in range(8):
            sc.start(cluster, slot, ctx, 1)
            together.append((cluster, slot))

    # A dump of zero accumulators, whose update divides by zero twice
    zero = (seed % 8, 8)
    ctx = zero_dump_context(sc, zero[0], start_at - 100)
    run = sc.slot_run(zero[0], zero[1], ctx)
    run.step()
    assert not any(m.make_context_from_record(run.records[0]).accumulators())
    assert m.discriminators(run.records[0]) == (0, 0)
    sc.arm(sc.track(zero[0], zero[1], run))
    sc.config(zero[0], zero[1], {p: ctx.parts[p] for p in range(9)}, start=True, stop=True)
    together.append(zero)

    # Part 8 writes swept over a dump: in the lane, queued, on the chain, in the engine, after the update
    sc.phase(3)
    round_at = start_at
    sweep = list(range(0, 400, 2))
    rng.shuffle(sweep)
    racing = []
    for number in range(gain_rounds):
        round_at += spacing
        sc.wait_stream(round_at)
        slot = 40 + number
        writes = []
        for cluster in range(8):
            ctx = sc.random_context(round_at - first - 40, 1024, plain=True, first=first)
            ctx.parts[8] = (ctx.parts[8] & ~(0xFFFF << 28)) | (0x2121 << 28)
            new8 = (ctx.parts[8] & ~(0xFFFF << 28)) | (0x6363 << 28)

            def change(c, new8=new8):
                c.parts[8] = new8
            ahead = ctx.copy()
            ahead.parts[8] = new8
            run_a = sc.slot_run(cluster, slot, ahead)
            run_a.run(2)
            run_b = sc.slot_run(cluster, slot, ctx)
            run_b.step(discard=True, before_update=change)
            run_b.run(1)
            run_c = sc.slot_run(cluster, slot, ctx)
            run_c.step(after_update=change)
            run_c.run(1)
            sc.arm(sc.track(cluster, slot, run_a, Kind.BEFORE_DUMP))
            sc.arm(sc.track(cluster, slot, run_b, Kind.DISCARD), alternative=True)
            sc.arm(sc.track(cluster, slot, run_c, Kind.AFTER_UPDATE), alternative=True)
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True)
            writes.append((sweep.pop() if sweep else int(rng.integers(0, 400)), cluster, new8))
            racing.append((cluster, slot))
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

    # Carrier phase writes within one table entry, with both rates zero, swept over a visit and its dump
    sc.phase(5)
    sweep = list(range(0, 320))
    rng.shuffle(sweep)
    for number in range(phase_rounds):
        round_at += spacing
        sc.wait_stream(round_at)
        slot = 100 + number
        delays = []
        for cluster in range(8):
            ctx = sc.random_context(round_at - 2 * first - 40, 1024, still=True, first=2 * first)
            new4 = m.make_part4((ctx.carrier_phase() & 0xF0000000) | int(rng.integers(0, 1 << 28)), ctx.code_phase())

            def write(c, new4=new4):
                c.parts[4] = new4
            ahead = ctx.copy()
            ahead.parts[4] = new4
            run_a = sc.slot_run(cluster, slot, ahead)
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
            delays.append((sweep.pop() if sweep else int(rng.integers(0, 320)), cluster, new4))
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=True, stop=True)
            racing.append((cluster, slot))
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

    # The races need their second records to tell a discard from a late update
    sc.phase(6)
    for cluster, slot in racing:
        sc.wait_slot(cluster, slot, 2)
    for cluster, slot in racing:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)
    sc.require_kind(Kind.BEFORE_DUMP, 1)
    sc.require_kind(Kind.DISCARD, 1)
    sc.require_kind(Kind.AFTER_UPDATE, 1)
    sc.drops_check()
    return sc.cases


# Carrier table entries that differ from the entry below them, so that a sample phase one step short of
# the boundary into them changes the wipe-off
BOUNDARY_ENTRIES = [k for k in range(16)
                    if (m.COS_TABLE[k], m.SIN_TABLE[k]) != (m.COS_TABLE[k - 1], m.SIN_TABLE[k - 1])]

# For the slots of a cluster in start order: the sample of the first cycle that is placed on a table
# boundary, and how many phase steps below the boundary it lands
BOUNDARY_PLAN = [(3, 0), (3, 0), (3, 0), (1, 0), (2, 0), (3, 2)]


def boundary_context(sc, cluster, position, first, sample, offset, length=1024, attempts=64):
    """A slot context whose first cycle puts one sample's carrier phase on a table boundary, and whose
    code loop integrator starts above the top of its range with a negative first code discriminator.

    The carrier rate is odd, so the boundary is reached only through the carries of the lowest phase
    bits. The engine reads the integrator as unsigned and clamps it to 2^30 - 1, and the new code rate
    is then the top less the proportional term. Contexts are drawn until the first dump's code
    discriminator is negative.
    """
    rng = sc.rng
    for _ in range(attempts):
        ctx = sc.random_context(position, length, first=first)
        omega = ctx.carrier_rate() | 1
        entry = int(rng.choice(BOUNDARY_ENTRIES))
        theta = ((entry << 28) - offset - sample * omega) & m.MASK32
        ctx.parts[4] = m.make_part4(theta, ctx.code_phase())
        ctx.parts[6] = m.make_part6(omega, ctx.code_rate())
        ctx.parts[7] = m.make_part7(int(rng.integers(0, 1 << 32)), (1 << 31) | int(rng.integers(0, 1 << 30)))
        ctx.parts[8] = m.make_part8(ctx.narrow(), ctx.wide(), ctx.signal_type(), ctx.g2_start(),
                                    int(rng.integers(0, 7)), int(rng.integers(0, 4)), int(rng.integers(0, 9)),
                                    int(rng.integers(0, 5)), length)
        record, _ = m.run_integration(ctx, sc.stream, sc.bands[cluster], 0)
        code, _ = m.discriminators(record)
        if code < 0:
            assert (theta + sample * omega + offset) & ((1 << 28) - 1) == 0
            assert m.bits(m.update(record)[1], 32, 32) == m.MASK30
            return ctx
    raise ValueError("no context with a negative code discriminator in %d draws" % attempts)


def corners(table, seed=1, start_at=300):
    """Arithmetic corners of the lanes and the engine, and visits that a write or the restart marker meets.

    Each slot's first cycle puts one sample exactly on a carrier table boundary, or two steps below
    it, and its code loop integrator is configured above its range, so the first update clamps the
    integrator at the top while the code discriminator is negative. The second record of each slot
    carries the rates of that update. The slots of a cluster are configured stopped and then started
    in consecutive cycles, with first integrations of at least 160 samples, so that the first visits
    go to both lanes.

    Later five slots of every cluster start visits of 1,024 samples, more than the lanes can take
    at once, and their gains are written while some run and the others wait, so every record must
    carry the written gains. Last, a sample reset comes while the lanes are in the middle of such
    visits, and none of those slots may dump.
    """
    sc = TopScenario("top_corners_%d" % seed, table, seed)
    rng = sc.rng
    bands = [(c + 2) % 3 for c in range(8)]
    sc.phase(1)
    sc.bring_up(bands)

    # Configure every slot stopped
    sc.phase(2)
    slots = []
    last_dump = 0
    for cluster in range(8):
        for number, (sample, offset) in enumerate(BOUNDARY_PLAN):
            slot = 20 + number
            first = 4 * int(rng.integers(40, 57))
            position = start_at - first - 48 + int(rng.integers(0, 16))
            ctx = boundary_context(sc, cluster, position, first, sample, offset)
            run = sc.slot_run(cluster, slot, ctx)
            run.run(2)
            last_dump = max(last_dump, m.record_dump_index(run.records[1]))
            sc.arm(sc.track(cluster, slot, run))
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
            slots.append((cluster, slot))
    sc.wait_rx_idle()

    # Start each cluster's slots in consecutive cycles, once their first samples are in
    sc.phase(3)
    sc.wait_stream(start_at, on_time=True)
    for cluster, slot in slots:
        sc.config(cluster, slot, {}, start=True, stop=False)

    # Stop each slot after its second record
    sc.phase(4)
    for cluster, slot in slots:
        sc.wait_slot(cluster, slot, 2)
    for cluster, slot in slots:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)

    # Gains written to five slots of every cluster within about 150 cycles of their starts, well inside
    # their first visits of 256 cycles, so each slot is running or waiting for a lane. A running visit
    # stops at the write, and a waiting copy takes it.
    sc.phase(5)
    resume_at = last_dump + 16
    sc.wait_stream(resume_at)
    waiting = []
    for cluster in range(8):
        for slot in range(30, 35):
            ctx = sc.random_context(resume_at - 1100 + int(rng.integers(0, 32)), 1024, plain=True)
            ctx.parts[8] = (ctx.parts[8] & ~(0xFFFF << 28)) | (0x2121 << 28)
            written = ctx.copy()
            written.parts[8] = (ctx.parts[8] & ~(0xFFFF << 28)) | (0x6363 << 28)
            run = sc.slot_run(cluster, slot, written)
            run.run(1)
            sc.arm(sc.track(cluster, slot, run))
            sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
            waiting.append((cluster, slot, written.parts[8]))
    sc.wait_rx_idle()
    for cluster, slot, _ in waiting:
        sc.config(cluster, slot, {}, start=True, stop=False)
    sc.wait_cycles(60)
    for cluster, slot, part8 in waiting:
        sc.config(cluster, slot, {8: part8}, start=False, stop=False)
    for cluster, slot, _ in waiting:
        sc.wait_slot(cluster, slot, 1)
    for cluster, slot, _ in waiting:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)

    # A sample reset about 90 cycles after four slots of every cluster start visits of 1,024 samples.
    # The restart marker, sent about 110 cycles later as the reset ends, stops every slot and ends the
    # visits without a dump.
    sc.phase(6)
    cut_at = resume_at + 64
    sc.wait_stream(cut_at)
    cut = [(cluster, slot) for cluster in range(8) for slot in range(40, 44)]
    for cluster, slot in cut:
        ctx = sc.random_context(cut_at - 1100 + int(rng.integers(0, 32)), 1024, plain=True)
        sc.forbid(cluster, slot)
        sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    sc.wait_rx_idle()
    for cluster, slot in cut:
        sc.config(cluster, slot, {}, start=True, stop=False)
    sc.wait_cycles(90)
    sc.reset(core=False, smp=True, smp_length=4)
    sc.wait_cycles(1000)
    sc.drops_check()
    return sc.cases


# The crossing run needs each word set to be taken after the next smp_clk edge. The core takes band 0
# at the fourth clk edge after the toggle changes, so three clk periods must exceed the 16 ns sample
# period.
CROSSING_MIN_PERIOD_PS = 5400


def crossing(table, seed=1, start_at=200):
    """Slots of all three bands at a slow core clock, at which every word set is taken after the next
    smp_clk edge, so each held word must stay unchanged for longer than one sample."""
    sc = TopScenario("top_crossing_%d" % seed, table, seed)
    bands = [c % 3 for c in range(8)]
    sc.phase(1)
    sc.min_period(CROSSING_MIN_PERIOD_PS)
    sc.bring_up(bands, core_length=16, smp_length=8)

    # Two records of each slot, the second over a whole integration of live samples
    sc.phase(2)
    slots = [(cluster, slot) for cluster in range(8) for slot in (20, 21, 22, 23)]
    sc.wait_stream(start_at, on_time=True)
    start_traffic(sc, slots, start_at - 160, spread=16, shortest=64, longest=128, records=2)
    for cluster, slot in slots:
        sc.wait_slot(cluster, slot, 2)
    for cluster, slot in slots:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)
    sc.drops_check()
    return sc.cases


# clk cycles per sample at the sign-off's clk period
CYCLES_PER_SAMPLE = 16.0 / 0.9259


def index_zero_bound(position, cycles=0, smp_length=0):
    """The latest stream position of sample index 0 after a wait for `position` and a reset command that
    takes `cycles` clk cycles and `smp_length` smp_clk cycles: two edges from the wait to the reset's
    first smp_clk edge, two from the release to index 0, and two to spare."""
    return position + int(math.ceil(cycles / CYCLES_PER_SAMPLE)) + smp_length + 6


# Both resets asserted together in mid-traffic: rst_n cycles, smp_rst_n cycles after rst_n, and clk edges
# from a rising smp_clk edge to the assertion. smp_rst_n lasts at least its 4 smp_clk cycles, and the
# larger offsets put the assertion just before an smp_clk edge.
RESET_PAIRS = [(16, 54, 16), (17, 150, 15), (18, 420, 8), (19, 900, 0)]


def count_slots(sc, number, base, flowing=()):
    """One slot of every cluster whose first record, 16 samples from `base`, carries the restart count of
    the epoch. They are started once their samples are in, and the script goes on after their records.
    The `flowing` slots start after them in the same way, and their records follow."""
    slots = [(cluster, 1 + number) for cluster in range(8)]
    for cluster, slot in slots + list(flowing):
        ctx = sc.random_context(base + int(sc.rng.integers(0, 5)), 1024, first=16)
        run = sc.slot_run(cluster, slot, ctx)
        run.run(1)
        sc.arm(sc.track(cluster, slot, run))
        sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    sc.wait_stream(base + 4 + 16 + 18)
    for cluster, slot in slots + list(flowing):
        sc.config(cluster, slot, {}, start=True, stop=False)
    for cluster, slot in slots:
        sc.wait_slot(cluster, slot, 1)


# Samples from `base` of the count slots to the next reset: their samples and about their records.
# The script takes each reset right after those records, while the records of the flowing slots follow
# them, and may be up to RESET_SLACK samples late for it, which the sample index bounds allow for.
RESET_AFTER = 4 + 16 + 18 + 10
RESET_SLACK = 4


def reset_pairs(table, seed=1):
    """The restart marker at the end of the sample reset, with both resets and with a long one alone.

    From power-up and after each pair of resets in mid-traffic, where the core leaves reset before
    the synchronized sample reset rises, every cluster's records carry restart count 1. Between them a
    sample reset alone of 40 smp_clk cycles comes while every lane runs visits at L = 1,024, and the
    slots must keep integrating the samples in the buffer until the marker, so that the integrations
    that end in the reset are dumped, with the old count.
    """
    sc = TopScenario("top_resets_%d" % seed, table, seed)
    rng = sc.rng
    bands = [(c + 1) % 3 for c in range(8)]

    # Power-up, smp_rst_n released 200 cycles after rst_n
    sc.phase(1)
    sc.reset_pair(core_length=16, smp_after=200, offset=4)
    base = index_zero_bound(0, 17 + 16 + 200)
    for cluster in range(8):
        sc.set_band(cluster, bands[cluster])
    sc.calibrate(0, 127)
    count_slots(sc, 0, base)

    # Every lane busy with visits of 256 samples at L = 1,024 when a sample reset of 40 smp_clk cycles
    # starts. The lanes finish visits faster than the transmit link takes records, so records also wait
    # in the lanes and go out after the marker.
    sc.phase(2)
    busy = [(cluster, slot) for slot in range(40, 40 + LONG_RESET_SLOTS) for cluster in range(8)]
    first_sample = base + 48
    for cluster, slot in busy:
        ctx = sc.random_context(first_sample + int(rng.integers(0, 33)), 1024, plain=True, first=256)
        run = sc.slot_run(cluster, slot, ctx)
        run.run(1)
        sc.arm(sc.track(cluster, slot, run))
        sc.config(cluster, slot, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
    reset_at = first_sample + 32 + 256 + 18
    sc.wait_stream(reset_at, on_time=True, slack=RESET_SLACK)
    for cluster, slot in busy:
        sc.config(cluster, slot, {}, start=True, stop=False)
    sc.wait_cycles(150)
    sc.reset(core=False, smp=True, smp_length=40)
    for cluster, slot in busy:
        sc.close(cluster, slot, stopped=True)
    sc.wait_cycles(700)
    sc.require_kind(Kind.EXACT, LONG_RESET_RECORDS, 40, 39 + LONG_RESET_SLOTS, every_cluster=True)
    base = index_zero_bound(reset_at + RESET_SLACK, 150 + 20, 40)

    # Pairs of resets, each as the records of slots started before it come out, with receive packets
    # in flight
    for number, (core_length, smp_after, offset) in enumerate(RESET_PAIRS):
        sc.phase(10 + number)
        flowing = [(cluster, 20 + number) for cluster in range(8)]
        count_slots(sc, 1 + number, base, flowing)
        reset_at = base + RESET_AFTER
        sc.wait_stream(reset_at, on_time=True, slack=RESET_SLACK)
        for cluster in range(8):
            ctx = sc.random_context(reset_at, 1024)
            sc.config(cluster, 100, {p: ctx.parts[p] for p in range(9)}, start=False, stop=True)
        sc.reset_pair(core_length=core_length, smp_after=smp_after, offset=offset)
        close_traffic(sc, flowing)
        base = index_zero_bound(reset_at + RESET_SLACK, 17 + core_length + smp_after)

    # Both released in the same clk cycle after their minimum lengths
    sc.phase(20)
    count_slots(sc, 5, base)
    reset_at = base + RESET_AFTER
    sc.wait_stream(reset_at, on_time=True, slack=RESET_SLACK)
    sc.reset_pair(core_length=16, smp_length=4, together=True)
    count_slots(sc, 6, index_zero_bound(reset_at + RESET_SLACK, 0, 4))
    sc.drops_check()
    return sc.cases


# Slots of each cluster in the long sample reset, and the records that they must send in all. The link
# takes one record every 10 cycles, so about 70 records leave between the first record and the marker,
# and about 25 more wait in the lanes and dump units. Slots stopped as the reset starts would send only
# those that wait then.
LONG_RESET_SLOTS = 32
LONG_RESET_RECORDS = 60


# Part 8 with reserved bits [63:60] set and every other field legal
RESERVED_PART8 = 0xB0400D57DD92D2BE


def reserved(table, seed=1):
    """Part 8 written with its reserved bits [63:60] set, which the record's word 7 must return as zero.

    The model runs each slot on part 8 with those bits clear, and the bench writes them set: the value
    above in cluster 0, random values on random contexts in the others.
    """
    sc = TopScenario("top_reserved_%d" % seed, table, seed)
    rng = sc.rng
    bands = [c % 3 for c in range(8)]
    sc.phase(1)
    sc.reset(core=True, smp=True, core_length=16, smp_length=4)
    for cluster in range(8):
        sc.set_band(cluster, bands[cluster])

    # One record of a slot of every cluster, started with its samples in the buffer
    sc.phase(2)
    base = 8
    slots = [(cluster, 9) for cluster in range(8)]
    for cluster, slot in slots:
        ctx = sc.random_context(base + int(rng.integers(0, 5)), 1024, first=16)
        if cluster == 0:
            ctx.parts[8] = RESERVED_PART8 & ~(0xF << 60)
            written = RESERVED_PART8
        else:
            written = ctx.parts[8] | (int(rng.integers(1, 16)) << 60)
        run = sc.slot_run(cluster, slot, ctx)
        run.run(1)
        sc.arm(sc.track(cluster, slot, run))
        parts = {p: ctx.parts[p] for p in range(9)}
        parts[8] = written
        sc.config(cluster, slot, parts, start=False, stop=True)
    sc.wait_stream(base + 4 + 16 + 18)
    for cluster, slot in slots:
        sc.config(cluster, slot, {}, start=True, stop=False)
    for cluster, slot in slots:
        sc.wait_slot(cluster, slot, 1)
    for cluster, slot in slots:
        sc.config(cluster, slot, {}, start=False, stop=True)
        sc.close(cluster, slot, stopped=True)
    sc.drops_check()
    return sc.cases
