# Cases for the corr_cluster testbench

import numpy as np

import corr_model as m
from cases import CaseSet, Kind, Op, FLAG_OVERRUN_FREE, FLAG_OVERRUN_SET, STREAM_LENGTH

PART_COMMAND = 9
PART_BAND = 10
UPDATE_AUTO = 0
UPDATE_HOLD = 1
NOMINAL_CODE_RATE = int(round(1.023e6 / 62.5e6 * (1 << 32)))
BUFFER_SAMPLES = 512 * 16
BAND_SELECT_WAIT = 4


class Epoch:
    """Samples that the cluster holds since a restart, by sample index."""

    def __init__(self, table, base=0, constant=None):
        self.base = base
        self.constant = constant
        if constant is None:
            self.stream = m.Stream(table=np.roll(table, -base))
        else:
            self.stream = m.Stream(constant=constant)
        self.words = 0
        self.needed = 0


class ClusterScenario:
    """Script builder for one run of the cluster testbench, with the model beside it."""

    def __init__(self, name, table, seed, band):
        self.cases = CaseSet(name)
        self.table = table
        self.rng = np.random.default_rng(seed)
        self.band = band
        self.band_selected = False
        self.epochs = [Epoch(table)]
        self.epoch = self.epochs[0]

    # Script commands

    def phase(self, number):
        self.cases.op(Op.PHASE, number)

    def wait_cycles(self, cycles):
        self.cases.op(Op.WAIT_CYCLES, cycles)

    def feed(self, words, pace=3):
        epoch = self.epoch
        if epoch.constant is None:
            fields = words | (pace << 16)
            self.cases.op(Op.FEED, fields, epoch.base + 16 * epoch.words)
        else:
            fields = words | (pace << 16) | (1 << 24) | (epoch.constant << 25)
            self.cases.op(Op.FEED, fields, 0)
        epoch.words += words

    def wait_feed(self):
        self.cases.op(Op.WAIT_FEED)

    def wait_fed(self, words, cycles=0):
        self.cases.op(Op.WAIT_FED, words | (cycles << 32))

    def marker(self, base=None, constant=None, offset=None):
        """Send a restart marker, at once or at `offset` cycles from the base cycle; the samples after it
        come from `base` or are constant."""
        fields = 0
        if offset is not None:
            fields = (1 << 15) | ((offset & 0xFFFF) << 16)
        self.cases.op(Op.MARKER, fields)
        self.wait_feed()
        if base is None:
            base = int(self.rng.integers(0, STREAM_LENGTH))
        self.epoch = Epoch(self.table, base, constant)
        self.epochs.append(self.epoch)

    def core_reset(self, length=16, base=None):
        self.cases.op(Op.CORE_RESET, length)
        if base is None:
            base = int(self.rng.integers(0, STREAM_LENGTH))
        self.epoch = Epoch(self.table, base)
        self.epochs.append(self.epoch)

    def write(self, slot, part, data, update=False, last=False, race=False, gap=0, offset=None):
        """A slot write; `gap` cycles after the word before it, or at `offset` cycles from the base cycle."""
        fields = slot | (part << 7) | (int(update) << 11) | (int(last) << 13) | (int(race) << 14)
        if offset is not None:
            fields |= (1 << 15) | ((offset & 0xFFFF) << 16)
        else:
            fields |= gap << 16
        self.cases.op(Op.WRITE, fields, data)

    def command(self, slot, start, gap=0, offset=None):
        self.write(slot, PART_COMMAND, int(start), gap=gap, offset=offset)

    def base(self, lead):
        """Set the base cycle of timed writes and credits `lead` cycles from now."""
        self.cases.op(Op.BASE, lead)

    def show(self, slot, label):
        self.cases.op(Op.SHOW, slot | ((label & 0xFFFF) << 16))

    def forbid(self, slot):
        """No record may come from the slot until a track is armed for it again."""
        self.cases.op(Op.FORBID, slot)

    def select_band(self):
        self.write(int(self.rng.integers(0, 128)), PART_BAND, self.band | (int(self.rng.integers(0, 1 << 20)) << 2))

        # Hold back the first word set until the first select has landed. The band is undefined
        # from power-up, and a word that reaches the cluster with the select may go by the old band.
        if not self.band_selected:
            self.wait_cycles(BAND_SELECT_WAIT)
        self.band_selected = True

    def configure(self, slot, ctx, parts=range(9), start=True, stop=True, gap=0):
        """A stop command, the parts in ascending order and a start command, on consecutive writes,
        the first of them `gap` cycles after the word before."""
        mask = 0
        for p in parts:
            mask |= 1 << p
        fields = slot | (mask << 7) | (int(stop) << 16) | (int(start) << 17) | (gap << 32)
        self.cases.op(Op.CONFIGURE, fields, *[ctx.parts[p] for p in sorted(parts)])

    def arm(self, track, alternative=False):
        self.cases.op(Op.ARM, track | (int(alternative) << 16))

    def wait_slot(self, slot, count):
        self.cases.op(Op.WAIT_SLOT, (slot << 3) | (count << 10))

    def wait_all(self, count, since_mark=False):
        self.cases.op(Op.WAIT_ALL, count | (int(since_mark) << 16))

    def close(self, slot, stopped=False):
        """Let the slot's records stop; with stopped, none may come long after this point."""
        self.cases.op(Op.CLOSE, (slot << 3) | (int(stopped) << 16))

    def update_mode(self, slot, mode, delay=0):
        self.cases.op(Op.UPDATE_MODE, slot | (mode << 7) | (delay << 16))

    def release_update(self, slot, if_held=False):
        self.cases.op(Op.RELEASE_UPDATE, slot | (int(if_held) << 8))

    def credit(self, withhold=False, return_one=False, delay=2, fill_to=0, at=None):
        """Dump credits: withheld or returned, one returned now or at `at` cycles from the base cycle, or
        withheld ones returned until the record in progress has `fill_to` words out."""
        fields = int(withhold) | (int(return_one) << 1) | (fill_to << 4) | (delay << 16)
        if at is not None:
            fields |= (1 << 2) | ((at & 0xFFFF) << 32)
        self.cases.op(Op.CREDIT, fields)

    def wait_words(self, count, exact=False):
        self.cases.op(Op.WAIT_WORDS, count | (int(exact) << 32))

    def wait_slot_words(self, slot, headers):
        self.cases.op(Op.WAIT_SLOT_WORDS, slot | (headers << 8))

    def require_kind(self, kind, minimum, slots=None):
        """At least `minimum` slots, of `slots` (first, last) or of all, ended with this outcome."""
        fields = kind | (minimum << 8)
        if slots is not None:
            fields |= (slots[0] << 32) | (slots[1] << 42) | (1 << 52)
        self.cases.op(Op.REQUIRE_KIND, fields)

    def group(self, slot, number):
        """Put a slot in the lead check: 1 behind the write point, 2 ahead of it."""
        self.cases.op(Op.GROUP, slot | (number << 8))

    def require_lead(self, count):
        """At the first record of a slot of group 2, every slot of group 1 must have `count` records."""
        self.cases.op(Op.LEAD, count)

    def confirm_lead(self):
        """Fail if the lead check was never made."""
        self.cases.op(Op.LEAD, 1 << 16)

    def require_slot(self, slot, count):
        """The slot must have `count` records matched by now."""
        self.cases.op(Op.REQUIRE_SLOT, slot | (count << 8))

    def follow(self, slot, before, count=1):
        """The slot's first record must come after `count` records of slot `before`."""
        self.cases.op(Op.FOLLOW, slot | (before << 8) | (count << 16))

    def step(self, first, last):
        """Of slots `first` to `last`, some send no record and every one after the first that sends one
        sends one too."""
        self.cases.op(Op.STEP, first | (last << 8))

    # Model side

    def random_context(self, index, length, still=False, count=0, accumulators=None):
        rng = self.rng
        ctx = m.Context()
        if still:
            carrier_rate, code_rate = 0, 0
        else:
            doppler = rng.uniform(-8000.0, 8000.0)
            carrier_rate = int(round(doppler / 62.5e6 * (1 << 32))) & m.MASK32
            choice = rng.uniform()
            if choice < 0.7:
                code_rate = NOMINAL_CODE_RATE + int(rng.integers(-6000, 6000))
            elif choice < 0.85:
                code_rate = int(rng.integers((1 << 30) - (1 << 24), 1 << 30))
            else:
                code_rate = int(rng.integers(0, 1 << 30))
        if accumulators is None:
            accumulators = [0] * 10
        ctx.set_acc_vector(m.make_acc_vector(accumulators, count))
        ctx.parts[4] = m.make_part4(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)))
        ctx.parts[5] = m.make_part5(int(rng.integers(0, 1024)), int(rng.integers(0, 1024)),
                                    int(rng.integers(0, 1023)), int(rng.integers(0, 16)), index)
        ctx.parts[6] = m.make_part6(carrier_rate, code_rate)
        integrators = (int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 30)))
        if rng.uniform() < 0.5:
            integrators = (carrier_rate, code_rate)
        ctx.parts[7] = m.make_part7(*integrators)
        narrow = int(rng.integers(0, 256))
        wide = int(rng.integers(0, 256))
        signal_type = int(rng.integers(0, 4))
        gains = [int(rng.integers(0, 16)) for _ in range(4)]
        ctx.parts[8] = m.make_part8(narrow, wide, signal_type, int(rng.integers(0, 1024)),
                                    gains[0], gains[1], gains[2], gains[3], length)
        return ctx

    def slot_run(self, slot, ctx, epoch=None):
        epoch = epoch or self.epoch
        return m.SlotRun(ctx, epoch.stream, self.band, slot, 0)

    def track(self, slot, run, kind=Kind.EXACT, flags=None, epoch=None):
        """A track of the records computed so far, continued to the end of its epoch's samples."""
        epoch = epoch or self.epoch
        if run.records:
            epoch.needed = max(epoch.needed, m.record_dump_index(run.records[-1]))
        if flags is not None:
            return self.cases.add_track(0, slot, run.records, run.updates, kind, flags)

        def complete(run=run, epoch=epoch):
            while len(run.records) < 48:
                if run.ctx.sample_index() + m.integration_length(run.ctx) > 16 * epoch.words:
                    break
                run.step()
            return run.records, run.updates, None
        return self.cases.add_later(0, slot, complete, kind)

    def integrations_within(self, ctx, samples):
        """Records that a slot completes before its samples run out."""
        run = self.slot_run(0, ctx)
        count = 0
        while count < 16:
            length = m.integration_length(run.ctx)
            if run.ctx.sample_index() + length > samples:
                break
            run.step()
            count += 1
        return count

    def start(self, slot, ctx, records, parts=range(9), kind=Kind.EXACT):
        run = self.slot_run(slot, ctx)
        run.run(records)
        track = self.track(slot, run, kind)
        self.arm(track)
        self.configure(slot, ctx, parts)
        return track

    def finish(self):
        for number, epoch in enumerate(self.epochs):
            assert epoch.needed <= 16 * epoch.words, \
                "epoch %d needs samples to %d, fed %d" % (number, epoch.needed, 16 * epoch.words)
        return self.cases


def random_length(rng):
    return int(rng.choice([1024, 1028, 1500, 2048, 2052, 3000, 4096]))


def basic(table, seed):
    """Random slots on old and live samples, with partial integrations and ignored writes."""
    sc = ClusterScenario("cluster_basic_%d" % seed, table, seed, band=seed % 3)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(300, pace=3)
    total_words = 600
    oldest = total_words * 16 - BUFFER_SAMPLES + 1024

    # Slots started behind the write point, some in the middle of an integration
    sc.phase(2)
    slots = list(range(128))
    rng.shuffle(slots)
    active = slots[:40]
    for number, slot in enumerate(active):
        length = random_length(rng)
        index = int(rng.integers(oldest, 300 * 16 - 200))
        if number % 5 == 0:
            count = 4 * int(rng.integers(1, length // 4))
            accumulators = [int(rng.integers(-50000, 50000)) for _ in range(10)]
            ctx = sc.random_context(index, length, count=count, accumulators=accumulators)
        else:
            ctx = sc.random_context(index, length)
        records = sc.integrations_within(ctx, total_words * 16)
        assert records >= 1
        if number % 7 == 3:
            # An update to a slot that is stopped and idle is dropped
            sc.configure(slot, ctx, start=False)
            sc.write(slot, 6, int(rng.integers(0, 1 << 63)), update=True)
            sc.write(slot, 7, int(rng.integers(0, 1 << 63)), update=True, last=True)
            run = sc.slot_run(slot, ctx)
            run.run(records)
            sc.arm(sc.track(slot, run))
            sc.command(slot, True)
        else:
            sc.start(slot, ctx, records)
        if number % 9 == 4:
            sc.write(slot, 11 + number % 5, int(rng.integers(0, 1 << 63)))

    # Live samples for the rest
    sc.phase(3)
    sc.feed(total_words - 300, pace=64)
    sc.wait_feed()
    for slot in active:
        sc.wait_slot(slot, 1)
    sc.wait_all(1)
    sc.wait_cycles(3000)
    for slot in active:
        sc.close(slot)
    return sc.finish()


def races(table, seed=1):
    """Update state: writes and commands while a dump is queued or its update is away."""
    sc = ClusterScenario("cluster_races_%d" % seed, table, seed, band=0)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(8, pace=3)
    sc.wait_feed()

    def new_gains(ctx):
        return (ctx.parts[8] & ~(0xFFFF << 28)) | (int(rng.integers(0, 1 << 16)) << 28)

    # A write while the dump waits in the dump queue for credits
    sc.phase(2)
    slot = 10
    ctx = sc.random_context(0, 1024)
    part8 = new_gains(ctx)
    run = sc.slot_run(slot, ctx)
    run.step(discard=True, before_update=lambda c: c.parts.__setitem__(8, part8))
    run.run(2)
    sc.arm(sc.track(slot, run))
    sc.configure(slot, ctx)
    sc.wait_cycles(100)
    sc.credit(withhold=True)
    sc.feed(56, pace=8)
    sc.wait_slot_words(slot, 1)
    sc.wait_cycles(50)
    sc.write(slot, 8, part8)
    sc.wait_cycles(20)
    sc.credit(withhold=False)
    sc.feed(128, pace=8)
    sc.wait_slot(slot, 3)
    sc.command(slot, False)
    sc.close(slot, stopped=True)

    # Writes and commands while the update is held
    sc.phase(3)
    base = 16 * sc.epoch.words
    cases = []
    for number, action in enumerate(["part8", "stop_start", "start", "parts04", "long_hold"]):
        slot = 20 + number
        ctx = sc.random_context(base + 16 * number, 1024 + 4 * number)
        run = sc.slot_run(slot, ctx)
        if action == "part8":
            part8 = new_gains(ctx)
            run.step(discard=True, before_update=lambda c, v=part8: c.parts.__setitem__(8, v))
            writes = [(8, part8)]
        elif action == "stop_start":
            run.step(discard=True)
            writes = [(PART_COMMAND, 0), (PART_COMMAND, 1)]
        elif action == "start":
            run.step(discard=True)
            writes = [(PART_COMMAND, 1)]
        elif action == "parts04":
            acc = [int(rng.integers(-9000, 9000)) for _ in range(10)]
            part0 = m.make_acc_vector(acc, 64) & ((1 << 64) - 1)
            part4 = m.make_part4(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)))

            def change(c, part0=part0, part4=part4):
                c.parts[0] = part0
                c.parts[4] = part4
            run.step(discard=True, before_update=change)
            writes = [(0, part0), (4, part4)]
        else:
            run.step()
            writes = []
        run.run(2)
        sc.arm(sc.track(slot, run))
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
        cases.append((slot, writes))
    sc.feed(200, pace=6)
    for slot, writes in cases:
        sc.wait_slot(slot, 1)
        sc.wait_cycles(2000 if not writes else 40)
        for part, data in writes:
            sc.write(slot, part, data)
        sc.wait_cycles(10)
        sc.release_update(slot)
    for slot, writes in cases:
        sc.wait_slot(slot, 3)
    for slot, writes in cases:
        sc.command(slot, False)
        sc.close(slot, stopped=True)

    # Part 8 writes swept around live dumps: in the lane, queued, pending, after the update
    sc.phase(4)
    for group in range(8):
        start_index = 16 * sc.epoch.words + 8
        race = []
        for index in range(4):
            slot = 40 + 4 * group + index
            ctx = sc.random_context(start_index, 1024)
            offset = int(rng.integers(0, 700))
            sc.update_mode(slot, UPDATE_AUTO, delay=200)
            part8 = new_gains(ctx)
            first = ctx.copy()
            first.parts[8] = part8
            run_a = sc.slot_run(slot, first)
            run_a.run(2)
            run_b = sc.slot_run(slot, ctx)
            run_b.step(discard=True, before_update=lambda c, v=part8: c.parts.__setitem__(8, v))
            run_b.run(1)
            run_c = sc.slot_run(slot, ctx)
            run_c.step(after_update=lambda c, v=part8: c.parts.__setitem__(8, v))
            run_c.run(1)
            sc.arm(sc.track(slot, run_a, Kind.BEFORE_DUMP))
            sc.arm(sc.track(slot, run_b, Kind.DISCARD), alternative=True)
            sc.arm(sc.track(slot, run_c, Kind.AFTER_UPDATE), alternative=True)
            sc.configure(slot, ctx)
            race.append((offset, slot, part8))
        last_word = (start_index + 1023) // 16
        sc.feed(136, pace=12)
        for offset, slot, part8 in sorted(race):
            sc.wait_fed(last_word + 1, offset)
            sc.write(slot, 8, part8, race=True)
        for offset, slot, part8 in race:
            sc.wait_slot(slot, 2)
        for offset, slot, part8 in race:
            sc.command(slot, False)
            sc.close(slot, stopped=True)
        sc.wait_feed()
    sc.require_kind(Kind.BEFORE_DUMP, 1)
    sc.require_kind(Kind.DISCARD, 1)
    sc.require_kind(Kind.AFTER_UPDATE, 1)
    return sc.finish()


def swap(table, seed=1, length=2048, parallel=3):
    """Writes and commands in every cycle of a slot's visits, swap-in and swap-out included.

    A carrier phase write within the same table entry, with both rates zero, and a
    start command or a stop and start pair all leave the accumulators as they were,
    so the record does not depend on the sample at which the write lands. After a
    stop alone, a record may come only from a dump that the stop did not precede.
    """
    sc = ClusterScenario("cluster_swap_%d" % seed, table, seed, band=2)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(300, pace=3)
    sc.wait_feed()
    position = 1000
    span = length // 4 + 64
    sweeps = {"phase": list(range(span)), "start": list(range(0, span, 2)), "pause": list(range(1, span, 2)),
              "stop": list(range(0, span, 2))}
    for sweep in sweeps.values():
        rng.shuffle(sweep)
    kinds = []
    for kind, sweep in sweeps.items():
        kinds += [kind] * ((len(sweep) + parallel - 1) // parallel)
    rng.shuffle(kinds)

    # Each slot of a round is started at its own time and written after its own delay
    sc.phase(2)
    for number, kind in enumerate(kinds):
        spacing = int(rng.choice([0, 1, 2, 3, 8, 40]))
        slots = [4 + parallel * (number % 8) + lane for lane in range(parallel)]
        events = []
        for lane, slot in enumerate(slots):
            ctx = sc.random_context(position, length, still=True)
            theta = ctx.carrier_phase()
            new4 = m.make_part4((theta & 0xF0000000) | int(rng.integers(0, 1 << 28)), ctx.code_phase())
            first = ctx.copy()
            if kind == "phase":
                first.parts[4] = new4
            run_a = sc.slot_run(slot, first)
            run_a.step()
            run_b = sc.slot_run(slot, ctx)
            run_b.step()
            sc.arm(sc.track(slot, run_a, Kind.BEFORE_DUMP))
            sc.arm(sc.track(slot, run_b, Kind.DISCARD), alternative=True)
            sc.update_mode(slot, UPDATE_HOLD)
            sweep = sweeps[kind]
            delay = sweep.pop() if sweep else int(rng.integers(0, span))
            events.append((spacing * lane, 0, slot, ctx))
            events.append((spacing * lane + 11 + delay, 1, slot, new4))
        events.sort(key=lambda e: (e[0], e[1]))
        now = 0
        for time, event, slot, value in events:
            if time > now:
                sc.wait_cycles(time - now)
                now = time
            if event == 0:
                sc.configure(slot, value)
            elif kind == "phase":
                sc.write(slot, 4, value, race=True)
            elif kind == "start":
                sc.write(slot, PART_COMMAND, 1, race=True)
            elif kind == "pause":
                sc.write(slot, PART_COMMAND, 0, race=True)
                sc.write(slot, PART_COMMAND, 1, race=True)
            else:
                sc.write(slot, PART_COMMAND, 0, race=True)
                sc.close(slot, stopped=True)
        if kind == "stop":
            sc.wait_cycles(length // 4 + 400)
            for slot in slots:
                sc.release_update(slot, if_held=True)
            continue
        for slot in slots:
            sc.wait_slot(slot, 1)
        for slot in slots:
            sc.command(slot, False)
            sc.release_update(slot)
            sc.close(slot, stopped=True)
    sc.require_kind(Kind.BEFORE_DUMP, 1)
    return sc.finish()


def restart(table, seed=1):
    """Restart markers in mid-traffic, with an update in flight across one of them."""
    sc = ClusterScenario("cluster_restart_%d" % seed, table, seed, band=1)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    slots = [int(s) for s in rng.choice(np.arange(6, 128), size=16, replace=False)]
    held = 5
    for number in range(3):
        sc.phase(10 + number)
        sc.feed(48, pace=3)
        words = 48 + 70
        for slot in slots:
            ctx = sc.random_context(int(rng.integers(0, 400)), int(rng.choice([1024, 1200, 1464])))
            records = sc.integrations_within(ctx, 16 * words)
            sc.start(slot, ctx, max(records, 1) if records else 1)
        if number == 0:
            ctx = sc.random_context(32, 1024)
            held_run = sc.slot_run(held, ctx)
            held_run.step()
            sc.arm(sc.track(held, held_run))
            sc.update_mode(held, UPDATE_HOLD)
            sc.configure(held, ctx)
        sc.feed(70, pace=int(rng.integers(4, 12)))
        if number == 0:
            sc.wait_slot(held, 1)
        sc.wait_cycles(int(rng.integers(200, 3000)))

        # Markers stop every slot; records of the old epoch may still come out
        for slot in slots:
            sc.close(slot)
        sc.marker()
        if number == 0:
            sc.release_update(held)
            fresh = sc.random_context(8, 1024)
            ctx = held_run.ctx.copy()
            for p in range(6):
                ctx.parts[p] = fresh.parts[p]
            run = sc.slot_run(held, ctx)
            run.run(2)
            sc.arm(sc.track(held, run))
            sc.configure(held, ctx, parts=range(6))
            sc.feed(140, pace=5)
            sc.wait_slot(held, 2)
            sc.command(held, False)
            sc.wait_cycles(50)
            sc.close(held, stopped=True)
            sc.marker()

    # Stop commands to running slots, then exact restarts
    sc.phase(20)
    sc.feed(40, pace=3)
    for slot in slots:
        ctx = sc.random_context(int(rng.integers(0, 200)), 1024)
        sc.start(slot, ctx, 2)
    sc.feed(40, pace=20)
    sc.wait_cycles(1500)
    for slot in slots[:8]:
        sc.command(slot, False)
        sc.close(slot, stopped=True)
    sc.wait_cycles(200)
    for slot in slots[:8]:
        ctx = sc.random_context(16 * 80 + int(rng.integers(0, 64)), 1024)
        sc.start(slot, ctx, 1)
    sc.feed(100, pace=6)
    sc.wait_feed()
    for slot in slots[:8]:
        sc.wait_slot(slot, 1)
    for slot in slots[8:]:
        sc.wait_slot(slot, 2)
    return sc.finish()


def overflow(table, seed=1, pace=10):
    """Integrations of 65,532 samples at the largest products of the carrier table."""
    sc = ClusterScenario("cluster_overflow_%d" % seed, table, seed, band=0)
    sc.epoch = Epoch(table, constant=0x555)
    sc.epochs = [sc.epoch]
    sc.phase(1)
    sc.select_band()
    length = 65532
    cases = [(0x01234567, 0x0), (0x0ABCDEF0, 0xF), (0xC1234567, 0x0), (0xCFEDCBA9, 0xF), (0x07000000, 0x6)]
    for slot, (theta, window) in enumerate(cases):
        ctx = sc.random_context(0, length, still=True)
        ctx.parts[4] = m.make_part4(theta, 0x40000000)
        ctx.parts[5] = m.make_part5(0x3FF, 0x2AA, 5, window, 0)
        ctx.parts[8] = (ctx.parts[8] & ~(3 << 16)) & ~(0xFF) & ~(0xFF << 8)
        ctx.parts[8] |= 20 | (60 << 8)
        run = sc.slot_run(slot, ctx)
        run.step()
        acc = m.make_context_from_record(run.records[0]).accumulators()
        print("  overflow slot %d: %s" % (slot, acc))
        sc.arm(sc.track(slot, run))
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
    sc.feed(4096, pace=pace)
    sc.wait_feed()
    for slot in range(len(cases)):
        sc.wait_slot(slot, 1)
        sc.command(slot, False)
        sc.release_update(slot)
    return sc.finish()


def credits(table, seed=1):
    """Dump credits from reset, the overrun flag, and a core reset in mid-traffic."""
    sc = ClusterScenario("cluster_credits_%d" % seed, table, seed, band=2)
    rng = sc.rng

    # Four credits after reset and one word for each credit returned, up to the record's last word
    sc.phase(1)
    sc.credit(withhold=True)
    sc.select_band()
    sc.feed(100, pace=3)
    for slot in (1, 2):
        ctx = sc.random_context(16 * slot, 1024)
        sc.update_mode(slot, UPDATE_HOLD)
        sc.start(slot, ctx, 1)
    sc.wait_words(4)
    sc.wait_cycles(600)
    sc.wait_words(4, exact=True)
    for count in range(5, 11):
        sc.credit(withhold=True, return_one=True)
        sc.wait_cycles(200)
        sc.wait_words(count, exact=True)
    sc.credit(withhold=False)
    for slot in (1, 2):
        sc.wait_slot(slot, 1)
        sc.command(slot, False)
        sc.release_update(slot)
        sc.close(slot, stopped=True)

    # Overrun: the buffer holds the newest 512 words, and nothing is fed during the integrations
    sc.phase(2)
    sc.feed(500, pace=3)
    sc.wait_feed()
    total = 16 * sc.epoch.words
    oldest = total - BUFFER_SAMPLES
    starts = [(0, FLAG_OVERRUN_SET), (oldest - 408, FLAG_OVERRUN_SET), (oldest - 16, FLAG_OVERRUN_SET),
              (oldest, FLAG_OVERRUN_FREE), (oldest + 500, FLAG_OVERRUN_FREE), (total - 7168, 0),
              (total - 3000, 0)]
    for number, (index, flag) in enumerate(starts):
        slot = 30 + number
        ctx = sc.random_context(index, 1024)
        run = sc.slot_run(slot, ctx)
        run.step()
        sc.arm(sc.track(slot, run, flags=[flag]))
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
    for number in range(len(starts)):
        slot = 30 + number
        sc.wait_slot(slot, 1)
        sc.command(slot, False)
        sc.release_update(slot)
        sc.close(slot, stopped=True)

    # Core reset while records are on the dump port
    sc.phase(3)
    slots = list(range(60, 76))
    for slot in slots:
        ctx = sc.random_context(total - int(rng.integers(1200, 6000)), 1024)
        sc.start(slot, ctx, 1)
    sc.wait_words(90 + 53)
    for slot in slots:
        sc.close(slot)
    sc.core_reset(16)
    sc.credit(withhold=True)
    sc.select_band()
    sc.feed(90, pace=3)
    for slot in slots[:4]:
        ctx = sc.random_context(int(rng.integers(0, 300)), 1024)
        sc.start(slot, ctx, 1)
    sc.wait_words(4)
    sc.wait_cycles(600)
    sc.wait_words(4, exact=True)
    sc.credit(withhold=False)
    for slot in slots[:4]:
        sc.wait_slot(slot, 1)
    return sc.finish()


def landed_runs(sc, slot, ctx, part, value, landings):
    """Records of a slot whose part is written after `n` samples of its integration, for each n.

    The visit stops there, skips the written part in its write-back and goes on later from the
    same sample with the written value, so n = 0 is a write that lands before the first cycle.
    """
    runs = []
    for n in landings:
        landed = m.integrate(ctx, sc.epoch.stream, sc.band, ctx.sample_index(), n)
        landed.parts[part] = value
        run = sc.slot_run(slot, landed)
        run.step()
        runs.append(run)
    return runs


def arm_landings(sc, slot, runs):
    for n, run in enumerate(runs):
        kind = Kind.BEFORE_VISIT if n == 0 else Kind.IN_VISIT
        sc.arm(sc.track(slot, run, kind, flags=[0]), alternative=n > 0)


def start(table, seed=1, sweep=32, landings=36):
    """Writes and stops swept cycle by cycle from a slot's start command through its first cycles.

    Each trial starts one slot on a quiet cluster and writes it a fixed number of cycles after its
    start command, so the trials together hit every cycle from before the swap read to after the
    lane's first four-sample cycle: the read grant, the read data, the full shadow and the start.
    The second variant starts the slot behind a short visit of another slot in lane 0.
    """
    sc = ClusterScenario("cluster_start_%d" % seed, table, seed, band=1)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(300, pace=3)
    sc.wait_feed()
    index = 2003
    busy = 0

    def busy_context():
        accumulators = [int(rng.integers(-20000, 20000)) for _ in range(10)]
        return sc.random_context(1500 + int(rng.integers(0, 400)), 1024, count=960, accumulators=accumulators)

    def start_busy():
        ctx = busy_context()
        run = sc.slot_run(busy, ctx)
        run.step()
        sc.arm(sc.track(busy, run, flags=[0]))
        sc.update_mode(busy, UPDATE_HOLD)
        sc.configure(busy, ctx)

    def end_busy():
        sc.wait_slot(busy, 1)
        sc.command(busy, False)
        sc.release_update(busy)
        sc.close(busy, stopped=True)

    # A carrier phase write that moves the table entry, with both rates zero, so the record tells
    # after how many samples the write landed
    for variant in range(2):
        sc.phase(10 + variant)
        first = 1 + variant * sweep
        for k in range(1, sweep + 1):
            slot = first + k - 1
            ctx = sc.random_context(index, 1024, still=True)
            theta = (ctx.carrier_phase() + 0x50000000 + int(rng.integers(0, 1 << 28))) & m.MASK32
            new4 = m.make_part4(theta, ctx.code_phase())
            arm_landings(sc, slot, landed_runs(sc, slot, ctx, 4, new4, range(0, 4 * landings, 4)))
            sc.update_mode(slot, UPDATE_HOLD)
            if variant:
                start_busy()
            sc.configure(slot, ctx, gap=12 if variant else 0)
            sc.write(slot, 4, new4, gap=k)
            sc.wait_slot(slot, 1)
            sc.command(slot, False)
            sc.release_update(slot)
            sc.close(slot, stopped=True)
            if variant:
                end_busy()
            sc.show(slot, k)
            sc.wait_cycles(30)
        sc.require_kind(Kind.BEFORE_VISIT, 1, (first, first + sweep - 1))
        sc.require_kind(Kind.IN_VISIT, 1, (first, first + sweep - 1))

    # A stop swept over the same cycles: the slot may send no record, and a later start runs it
    # from where it stopped
    for variant in range(2):
        sc.phase(20 + variant)
        first = 1 + 2 * sweep + variant * sweep
        count = min(sweep, 128 - first)
        stopped = []
        for k in range(1, count + 1):
            slot = first + k - 1
            ctx = sc.random_context(index, 1024)
            sc.forbid(slot)
            if variant:
                start_busy()
            sc.configure(slot, ctx, gap=12 if variant else 0)
            sc.command(slot, False, gap=k)
            if variant:
                end_busy()
            sc.wait_cycles(60)
            stopped.append((slot, ctx))
        sc.wait_cycles(600)
        for slot, ctx in stopped:
            run = sc.slot_run(slot, ctx)
            run.step()
            sc.arm(sc.track(slot, run, flags=[0]))
            sc.update_mode(slot, UPDATE_HOLD)
            sc.command(slot, True)
        for slot, ctx in stopped:
            sc.wait_slot(slot, 1)
            sc.command(slot, False)
            sc.release_update(slot)
            sc.close(slot, stopped=True)
    return sc.finish()


def handover(table, seed=1):
    """Writes to a slot whose lane holds a finished dump, swept over the cycle of its handover.

    The dump unit is kept busy with the record of another slot, one word short of its end, so
    the slot's lane holds its result. One dump credit, in a known cycle, then lets the record out
    and the handover follows. Writes at fixed offsets from that credit cover the cycles while the
    lane holds the result, the handover cycle and the cycles after it; every one of them must end
    with the update discarded and the written part kept.
    """
    sc = ClusterScenario("cluster_handover_%d" % seed, table, seed, band=0)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(300, pace=3)
    sc.wait_feed()
    blocker = 0
    trials = [(4, k) for k in range(-6, 10)] + [(6, -200), (6, -2), (6, 12)]
    for number, (part, offset) in enumerate(trials):
        sc.phase(10 + number)
        slot = 10 + number
        accumulators = [int(rng.integers(-20000, 20000)) for _ in range(10)]
        ctx_blocker = sc.random_context(1200 + int(rng.integers(0, 800)), 1024, count=960,
                                        accumulators=accumulators)
        run = sc.slot_run(blocker, ctx_blocker)
        run.step()
        sc.arm(sc.track(blocker, run, flags=[0]))

        ctx = sc.random_context(1000 + int(rng.integers(0, 1500)), 1024)
        if part == 4:
            value = m.make_part4(int(rng.integers(0, 1 << 32)), int(rng.integers(0, 1 << 32)))
        else:
            value = m.make_part6(int(rng.integers(0, 1 << 32)), NOMINAL_CODE_RATE + int(rng.integers(-6000, 6000)))
        run = sc.slot_run(slot, ctx)
        run.step(discard=True, before_update=lambda c, p=part, v=value: c.parts.__setitem__(p, v))
        run.step()
        sc.arm(sc.track(slot, run, flags=[0, 0]))

        # The blocker's record goes out to its ninth word and waits there
        sc.credit(withhold=True)
        sc.update_mode(blocker, UPDATE_HOLD)
        sc.configure(blocker, ctx_blocker)
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
        sc.credit(withhold=True, fill_to=9)
        sc.wait_cycles(700)

        # The last credit in a known cycle, and the write at its offset from it
        sc.base(250)
        sc.credit(withhold=True, at=0)
        sc.write(slot, part, value, offset=offset)
        sc.wait_cycles(320)
        sc.credit(withhold=False)
        sc.wait_slot(blocker, 1)
        sc.command(blocker, False)
        sc.release_update(blocker)
        sc.close(blocker, stopped=True)
        sc.wait_slot(slot, 1)
        sc.release_update(slot)
        sc.wait_slot(slot, 2)
        sc.command(slot, False)
        sc.close(slot, stopped=True)
        sc.show(slot, offset)

    # A part 6 write swept cycle by cycle over the end of a slot's visit, from its last four-sample
    # cycles through the drain to the finished result: written before the last cycle it lands in the
    # integration and the update is applied, written after it the update is discarded
    sc.phase(40)
    index = 2003
    first = 40
    sweep = range(240, 292)
    for number, k in enumerate(sweep):
        slot = first + number
        ctx = sc.random_context(index, 1024)
        value = m.make_part6(int(rng.integers(0, 1 << 32)), NOMINAL_CODE_RATE + int(rng.integers(-6000, 6000)))
        for n, landing in enumerate(range(1024 - 4, 1024 - 4 * 36, -4)):
            landed = m.integrate(ctx, sc.epoch.stream, sc.band, ctx.sample_index(), landing)
            landed.parts[6] = value
            run = sc.slot_run(slot, landed)
            run.run(2)
            sc.arm(sc.track(slot, run, Kind.IN_VISIT, flags=[0, 0]), alternative=n > 0)
        run = sc.slot_run(slot, ctx)
        run.step(discard=True, before_update=lambda c, v=value: c.parts.__setitem__(6, v))
        run.step()
        sc.arm(sc.track(slot, run, Kind.DISCARD, flags=[0, 0]), alternative=True)
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
        sc.write(slot, 6, value, gap=k)
        sc.wait_slot(slot, 1)
        sc.release_update(slot)
        sc.wait_slot(slot, 2)
        sc.command(slot, False)
        sc.close(slot, stopped=True)
        sc.show(slot, k)
        sc.wait_cycles(30)
    sc.require_kind(Kind.IN_VISIT, 1, (first, first + len(sweep) - 1))
    sc.require_kind(Kind.DISCARD, 1, (first, first + len(sweep) - 1))
    return sc.finish()


# Lane throughput at the smallest LANES, for the bounds of the ahead run
MIN_LANES = 2
SWITCH_CYCLES = 12
CONFIGURE_WORDS = 11


def ahead(table, seed=1, behind=40, ahead_slots=5, length=1024, pace=96):
    """Slots started far ahead of the write point beside slots behind it.

    The slots ahead must wait outside the lanes, so the slots behind keep the lanes busy until the
    first slot ahead has its samples. There are more slots ahead than the largest LANES has
    shadows, so a design that parked a slot ahead in a shadow would stop every lane.
    """
    sc = ClusterScenario("cluster_ahead_%d" % seed, table, seed, band=1)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(300, pace=3)
    sc.wait_feed()
    point = 16 * sc.epoch.words
    feed_words = 452
    end = point + 16 * feed_words

    # Slots behind by 2,400 to 3,400 samples, and ahead by 4,500 to 6,000
    slots = [int(s) for s in rng.permutation(128)[:behind + ahead_slots]]
    late = [point - int(rng.integers(2400, 3401)) for _ in range(behind)]
    early = sorted(point + int(rng.integers(4500, 6001)) for _ in range(ahead_slots))
    starts = [(index, 1) for index in late]
    for number, index in enumerate(early):
        starts.insert(number * (len(starts) + 1) // ahead_slots, (index, 2))

    # The lanes finish a visit of L samples every L/4 + 12 cycles, so a round of every slot behind
    # takes behind * (L/4 + 12) / 2 cycles or less. The first slot ahead cannot dump before the word
    # with its last sample is fed, and every slot behind is started within 11 words of each start.
    visit_cycles = length // 4 + SWITCH_CYCLES
    round_cycles = behind * visit_cycles // MIN_LANES
    ready_word = -(-(early[0] + length) // 16)
    window = (ready_word - sc.epoch.words) * pace - CONFIGURE_WORDS * len(starts)
    lane_bound = window // round_cycles - 1
    sample_bound = min((early[0] + length - index) // length for index in late) - 1
    lead = min(lane_bound, sample_bound)
    assert lead >= 4

    # Check that the slots behind keep a visit's samples through the window, so the lanes bound them
    fast_round = behind * (length // 4) // MIN_LANES
    gain = length - fast_round * 16 // pace
    assert min(point - index for index in late) - (window // fast_round + 1) * gain >= length
    print("  ahead: window %d cycles, round %d cycles, %d records by the lanes, %d by the samples"
          % (window, round_cycles, lane_bound, sample_bound))

    # A slot ahead that has its samples is read again at the next 8-word crossing and then waits at
    # most a round of the slots behind, a visit in the lane before it and its own visit
    serve_cycles = 8 * pace + round_cycles + 2 * visit_cycles + 100

    sc.phase(2)
    expected = []
    for (index, number), slot in zip(starts, slots):
        ctx = sc.random_context(index, length)
        records = (end - index) // length
        run = sc.slot_run(slot, ctx)
        run.run(records)
        sc.arm(sc.track(slot, run, flags=[0] * records))
        sc.group(slot, number)
        sc.configure(slot, ctx)
        expected.append((slot, records, index, number))
    sc.require_lead(lead)
    sc.feed(feed_words, pace=pace)

    # Each slot ahead dumps soon after its samples are in
    sc.phase(3)
    for slot, records, index, number in sorted(expected, key=lambda e: e[2]):
        if number == 2:
            sc.wait_fed(-(-(index + length) // 16), serve_cycles)
            sc.require_slot(slot, 1)
    sc.wait_feed()
    for slot, records, index, number in expected:
        sc.wait_slot(slot, records)
    sc.confirm_lead()
    sc.wait_cycles(2000)
    for slot, records, index, number in expected:
        sc.close(slot)
    return sc.finish()


# Wait after two configurations and start commands that sends a restart marker to the cluster in
# the cycle of the second start command. A marker before it would let that slot run.
MARKER_SWEEP_FIRST = 21


def schedule(table, seed=1, trials=4):
    """Slots taken round robin, stop commands to slots waiting in each lane's shadow, and a restart
    marker swept over the start of two slots.

    Every slot needs two visits of 1,024 samples to its first dump, so the first dumps come in the
    order of the second round of reads. A scheduler that took the lowest slot, or skipped one, would
    read a slot whose first visit has ended again ahead of the slots after it.
    """
    sc = ClusterScenario("cluster_schedule_%d" % seed, table, seed, band=2)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(500, pace=3)
    sc.wait_feed()
    point = 16 * sc.epoch.words

    def behind(visits):
        oldest = max(point - 7000, 0)
        return point - 1024 * visits - int(rng.integers(0, point - 1024 * visits - oldest + 1))

    # Every slot configured stopped, then started in ascending order on consecutive cycles
    sc.phase(2)
    for slot in range(128):
        length = int(rng.choice([2048, 3000, 4096]))
        ctx = sc.random_context(behind(2), length, count=length - 2048)
        run = sc.slot_run(slot, ctx)
        run.step()
        sc.arm(sc.track(slot, run, flags=[0]))
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx, start=False)
        if slot > 0:
            sc.follow(slot, slot - 1)
    for slot in range(128):
        sc.command(slot, True)
    for slot in range(128):
        sc.wait_slot(slot, 1)
    for slot in range(128):
        sc.command(slot, False)
        sc.release_update(slot)
        sc.close(slot, stopped=True)

    # Two slots that wait in the shadows behind two long visits, stopped there; neither may run
    # until it is started again
    sc.phase(3)
    for trial in range(trials):
        busy = [8 * trial, 8 * trial + 1]
        waiting = [8 * trial + 2, 8 * trial + 3]
        contexts = {}
        for slot in busy + waiting:
            contexts[slot] = sc.random_context(behind(1), 1024)
            if slot in busy:
                run = sc.slot_run(slot, contexts[slot])
                run.step()
                sc.arm(sc.track(slot, run, flags=[0]))
                sc.update_mode(slot, UPDATE_HOLD)
            else:
                sc.forbid(slot)
            sc.configure(slot, contexts[slot], start=False)
        sc.command(busy[0], True)
        sc.command(busy[1], True)
        sc.command(waiting[0], True, gap=40)
        sc.command(waiting[1], True)
        sc.command(waiting[0], False, gap=int(rng.integers(20, 150)))
        sc.command(waiting[1], False)
        for slot in busy:
            sc.wait_slot(slot, 1)
        sc.wait_cycles(600)
        for slot in waiting:
            run = sc.slot_run(slot, contexts[slot])
            run.step()
            sc.arm(sc.track(slot, run, flags=[0]))
            sc.update_mode(slot, UPDATE_HOLD)
            sc.command(slot, True)
        for slot in waiting:
            sc.wait_slot(slot, 1)
        for slot in busy + waiting:
            sc.command(slot, False)
            sc.release_update(slot)
            sc.close(slot, stopped=True)

    # A restart marker swept over the start of two slots, from the second start command to their
    # first four-sample cycles in lanes 0 and 1; neither may dump, whatever the cycle
    sc.phase(4)
    sc.wait_cycles(100)
    for number, delay in enumerate(range(MARKER_SWEEP_FIRST, MARKER_SWEEP_FIRST + 40)):
        pair = [64 + 2 * (number % 16), 65 + 2 * (number % 16)]
        for slot in pair:
            sc.forbid(slot)
            sc.configure(slot, sc.random_context(behind(1), 1024), start=False)
        sc.command(pair[0], True)
        sc.command(pair[1], True)
        sc.wait_cycles(delay)
        sc.marker()
        sc.feed(100, pace=3)
        sc.wait_feed()
        point = 16 * sc.epoch.words

    # Every slot of the sweep runs again once started on the new samples
    sc.phase(5)
    slots = range(64, 96)
    for slot in slots:
        ctx = sc.random_context(behind(1), 1024)
        run = sc.slot_run(slot, ctx)
        run.step()
        sc.arm(sc.track(slot, run, flags=[0]))
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
    for slot in slots:
        sc.wait_slot(slot, 1)
    for slot in slots:
        sc.command(slot, False)
        sc.release_update(slot)
        sc.close(slot, stopped=True)
    return sc.finish()


# Cycles from the second start command of a pair to the first cycle after lane 0's last four-sample
# cycle of a 16-sample visit; lane 1 starts 4 cycles later
FIRST_DRAIN_GAP = 17


def drain(table, seed=1):
    """A configuration write to every slot in each lane after the last cycle of a visit that ends
    the integration, and before the lane reports its dump.

    Each pair of slots is started on consecutive cycles, so the first takes lane 0 and the second
    lane 1, and each pair shifts by one slot, so every slot runs once in each lane. The first visit
    is 16 samples long and ends the integration. The write gives part 3 a count 16 samples short of
    the length, so the next record comes soon, and it must show the update of the first dump
    discarded. Each write goes in one of the four cycles from the lane's last four-sample cycle to
    the cycle before its dump report, and the pairs use every offset in both lanes.
    """
    sc = ClusterScenario("cluster_drain_%d" % seed, table, seed, band=0)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(500, pace=3)
    sc.wait_feed()
    point = 16 * sc.epoch.words

    def short_acc():
        return [int(rng.integers(-30000, 30000)) for _ in range(10)]

    sc.phase(2)
    for number in range(128):
        pair = [number, (number + 1) % 128]
        values = []
        for slot in pair:
            ctx = sc.random_context(point - 1100 - int(rng.integers(0, 5000)), 1024, count=1008,
                                    accumulators=short_acc())
            value = (m.make_acc_vector(short_acc(), 1008) >> 192) & ((1 << 64) - 1)
            run = sc.slot_run(slot, ctx)
            run.step(discard=True, before_update=lambda c, v=value: c.parts.__setitem__(3, v))
            run.step()
            sc.arm(sc.track(slot, run, Kind.DISCARD, flags=[0, 0]))
            sc.configure(slot, ctx, start=False)
            values.append(value)
        sc.command(pair[0], True)
        sc.command(pair[1], True)
        first = FIRST_DRAIN_GAP + number % 4
        second = FIRST_DRAIN_GAP + 4 + (number // 4) % 4
        sc.write(pair[0], 3, values[0], gap=first)
        sc.write(pair[1], 3, values[1], gap=second - first)
        for slot in pair:
            sc.wait_slot(slot, 2)

        # Let the second updates land before the stops, so that both slots are idle for the next pair
        sc.wait_cycles(40)
        for slot in pair:
            sc.command(slot, False)
            sc.close(slot, stopped=True)
    sc.require_kind(Kind.DISCARD, 128)
    return sc.finish()


# A visit of 256 samples needs 64 four-sample cycles after its start command, so a restart marker at
# most 60 cycles after the command stops it before its last cycle.
EPOCH_SWEEP = 111
EPOCH_NO_DUMP = 60
EPOCH_START_LEAD = 20


def epoch(table, seed=1):
    """Records finished before a restart marker and sent after it, which carry the old restart count.

    Six slots finish while the dump credits are withheld, so the dump unit holds one record and every
    lane holds another, and the marker comes before the credits return. Then a slot with one visit of
    256 samples left to its dump is started at a known cycle, and the marker follows k cycles later,
    for k from 0 to 110. The visit dumps once the marker comes after its last cycle.
    """
    sc = ClusterScenario("cluster_epoch_%d" % seed, table, seed, band=1)
    rng = sc.rng

    def some_acc():
        return [int(rng.integers(-30000, 30000)) for _ in range(10)]

    # Hold records behind withheld credits across a marker. The dump unit and every lane hold one, which
    # is three at the smallest LANES.
    sc.phase(1)
    sc.credit(withhold=True)
    sc.select_band()
    sc.feed(500, pace=3)
    sc.wait_feed()
    point = 16 * sc.epoch.words
    held = list(range(112, 118))
    for slot in held:
        ctx = sc.random_context(point - 1024 - int(rng.integers(0, 5000)), 1024)
        run = sc.slot_run(slot, ctx)
        run.step()
        sc.arm(sc.track(slot, run, flags=[0]))
        sc.configure(slot, ctx)
    sc.wait_cycles(1500)
    for slot in held:
        sc.close(slot)
    sc.marker()
    sc.credit(withhold=False)
    sc.wait_cycles(2000)
    for slot in held:
        sc.show(slot, 0)
    sc.require_kind(Kind.EXACT, 3, (held[0], held[-1]))

    # The marker swept over the end of a visit that ends the integration
    sc.phase(2)
    for k in range(EPOCH_SWEEP):
        slot = k
        sc.feed(20, pace=3)
        sc.wait_feed()
        ctx = sc.random_context(16 * (k % 2), 1024, count=768, accumulators=some_acc())
        if k <= EPOCH_NO_DUMP:
            sc.forbid(slot)
        else:
            run = sc.slot_run(slot, ctx)
            run.step()
            sc.arm(sc.track(slot, run, flags=[0]))
        sc.configure(slot, ctx, start=False)
        sc.base(EPOCH_START_LEAD)
        sc.command(slot, True, offset=0)
        sc.marker(offset=k)
        sc.wait_cycles(300)
        sc.close(slot)
        sc.show(slot, k)
    sc.step(EPOCH_NO_DUMP + 1, EPOCH_SWEEP - 1)
    return sc.finish()


# Part 8 with every field legal and its reserved bits [63:60] written as 0xB
RESERVED_PART8 = 0xB0400D57DD92D2BE


def reserved(table, seed=1, slots=16):
    """Reserved bits of parts 3 and 8 written as ones, which every record must return as zero."""
    sc = ClusterScenario("cluster_reserved_%d" % seed, table, seed, band=2)
    rng = sc.rng
    sc.phase(1)
    sc.select_band()
    sc.feed(500, pace=3)
    sc.wait_feed()
    point = 16 * sc.epoch.words

    # Give slot 0 the part 8 above and one record, the others random reserved bits and two records
    for slot in range(slots):
        ctx = sc.random_context(point - 2048 - int(rng.integers(0, 3000)), 1024)
        if slot == 0:
            ctx.parts[8] = RESERVED_PART8
            records = 1
        else:
            ctx.parts[8] |= slot << 60
            ctx.parts[3] |= int(rng.integers(1, 1 << 29)) << 35
            records = 2
        run = sc.slot_run(slot, ctx)
        run.run(records)
        sc.arm(sc.track(slot, run, flags=[0] * records))
        sc.update_mode(slot, UPDATE_HOLD)
        sc.configure(slot, ctx)
    for slot in range(slots):
        sc.wait_slot(slot, 1)
        if slot == 0:
            sc.command(slot, False)
        sc.release_update(slot)
        sc.update_mode(slot, UPDATE_HOLD)
    for slot in range(1, slots):
        sc.wait_slot(slot, 2)
    for slot in range(slots):
        sc.command(slot, False)
        sc.release_update(slot, if_held=True)
        sc.close(slot, stopped=True)
    return sc.finish()
