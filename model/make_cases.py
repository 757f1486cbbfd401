#!/usr/bin/env python3
# ==============================================================================
# make_cases.py          Bench stimulus and expected words for each run
# ==============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ganga_eq_model as m

COMMAND = "python3 model/make_cases.py"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# G0 of the guard G = T + G0, specification Table 6
GUARD_G0 = 58

# Core cycles for T/2 at both ends and for one queued ring frame. They only
# leave room for transfers that must end before a strobe.
HALF_MAX = 18
HALF_MIN = 10
RING_FRAME_CYCLES = 110
RING_LATENCY_CYCLES = 90
TAP_SCAN_CYCLES = 330

# Spacing of frames for this node in ring_clk cycles: the bench's own and the
# shortest that the interface allows
RING_SPACING = 18
RING_SPACING_MIN = 16

# Remote kept for the calibration burst of every run
CALIBRATION_REMOTE = 11
CALIBRATION_SYMBOLS = 6
CALIBRATION_SPACING = 10

# ------------------------------------------------------------------------------
# Script records
# ------------------------------------------------------------------------------

OP_END = 0x00
OP_BEAT = 0x01
OP_STROBE = 0x02
OP_WAIT = 0x03
OP_REBASE = 0x04
OP_MEASURE = 0x05
OP_READY = 0x06
OP_DRAIN = 0x07
OP_SKIP = 0x08
OP_WINDOW = 0x09
OP_QUIET = 0x0A
OP_RING_WRITE = 0x10
OP_RING_READ = 0x11
OP_RING_SYNC = 0x12
OP_RING_GAP = 0x13
OP_RING_RAW = 0x14
OP_RING_IDLE = 0x15
OP_RING_DONE = 0x16
OP_TAP_RESET = 0x20
OP_TAP_IR = 0x21
OP_TAP_DR = 0x22
OP_MBIST = 0x23
OP_TAP_SYNC = 0x24
OP_TAP_IDLE = 0x25
OP_RESET = 0x30
OP_ARM = 0x31

# ring outcome classes
DONE = 0
NOT_DONE = 1
EITHER = 2
WRITTEN = 3
MAY_BE_LOST = 0x20
AFTER_RING_RESET = 0x40

# expected-word kinds
WORD = 0
MARKER = 1

RESET_CORE = 1
RESET_RING = 2
RESET_TAP = 4

TRIGGER_RING_FRAME = 1
TRIGGER_TAP_UPDATE = 2
TRIGGER_TAP_START = 3

IR_IDCODE = 0x2
IR_MBIST_CTRL = 0x8
IR_MBIST_STATUS = 0x9
IR_BYPASS = 0xF
IDCODE = 0x1A5E0001


def record(op, aux=0, half=0, cycles=0, arg=0, data=0):
    for value, bits in ((op, 8), (aux, 8), (half, 16), (cycles, 16), (arg, 16), (data, 64)):
        if value < 0 or value >= 1 << bits:
            raise ValueError("field value %d does not fit %d bits" % (value, bits))
    return (op << 120) | (aux << 112) | (half << 96) | (cycles << 80) | (arg << 64) | data


# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------

PULSE = {-1: 0.5, 0: 1.0, 1: 0.5}
QPSK_LEVELS = (-0.5, 0.5)
QAM16_LEVELS = (-0.75, -0.25, 0.25, 0.75)


def quantize(value):
    return max(-128, min(127, int(round(value * 128))))


def reference_word(symbol):
    return ((quantize(symbol.real) & 0xFF) << 8) | (quantize(symbol.imag) & 0xFF)


class Remote:
    """One remote terminal seen on four branches, its phase continuing across bursts."""

    def __init__(self, rng, qam16=False, doppler=(0.0, 0.0), spread=(0.0, 0.0),
                 gains=None, noise=0.01, deskew=(0, 0, 0, 0), echo=0.25):
        self.rng = rng
        self.qam16 = qam16
        self.noise = noise
        self.deskew = list(deskew)
        self.gains = gains or [rng.uniform(0.55, 0.95) for _ in range(4)]
        self.channels = []
        self.frequencies = []
        self.ramps = []
        self.phases = []
        for b in range(4):
            taps = {-1: complex(rng.gauss(0, echo / 3), rng.gauss(0, echo / 3)),
                    0: cmath.exp(1j * rng.uniform(-math.pi, math.pi)),
                    1: complex(rng.gauss(0, echo), rng.gauss(0, echo)),
                    2: complex(rng.gauss(0, echo / 2), rng.gauss(0, echo / 2))}
            self.channels.append(taps)
            self.frequencies.append(doppler[0] + rng.uniform(-spread[0], spread[0]))
            self.ramps.append(doppler[1] + rng.uniform(-spread[1], spread[1]))
            self.phases.append(rng.uniform(0, 1))
        self.time = 0

    def symbols(self, count):
        levels = QAM16_LEVELS if self.qam16 else QPSK_LEVELS
        return [complex(self.rng.choice(levels), self.rng.choice(levels)) for _ in range(count)]

    def burst(self, symbol_count, sample_count, scale=1.0, symbols=None):
        """Samples of a burst and the training references that align with its symbols."""
        if symbols is None:
            symbols = self.symbols(symbol_count + 24)
        first = -8

        def transmitted(j):
            total = 0j
            for offset, weight in PULSE.items():
                index = j - offset - 1
                if index % 2 == 0:
                    position = index // 2 - first
                    if 0 <= position < len(symbols):
                        total += weight * symbols[position]
            return total

        words = []
        for i in range(sample_count):
            samples = []
            t = self.time + i
            for b in range(4):
                value = 0j
                for lag, tap in self.channels[b].items():
                    value += tap * transmitted(i - lag - self.deskew[b])
                turns = self.phases[b] + self.frequencies[b] * t + 0.5 * self.ramps[b] * t * t
                value *= self.gains[b] * scale * cmath.exp(2j * math.pi * turns)
                value += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
                samples.append((quantize(value.real), quantize(value.imag)))
            words.append(m.sample_word(samples))
        self.time += sample_count + 64
        references = [reference_word(symbols[n - 4 - first]) for n in range(symbol_count)]
        return words, references, symbols[-first - 4:]


# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------


class Case:

    def __init__(self, name, seed, title, lanes=m.LANES, revision=m.GRADE_REVISION):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.model = m.GangaEq(lanes, revision)
        self.script = []
        self.expect = []
        self.mirrored = 0
        self.half = 0
        self.cycles = 0
        self.clock_estimate = 0
        self.shortest = 0
        self.ring_issued = None
        self.ring_pending = 0
        self.strobes = 0
        self.sections = []

    # positions on the beat grid

    def position(self):
        return (self.half, self.cycles)

    def goto(self, position):
        half, cycles = position
        if half < self.half or cycles < self.cycles:
            raise ValueError("%s: position %s lies before %s" % (self.name, position, self.position()))
        delta = (half - self.half, cycles - self.cycles)
        self.half, self.cycles = half, cycles
        self.clock_estimate += delta[0] * HALF_MAX + delta[1]
        self.shortest += delta[0] * HALF_MIN + delta[1]
        return delta

    def rebase(self):
        self.half = 0
        self.cycles = 0

    def emit(self, op, aux=0, position=None, arg=0, data=0, oneof=0):
        half = cycles = 0
        if position is not None:
            half, cycles = self.goto(position)
        if oneof:
            half, cycles = oneof >> 16, oneof & 0xFFFF
        self.script.append(record(op, aux, half, cycles, arg, data))

    def mirror(self):
        delivered = self.model.queue.delivered
        while self.mirrored < len(delivered):
            self.expect.append((WORD, 0xFFFFFFFF, delivered[self.mirrored]))
            self.mirrored += 1

    def marker(self):
        self.mirror()
        self.expect.append((MARKER, 0, 0))

    def expect_word(self, word, mask):
        self.mirror()
        self.expect.append((WORD, mask, word))

    # sample port

    def beat(self, word, position):
        self.emit(OP_BEAT, position=position, data=word)
        self.model.beat(word)
        self.mirror()

    def beats(self, words, start, pace=1, extra=0):
        """Beats on the half-period grid from start, pace half-periods apart."""
        position = start
        for word in words:
            self.beat(word, position)
            last = position
            position = (position[0] + pace, position[1] + extra)
        return last

    def strobe(self, remote, position, state="idle"):
        self.marker()
        self.emit(OP_STROBE, position=position, arg=remote)
        self.strobes += 1
        outcome = self.model.strobe(remote, state)
        self.mirror()
        return outcome

    def wait(self, position):
        self.emit(OP_WAIT, position=position)

    # ring

    def ring_write(self, address, value, outcome=DONE, perform=None):
        self.emit(OP_RING_WRITE, outcome, arg=address, data=value & 0xFFFFFFFF)
        self.ring_pending += 1
        if perform is None:
            perform = outcome == DONE
        if perform:
            self.model.write(address, value)

    def ring_read(self, address, outcome=DONE, value=None, mask=0xFFFFFFFF, oneof=0):
        if outcome == DONE and value is None:
            value = self.model.read(address)
            if value is None:
                raise ValueError("%s: read of 0x%04x has no known value" % (self.name, address))
        if value is None:
            value, mask = 0, 0
        self.emit(OP_RING_READ, outcome, arg=address, data=(mask << 32) | (value & mask), oneof=oneof)
        self.ring_pending += 1

    def ring_memory_check(self, address):
        value = self.model.read(address)
        if value is None:
            self.ring_read(address, DONE, 0, 0)
        else:
            self.ring_read(address)

    def read_status(self, busy=None, mbist=False):
        value, mask, either = self.model.expected_status()
        if busy is not None:
            mask |= m.BUSY
            if busy:
                value |= m.BUSY
        mask |= m.MBIST
        if mbist:
            value |= m.MBIST
        self.ring_read(m.REG_STATUS, DONE, value, mask, oneof=either)

    def clear_status(self):
        self.ring_write(m.REG_STATUS, 0xFF)

    def ring_sync(self):
        self.emit(OP_RING_SYNC)
        self.clock_estimate += self.ring_pending * RING_FRAME_CYCLES + RING_LATENCY_CYCLES
        self.ring_pending = 0
        self.rebase()

    def ring_done(self):
        """Wait for the ring without moving the grid, so beats keep their places."""
        if self.ring_issued is not None:
            room = self.shortest - self.ring_issued
            require(room >= self.ring_pending * RING_FRAME_CYCLES + RING_LATENCY_CYCLES,
                    "%s: ring accesses in flight may not finish in %d cycles" % (self.name, room))
        self.emit(OP_RING_DONE)
        self.ring_pending = 0
        self.ring_issued = None

    def ring_write_in_flight(self, address, value):
        """Write while the beats go on; ring_done must come far enough ahead."""
        self.ring_write(address, value)
        self.ring_issued = self.shortest

    def status_in_flight(self):
        """Read and clear STATUS while the beats go on; the flags must not change
        before ring_done, which the caller places far enough ahead."""
        self.read_status()
        self.clear_status()
        self.ring_issued = self.shortest

    # output

    def ready(self, pattern):
        self.emit(OP_READY, arg=pattern)

    def drain(self, timeout=60000):
        """Wait for every expected word, then one guard, so that a strobe
        placed after it finds the sequencer idle."""
        self.mirror()
        self.emit(OP_DRAIN, data=(timeout << 32) | len(self.expect))
        self.rebase()
        self.wait((2, GUARD_G0))
        self.emit(OP_REBASE)
        self.clock_estimate += 200
        self.rebase()

    def skip(self):
        """After a core reset the words still owed by the lost burst are dropped."""
        self.mirror()
        self.emit(OP_SKIP, data=len(self.expect))

    def quiet(self, cycles):
        self.emit(OP_QUIET, arg=cycles)
        self.clock_estimate += cycles
        self.rebase()

    # TAP

    def tap_ir(self, code):
        self.emit(OP_TAP_IR, arg=code)

    def tap_dr(self, bits, shift_in, expected, mask=0xFFFFFFFF):
        self.emit(OP_TAP_DR, bits, arg=shift_in, data=(mask << 32) | (expected & mask))

    def tap_sync(self, scans=1):
        self.emit(OP_TAP_SYNC)
        self.clock_estimate += scans * TAP_SCAN_CYCLES
        self.rebase()

    # common steps

    def configure(self, enable=1, qam16=0, mu=2, muc=4, burst_len=64, train_len=32,
                  gains=(5, 26, 31), deskew=(0, 0, 0, 0), train_loaded=False):
        self.ring_write(m.REG_BURST, m.burst_value(burst_len, train_len))
        self.ring_write(m.REG_LOOP, m.loop_value(*gains))
        self.ring_write(m.REG_DESKEW, m.deskew_value(deskew))
        self.ring_write(m.REG_CONTROL, m.control_value(enable, qam16, mu, muc, int(train_loaded)))

    def write_references(self, references, start=0):
        for n, word in enumerate(references):
            self.ring_write(0x8000 + start + n, word)

    def prologue(self):
        self.emit(OP_RESET, RESET_CORE | RESET_RING | RESET_TAP, data=(2 << 32) | (4 << 16) | 8)
        self.model.reset()
        self.quiet(40)
        self.emit(OP_TAP_RESET)
        self.tap_dr(32, 0, IDCODE)
        self.ring_read(m.REG_ID)
        self.read_status(busy=False)
        self.tap_sync()
        self.ring_sync()

    def calibrate(self):
        """A short burst whose samples come faster than its periods, so its
        symbols leave one period apart and give T."""
        self.configure(enable=1, burst_len=CALIBRATION_SYMBOLS, train_len=0, gains=(5, 26, 31),
                       train_loaded=True)
        self.ring_sync()
        remote = Remote(self.rng, noise=0.0)
        words, _, _ = remote.burst(CALIBRATION_SYMBOLS, 2 * CALIBRATION_SYMBOLS)
        self.strobe(CALIBRATION_REMOTE, (0, 4))
        start = self.mirrored_count()
        for i, word in enumerate(words):
            self.beat(word, (0, 24 + CALIBRATION_SPACING * i))
        self.emit(OP_MEASURE, arg=CALIBRATION_SYMBOLS, data=start)
        self.rebase()
        self.drain()
        self.read_status(busy=False)
        self.ring_sync()

    def mirrored_count(self):
        self.mirror()
        return len(self.expect)

    def finish(self, extra_reads=(), drain=True):
        if drain:
            self.drain()
        self.ring_read(m.REG_CACHE_VALID)
        self.ring_read(m.REG_SYMBOLS)
        for address in extra_reads:
            self.ring_read(address)
        self.read_status(busy=False)
        self.ring_sync()
        self.quiet(100)
        watchdog = 3 * self.clock_estimate + 50000
        self.emit(OP_END, data=watchdog)

    # files

    def write(self, folder):
        header = "// Generated by %s (make cases): %s, run test=%s" % (COMMAND, self.title, self.name)
        with open(os.path.join(folder, self.name + ".script.hex"), "w") as out:
            out.write(header + "\n")
            for entry in self.script:
                out.write("%032x\n" % entry)
        with open(os.path.join(folder, self.name + ".expect.hex"), "w") as out:
            out.write(header + "\n")
            for kind, mask, word in self.expect:
                out.write("%x%08x%08x\n" % (kind, mask, word))


# ------------------------------------------------------------------------------
# Sections timed in the queue's cycles
# ------------------------------------------------------------------------------


class TimedSection:
    """Strobes and beats of a case placed cycle by cycle through the model's
    raw-beat queue, which decides the strobes' states and the dropped beats.

    A section starts at a rebase with the block idle, and its cycles count
    from there. The grid's half-period must be a whole number of cycles.
    """

    def __init__(self, case, cold_load=None):
        self.case = case
        model = case.model
        self.half = m.symbol_cycles(model.lanes) // 2
        require(2 * self.half == m.symbol_cycles(model.lanes), "%s: odd period" % case.name)
        require(case.position() == (0, 0), "%s: a timed section starts at a rebase" % case.name)
        self.queue = m.RawBeatQueue(model.lanes, cold_load)
        self.first_strobe = case.strobes
        self.strobe_cycles = []
        self.beats = []
        self.burst = 0
        self.index = 0

    def cycle(self, position):
        return position[0] * self.half + position[1]

    def fields(self, remote):
        model = self.case.model
        config = m.BurstConfig(model.control, model.burst, model.loop, model.deskew)
        cold = not (model.cache_valid >> remote) & 1
        return m.StrobeFields(cold, config.burst_len, config.dmax)

    def strobe(self, remote, position, word=None):
        """A strobe, with the burst's first beat in its cycle if word is given.
        Returns the state that the queue's sequencer found."""
        case = self.case
        self.strobe_cycles.append(self.cycle(position))
        flag, taken = self.queue.apply(self.cycle(position), self.fields(remote), word is not None)
        state = {None: "idle", "strobe_in_load": "load", "strobe_in_writeback": "writeback",
                 "strobe_replaced": "pending"}.get(flag)
        require(state is not None, "%s: %s is not modelled" % (case.name, flag))
        case.strobe(remote, position, state)
        self.burst += 1
        self.index = 0
        if word is not None:
            self.place(word, position, taken)
        return state

    def beat(self, word, position):
        _, taken = self.queue.apply(self.cycle(position), None, True)
        self.place(word, position, taken)
        return taken

    def place(self, word, position, taken):
        case = self.case
        self.beats.append((self.cycle(position), taken, self.burst, self.index))
        self.index += 1
        if taken:
            case.beat(word, position)
        else:
            case.emit(OP_BEAT, position=position, data=word)
            case.model.flag(m.INPUT_OVERRUN)

    def dropped(self):
        """Lost beats as (burst, beat), bursts counted from 1 in the section and
        beats from 0 in their burst."""
        return [(burst, index) for _, taken, burst, index in self.beats if not taken]


# ------------------------------------------------------------------------------
# Checks on the model's own behaviour
# ------------------------------------------------------------------------------


def error_size(record):
    return abs(record["e"][0]) + abs(record["e"][1])


def require(condition, message):
    if not condition:
        raise SystemExit("make_cases: " + message)


def decided_right(burst, symbols, start):
    right = 0
    total = 0
    for n in range(start, burst.symbols):
        sent = symbols[n]
        d = burst.records[n]["d"]
        if (d[0] / 2048.0, d[1] / 2048.0) == (sent.real, sent.imag):
            right += 1
        total += 1
    return right, total


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------


# DR-06: the first burst after reset reads no unwritten history, and ring
# writes to u_train while it trains ("Ganga-EQ combiner, soft-symbol queue and
# register file", Section 1.5)
def run_workload():
    case = Case("workload", 101, "sustained four-branch training at the maximum input rate")
    deskew = (3, 0, 9, 14)
    length = 128
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=length, train_len=length,
                   gains=(5, 26, 31), deskew=deskew, train_loaded=True)
    remotes = [Remote(case.rng, doppler=(2e-5, 0.0), spread=(1e-5, 0.0), deskew=deskew)
               for _ in range(4)]
    shared = remotes[0].symbols(length + 24)
    bursts = [remote.burst(length, 2 * length + max(deskew), symbols=shared) for remote in remotes]
    # one reference set for every burst
    references = bursts[0][1]
    case.write_references(references)
    case.ring_sync()
    # The next reference set goes in at the ring's full rate while these
    # bursts train, into words that they do not read, so that some writes
    # meet a reference read.
    spare = range(length, m.MEMORY_WORDS)
    following = [reference_word(symbol) for symbol in remotes[0].symbols(len(spare))]
    case.emit(OP_WINDOW, 1)
    position = (0, 8)
    for index, (words, _, _) in enumerate(bursts):
        case.strobe(index, position)
        if index == 0:
            case.emit(OP_RING_GAP, arg=RING_SPACING_MIN)
            for n, word in zip(spare, following):
                case.ring_write(0x8000 + n, word)
            case.emit(OP_RING_GAP, arg=RING_SPACING)
        last = case.beats(words[:2 * length + max(deskew)], position)
        position = (last[0] + 2, last[1] + GUARD_G0 + 4)
    case.drain()
    case.emit(OP_WINDOW, 0)
    case.read_status(busy=False)
    case.finish(extra_reads=[0x8000 + n for n in spare])
    for burst in case.model.finished[1:]:
        require(error_size(burst.records[-1]) < 400, "workload burst does not train")
    return case


# DR-01, DR-02 and DR-08: unequal deskew, a long decision-directed run and a
# frequency ramp, all against the model
def run_doppler():
    case = Case("doppler", 202, "decision-directed tracking with a Doppler ramp")
    deskew = (0, 6, 13, 2)
    case.prologue()
    case.calibrate()
    qpsk = Remote(case.rng, doppler=(5e-5, 5e-8), spread=(5e-5 / 3, 5e-8 / 4), deskew=deskew, noise=0.012)
    qam = Remote(case.rng, qam16=True, doppler=(-1e-4, -3e-7), spread=(4e-5, 1e-7),
                 deskew=deskew, noise=0.006, echo=0.15)
    first = (360, 48)
    second = (280, 96)
    words_a, refs_a, sent_a = qpsk.burst(first[0], 2 * first[0] + max(deskew))
    words_b, refs_b, sent_b = qam.burst(second[0], 2 * second[0] + max(deskew))
    case.configure(enable=1, mu=2, muc=5, burst_len=first[0], train_len=first[1],
                   gains=(4, 13, 8), deskew=deskew, train_loaded=True)
    case.write_references(refs_a[:first[1]])
    case.ring_sync()
    case.strobe(3, (0, 8))
    last = case.beats(words_a, (0, 8))

    # 16-QAM burst
    case.drain()
    case.read_status(busy=False)
    case.ring_write(m.REG_BURST, m.burst_value(second[0], second[1]))
    case.ring_write(m.REG_LOOP, m.loop_value(4, 22, 30))
    case.ring_write(m.REG_CONTROL, m.control_value(1, 1, 2, 5))
    case.write_references(refs_b[:second[1]])
    case.ring_sync()
    case.strobe(7, (0, 8))
    case.beats(words_b, (0, 8))
    case.finish()

    burst_a, burst_b = case.model.finished[-2:]
    right, total = decided_right(burst_a, sent_a, first[1])
    require(right >= total - 2, "QPSK decisions fail in the doppler run (%d of %d)" % (right, total))
    right, total = decided_right(burst_b, sent_b, second[1])
    require(right >= total - 4, "16-QAM decisions fail in the doppler run (%d of %d)" % (right, total))
    tail = [max(abs(p) for p in r["phi"]) for r in burst_a.records[-100:]]
    require(max(tail) < 700, "phase error grows under the ramp (%d)" % max(tail))

    # DR-08: the drift word must leave the floor that rounding alone gives
    require(max(abs(nco.drift) for nco in burst_a.ncos) > 50000, "drift word stays at its rounding floor")
    return case


# DR-04 and DR-07: a strobe in each sequencer state, invalid IDs, a cold remote
# converging within train_len, SR-1: strobe and first beat in one cycle, SP-6:
# strobes replaced in a drain
def run_edges():
    case = Case("edges", 303, "strobes in every sequencer state, invalid IDs, replaced strobes and cache reuse")
    deskew = (2, 0, 5, 1)
    dmax = max(deskew)
    length = 96
    train = 80
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=3, burst_len=length, train_len=train,
                   gains=(5, 26, 31), deskew=deskew, train_loaded=True)
    remotes = [Remote(case.rng, deskew=deskew, noise=0.006) for _ in range(8)]
    shared = remotes[0].symbols(length + 24)
    references = remotes[0].burst(length, 0, symbols=shared)[1]
    case.write_references(references)
    case.ring_sync()

    # one reference set for every remote
    def samples(remote, count):
        return remote.burst(length, count, symbols=shared)[0]

    full = 2 * length + dmax

    # DR-07: never-trained remote
    words = samples(remotes[0], full)
    case.strobe(0, (0, 8))
    last = case.beats(words, (0, 8))
    cold = case.model.finished[-1]
    require(cold.cold, "first edge burst is not cold")
    settled = max(error_size(r) for r in cold.records[train - 10:train])
    require(settled < 300 and error_size(cold.records[2]) > 1000,
            "cold remote does not converge within train_len (%d)" % settled)

    # DR-04: strobe in a load
    position = (last[0] + 2, last[1] + GUARD_G0 + 8)
    case.strobe(1, position)
    case.beat(words[0], (position[0], position[1] + 3))
    position = (position[0], position[1] + 6)
    case.strobe(2, position, "load")
    case.status_in_flight()
    words = samples(remotes[2], full)
    cut = 2 * 30 + dmax + 1
    last = case.beats(words[:cut], position)
    case.ring_done()

    # Strobe in the run, with the new burst's first beat in its cycle. The other
    # beats wait for the write-back, so that the raw-beat queue cannot overflow.
    position = (last[0] + 1, last[1])
    case.strobe(3, position, "run")
    early = case.model.finished[-1]
    require(early.symbols == 30 and early.kept == cut, "early end keeps the wrong beats")
    words = samples(remotes[3], full)
    case.beat(words[0], position)
    case.beats(words[1:], (position[0] + 2, position[1] + GUARD_G0 + 10))
    case.drain()
    case.read_status(busy=False)
    case.ring_read(m.REG_CACHE_VALID)
    case.clear_status()
    case.ring_sync()

    # strobe in the write-back, then replaced
    words = samples(remotes[6], full)
    case.strobe(6, (0, 8))
    last = case.beats(words, (0, 8))
    position = (last[0] + 2, last[1] + GUARD_G0 - 6)
    case.strobe(4, position, "writeback")
    position = (position[0], position[1] + 2)
    case.strobe(5, position, "pending")
    case.status_in_flight()
    words = samples(remotes[5], full)
    last = case.beats(words[:2 * 24 + dmax], (position[0] + 1, position[1] + 12))
    case.ring_done()

    # invalid ID in a run
    position = (last[0] + 1, last[1])
    case.strobe(13, position, "run")
    case.beats(words[2 * 24 + dmax:2 * 24 + dmax + 6], (position[0] + 1, position[1]))
    case.drain()
    case.read_status(busy=False)
    case.ring_read(m.REG_CACHE_VALID)
    case.clear_status()
    case.ring_sync()

    # invalid ID in a load, then a strobe that finds the sequencer idle
    case.strobe(8, (0, 8))
    case.strobe(15, (0, 12), "load")
    case.beat(words[0], (0, 16))
    # Placed where the cold load of remote 8 would be writing back, had the
    # invalid ID not cancelled it
    case.strobe(8, (0, 40))
    case.beats(samples(remotes[4], full), (0, 40))
    case.drain()
    case.read_status(busy=False)
    case.ring_read(m.REG_CACHE_VALID)
    case.clear_status()
    case.ring_sync()

    # cache reuse, then back to back at G
    case.ring_write(m.REG_BURST, m.burst_value(length, 0))
    case.ring_sync()
    words = samples(remotes[0], full)
    case.strobe(0, (0, 8))
    last = case.beats(words, (0, 8))
    reuse = case.model.finished[-1]
    require(not reuse.cold, "second burst of remote 0 does not reuse its cache")
    position = (last[0] + 2, last[1] + GUARD_G0)
    case.strobe(7, position)
    case.beats(samples(remotes[7], full), position)
    case.drain()
    case.read_status(busy=False)
    for b in range(4):
        for k in (0, 8, 15):
            case.ring_memory_check(0x9000 + 0x1000 * b + m.cache_address(0, k))
        case.ring_memory_check(0x9000 + 0x1000 * b + m.loop_address(0) + 2)
    case.ring_sync()

    # Four strobes in the drain of a one-symbol burst, each replacing the
    # last. The fourth one's first three beats wait for its load, the third
    # beyond the short burst's two samples.
    short, after = (Remote(case.rng, noise=0.006) for _ in range(2))
    case.ring_write(m.REG_DESKEW, m.deskew_value((0, 0, 0, 0)))
    case.ring_write(m.REG_BURST, m.burst_value(1, 1))
    case.ring_sync()
    words = short.burst(1, 2, symbols=shared)[0]
    case.strobe(9, (0, 8))
    case.beat(words[0], (0, 8))

    # length of the next burst, sampled at its own load
    case.ring_write_in_flight(m.REG_BURST, m.burst_value(24, 16))
    last = (0, 8 + RING_FRAME_CYCLES + RING_LATENCY_CYCLES + 20)
    case.beat(words[1], last)
    case.ring_done()

    # strobes two cycles apart, then the fourth one's beats
    for i, remote in enumerate((1, 2, 3, 4)):
        case.strobe(remote, (last[0], last[1] + 2 + 2 * i), "writeback" if i == 0 else "pending")
    words = after.burst(24, 48, symbols=shared)[0]
    case.beat(words[0], (last[0] + 1, last[1] + 8))
    case.beat(words[1], (last[0] + 1, last[1] + 9))
    case.beat(words[2], (last[0] + 2, last[1] + 9))
    case.beats(words[3:], (last[0] + 8, last[1] + 9))
    fourth = case.model.finished[-1]
    require(fourth.remote == 4 and fourth.kept == 48, "the fourth strobe's burst keeps the wrong beats")
    case.finish()
    return case


# DR-05: the minimum guard and one cycle under it
def run_guard():
    case = Case("guard", 404, "bursts at the minimum guard and one cycle under it")
    deskew = (4, 0, 2, 7)
    length = 40
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=length, train_len=length,
                   gains=(5, 26, 31), deskew=deskew, train_loaded=True)
    remotes = [Remote(case.rng, doppler=(8e-5, 0.0), spread=(4e-5, 0), deskew=deskew)
               for _ in range(3)]
    shared = remotes[0].symbols(length + 24)
    bursts = [remote.burst(length, 2 * length + max(deskew), symbols=shared) for remote in remotes]
    case.write_references(bursts[0][1])
    case.ring_sync()
    case.strobe(0, (0, 8))
    last = case.beats(bursts[0][0], (0, 8))

    # DR-05: exactly G, first beat in the strobe's cycle
    position = (last[0] + 2, last[1] + GUARD_G0)
    case.strobe(1, position)
    last = case.beats(bursts[1][0], position)
    case.drain()
    case.read_status(busy=False)
    case.ring_sync()

    # one cycle under G
    case.strobe(4, (0, 8))
    last = case.beats(bursts[2][0], (0, 8))
    position = (last[0] + 2, last[1] + GUARD_G0 - 1)
    case.strobe(2, position, "tail")
    case.beats(bursts[0][0], position)
    case.drain()
    case.read_status(busy=False)
    case.finish()
    return case


# SR-3 and SR-4: the stalled decoder and the raw-beat queue overrun
def run_overrun():
    case = Case("overrun", 505, "beats over the input rate and a stalled decoder")
    length = 24
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=length, train_len=8,
                   gains=(5, 26, 31), train_loaded=True)
    remote = Remote(case.rng)
    words, refs, _ = remote.burst(length, 2 * length + 160)
    case.write_references(refs[:8])
    case.ring_sync()

    # SR-4: beats every second cycle overrun the raw-beat queue. The words keep
    # their flags and count, but their values depend on which beats were lost.
    case.strobe(0, (0, 8))
    model = case.model
    model.current = None
    for i, word in enumerate(words[:120]):
        case.emit(OP_BEAT, position=(0, 8 + 2 * i), data=word)
    last = (0, 8 + 2 * 119)
    for i, word in enumerate(words[120:]):
        case.emit(OP_BEAT, position=(1 + i, last[1]), data=word)
    for n in range(length):
        word = (0 << 24) | (m.TRAINING if n < 8 else 0) | (m.FIRST if n == 0 else 0)
        word |= m.LAST if n == length - 1 else 0
        case.expect_word(word, 0xFF000000)
    model.symbols_queued += length
    model.cache_valid |= 1
    for b in range(4):
        for address in list(range(16)) + [m.cache_address(0, k) for k in range(16)]:
            model.tapm[b][address] = None
        for i in range(4):
            model.tapm[b][m.loop_address(0) + i] = None
    model.flag(m.INPUT_OVERRUN)
    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_sync()

    # SR-3: decoder stalled for 300 symbols
    stall = 300
    case.ring_write(m.REG_BURST, m.burst_value(stall, 0))
    case.ring_sync()
    case.ready(0)
    model.drain_always = False
    remote = Remote(case.rng, noise=0.01)
    words, _, _ = remote.burst(stall, 2 * stall)
    case.strobe(1, (0, 8))
    last = case.beats(words, (0, 8))

    # burst against a full queue
    case.ring_write(m.REG_BURST, m.burst_value(10, 0))
    case.ring_done()
    position = (last[0] + 2, last[1] + GUARD_G0 + 400)
    words, _, _ = Remote(case.rng).burst(10, 20)
    case.strobe(2, position)
    last = case.beats(words, position)
    case.wait((last[0] + 8, last[1] + 400))
    require(model.queue.held == 256 and model.queue.dropped == 44 + 10, "stall case drops the wrong words")
    case.ready(0xFFFF)
    model.queue.drain()
    model.drain_always = True
    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_sync()

    # gap on the next word
    words, _, _ = Remote(case.rng).burst(10, 20)
    case.strobe(3, (0, 8))
    case.beats(words, (0, 8))
    require(case.model.queue.delivered[-10] & m.GAP, "word after the drops carries no gap")
    case.finish()
    return case


# DR-03 and SR-5: MBIST refused during traffic, then run idle, SR-6: reload
def run_mbist():
    case = Case("mbist", 606, "MBIST refused in a burst, then run idle")
    length = 80
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=length, train_len=16,
                   gains=(5, 26, 31), train_loaded=True)
    remote = Remote(case.rng)
    words, refs, _ = remote.burst(length, 2 * length)
    case.write_references(refs[:16])
    case.ring_sync()

    # DR-03 and SR-5: request during a burst
    case.strobe(0, (0, 8))
    case.beat(words[0], (0, 8))
    case.tap_ir(IR_MBIST_CTRL)
    case.emit(OP_MBIST, 1, data=(0x1F << 32) | 0x08)
    case.beats(words[1:], (1, 8))
    case.drain()
    case.tap_sync(4)

    # request while enabled and idle
    case.emit(OP_MBIST, 1, data=(0x1F << 32) | 0x08)
    case.tap_sync(3)
    case.ring_write(m.REG_CONTROL, m.control_value(0, 0, 2, 4))
    case.ring_sync()

    # accepted run, with a strobe and ring accesses during it
    case.emit(OP_MBIST, 0, data=(0x7FFF << 32) | 0x16)
    case.model.mbist_running = True
    case.quiet(300)
    case.strobe(1, (0, 8))
    case.model.cache_valid = 0
    case.ring_read(0x8000, NOT_DONE)
    case.ring_write(0x8001, 0x1234, NOT_DONE)
    case.ring_read(0x9000, NOT_DONE)
    case.read_status(busy=False, mbist=True)
    case.ring_read(m.REG_CACHE_VALID)
    case.ring_read(m.REG_ID)
    case.quiet(200)
    case.tap_sync(20)
    case.model.mbist_running = False
    case.model.mbist()

    # state after the run
    case.ring_read(m.REG_CACHE_VALID)
    case.ring_write(m.REG_CONTROL, m.control_value(1, 0, 2, 4))
    case.read_status(busy=False)
    case.ring_sync()
    case.strobe(2, (0, 8))
    case.beats(words[:20], (0, 8))
    case.quiet(400)
    case.read_status(busy=False)
    case.clear_status()
    case.write_references(refs[:16])
    case.ring_write(m.REG_CONTROL, m.control_value(1, 0, 2, 4, train_loaded=1))
    case.ring_sync()
    case.strobe(2, (0, 8))
    case.beats(words, (0, 8))
    require(case.model.finished[-1].cold, "burst after MBIST is not cold")
    case.finish()
    return case


# MBIST with a stuck port B read bit of u_soft, which the bench places with
# +fault=soft_b. Every soft-symbol word would carry the stuck bit, so the run
# has no burst, not even the calibration, and without a symbol period it
# cannot wait for a drain either.
def run_mbist_fault():
    case = Case("mbist_fault", 616, "MBIST with a port B read bit of u_soft stuck, bench option +fault=soft_b")
    case.prologue()

    # done, train_reload and the fail bit of u_soft, with pass low
    case.emit(OP_MBIST, 0, data=(0x7FFF << 32) | 0x4012)
    case.model.mbist_running = True
    case.quiet(300)
    case.read_status(busy=False, mbist=True)
    case.ring_sync()
    case.tap_sync(20)
    case.model.mbist_running = False
    case.model.mbist()

    case.finish(drain=False)
    return case


def run_ring():
    case = Case("ring", 707, "register fields, memory space and not-done accesses")
    case.prologue()
    case.calibrate()
    model = case.model

    # register fields
    fields = {m.REG_CONTROL: 0xFF7, m.REG_BURST: 0x1FF0FFF, m.REG_LOOP: 0x1F3F1F,
              m.REG_DESKEW: 0x1F1F1F1F}
    case.ring_write(m.REG_CONTROL, 0)
    for address, mask in fields.items():
        for pattern in (0xFFFFFFFF, 0x55555555, 0xAAAAAAAA, 0):
            if address == m.REG_CONTROL:
                pattern &= ~1
            case.ring_write(address, pattern)
            case.ring_read(address)
    case.ring_write(m.REG_ID, 0xFFFFFFFF)
    case.ring_read(m.REG_ID)
    case.ring_write(m.REG_SYMBOLS, 0xFFFFFFFF)
    case.ring_read(m.REG_SYMBOLS)
    for pattern in (0xFFF, 0xA5A, 0x000):
        case.ring_write(m.REG_CACHE_VALID, pattern)
        case.ring_read(m.REG_CACHE_VALID)
    case.ring_sync()

    # write-1-to-clear
    case.ring_write(m.REG_CONTROL, m.control_value(enable=0))
    case.ring_sync()
    case.strobe(2, (0, 8))
    case.ring_write(m.REG_CONTROL, m.control_value(enable=1))
    case.ring_sync()
    case.strobe(12, (0, 8))
    case.read_status(busy=False)
    case.ring_write(m.REG_STATUS, 0)
    case.read_status(busy=False)
    case.ring_write(m.REG_STATUS, m.STROBE_REFUSED | m.TRAIN_RELOAD | m.BUSY)
    case.read_status(busy=False)
    case.ring_write(m.REG_STATUS, m.INVALID_ID)
    case.read_status(busy=False)

    # unmapped addresses
    for address in (0x0008, 0x00FF, 0x7FFF, 0x8100, 0x8FFF, 0x9100, 0xA1FF, 0xD000, 0xFFFF):
        case.ring_read(address, NOT_DONE)
        case.ring_write(address, 0x12345678, NOT_DONE)
    case.ring_sync()

    # memory space
    for n in (0, 1, 0x7F, 0xFF):
        case.ring_write(0x8000 + n, 0xFFFF0000 | (0x1111 * (n & 7)) ^ 0xA5C3)
    for b in range(4):
        base = 0x9000 + 0x1000 * b
        for word, value in ((0, 0x80017FFF), (m.cache_address(11, 15), 0x00ABCDEF),
                            (m.loop_address(3), 0xDEADBEEF), (255, 0x0F0F0F0F)):
            case.ring_write(base + word, value ^ b)
    case.ring_sync()
    for n in (0, 1, 0x7F, 0xFF):
        case.ring_read(0x8000 + n)
    for b in range(4):
        base = 0x9000 + 0x1000 * b
        for word in (0, m.cache_address(11, 15), m.loop_address(3), 255):
            case.ring_read(base + word)
    case.ring_sync()

    # frames for other nodes
    for hop, operation in ((1, 1), (5, 0), (63, 1), (0, 2), (0, 3)):
        frame = ((operation << 6 | hop) << 48) | (0x0003 << 32) | 0x00FF00FF
        case.emit(OP_RING_RAW, data=frame)
    case.ring_read(m.REG_LOOP)
    case.emit(OP_RING_IDLE, arg=40)
    case.ring_sync()

    # frames too close together
    case.emit(OP_RING_GAP, arg=10)
    case.ring_read(m.REG_ID)
    case.ring_read(m.REG_ID, NOT_DONE)
    case.emit(OP_RING_IDLE, arg=30)
    case.emit(OP_RING_GAP, arg=15)
    case.ring_read(m.REG_ID)
    case.ring_write(m.REG_LOOP, 0x11, NOT_DONE)
    case.emit(OP_RING_GAP, arg=16)
    case.ring_read(m.REG_ID)
    case.ring_read(m.REG_LOOP)
    case.ring_sync()

    # accesses during a burst
    case.configure(enable=1, burst_len=20, train_len=0, gains=(5, 26, 31), train_loaded=True)
    case.ring_sync()
    words, _, _ = Remote(case.rng).burst(20, 40)
    case.strobe(3, (0, 8))
    case.beats(words[:20], (0, 8))
    case.ring_read(0x9000, NOT_DONE)
    case.ring_write(0xA0FF, 0x5555, NOT_DONE)
    case.ring_read(0x8001)
    case.ring_write(m.REG_CACHE_VALID, 0xFFF, NOT_DONE)
    case.read_status(busy=True)
    case.ring_sync()
    case.beats(words[20:], (0, 8))
    case.drain()
    case.ring_read(m.REG_CACHE_VALID)
    case.ring_write(m.REG_CACHE_VALID, 0, NOT_DONE)
    case.ring_read(0x9008)
    case.ring_read(0xA0FF)
    case.ring_sync()

    # accesses in core reset
    case.emit(OP_RESET, RESET_CORE, data=4000)
    case.quiet(20)
    case.ring_read(m.REG_ID, NOT_DONE)
    case.ring_write(m.REG_LOOP, 0x33, NOT_DONE)
    case.ring_read(0x8000, NOT_DONE)
    case.ring_sync()
    case.quiet(4000)
    model.reset()
    case.ring_read(m.REG_CONTROL, DONE, 0, 1)
    case.read_status(busy=False)
    case.ring_sync()
    case.finish()
    return case


# DR-06 and SR-6: bursts straight after reset, reload after every core reset
def run_resets():
    case = Case("resets", 808, "each reset alone and together, in traffic and transfers")
    deskew = (1, 3, 0, 2)
    length = 60
    case.prologue()
    case.calibrate()
    model = case.model
    settings = dict(enable=1, mu=2, muc=4, burst_len=length, train_len=0, gains=(5, 26, 31),
                    deskew=deskew, train_loaded=True)
    case.configure(**settings)
    case.ring_sync()
    remote = Remote(case.rng, deskew=deskew)

    def burst_words():
        return remote.burst(length, 2 * length + max(deskew))[0]

    # rst_n alone in mid-burst
    case.strobe(0, (0, 8))
    words = burst_words()
    last = case.beats(words[:60], (0, 8))
    case.emit(OP_RESET, RESET_CORE, position=(last[0], last[1] + 3), data=4)
    model.reset()
    case.skip()
    case.quiet(30)
    case.ring_read(m.REG_CONTROL, DONE, 0, 1)
    case.read_status(busy=False)
    case.ring_read(m.REG_CACHE_VALID)
    case.ring_read(m.REG_SYMBOLS)
    case.ring_sync()
    case.tap_ir(IR_MBIST_STATUS)
    case.tap_dr(32, 0, 0x10, 0x11)
    case.tap_sync(2)

    # strobe in the first cycle after rst_n
    case.emit(OP_RESET, RESET_CORE, position=(0, 8), data=4)
    model.reset()
    case.strobe(1, (0, 12))
    model.flags &= ~m.STROBE_REFUSED
    model.loose |= m.STROBE_REFUSED
    case.beat(words[0], (0, 12))
    case.quiet(200)
    case.read_status(busy=False)
    case.clear_status()
    case.configure(**settings)
    case.ring_sync()

    # ring_rst_n alone in mid-burst and mid-frame
    case.strobe(2, (0, 8))
    words = burst_words()
    case.emit(OP_ARM, TRIGGER_RING_FRAME, arg=RESET_RING, data=(4 << 16) | 3)
    case.ring_read(m.REG_DESKEW, EITHER | MAY_BE_LOST)
    case.ring_read(m.REG_DESKEW, EITHER | MAY_BE_LOST | AFTER_RING_RESET)
    case.beats(words, (0, 8))
    case.drain()
    case.ring_read(m.REG_DESKEW)
    case.read_status(busy=False)
    case.ring_sync()

    # trst_n alone in mid-burst and mid-scan
    case.strobe(3, (0, 8))
    words = burst_words()
    case.emit(OP_ARM, TRIGGER_TAP_START, arg=RESET_TAP, data=(2 << 16) | 5)
    case.tap_ir(IR_BYPASS)
    case.emit(OP_TAP_IDLE, 1)
    case.tap_dr(32, 0, IDCODE)
    case.beats(words, (0, 8))
    case.drain()
    case.tap_sync(2)

    # all three resets together
    case.strobe(4, (0, 8))
    words = burst_words()
    last = case.beats(words[:50], (0, 8))
    case.emit(OP_RESET, RESET_CORE | RESET_RING | RESET_TAP, position=(last[0], last[1] + 5),
              data=(2 << 32) | (4 << 16) | 4)
    model.reset()
    case.skip()
    case.quiet(200)
    case.emit(OP_TAP_IDLE)
    case.tap_dr(32, 0, IDCODE)
    case.ring_read(m.REG_CONTROL, DONE, 0, 1)
    case.read_status(busy=False)
    case.ring_read(m.REG_CACHE_VALID)
    case.tap_sync(1)
    case.ring_sync()

    # rst_n in each cycle of a ring write
    case.configure(**settings)
    case.ring_sync()
    for offset in range(0, 120, 1):
        address = 0x8000 + (offset & 0xFF)
        new = (0x5A00 + offset) & 0xFFFF
        case.emit(OP_ARM, TRIGGER_RING_FRAME, arg=RESET_CORE, data=(4 << 16) | offset)
        case.ring_write(address, new, EITHER, perform=False)
        case.ring_sync()
        case.quiet(8)
        case.ring_read(address, WRITTEN, value=new, mask=0xFFFF)
        case.ring_sync()
        model.train[address & 0xFF] = None
    model.reset()

    # ring_rst_n in each cycle of a ring write
    for offset in range(0, 22):
        address = 0x80A0 + offset
        new = 0x6600 + offset
        case.emit(OP_ARM, TRIGGER_RING_FRAME, arg=RESET_RING, data=(4 << 16) | offset)
        case.ring_write(address, new, EITHER | MAY_BE_LOST, perform=False)
        case.ring_read(address, EITHER | MAY_BE_LOST | AFTER_RING_RESET)
        case.ring_sync()
        case.ring_read(address, WRITTEN, value=new, mask=0xFFFF)
        case.ring_sync()
        model.train[address & 0xFF] = None

    # rst_n and trst_n in each cycle of an MBIST request
    case.ring_write(m.REG_CONTROL, 0)
    case.ring_sync()
    # The request rises one tck after Update-DR is entered, about seven core
    # cycles, and crosses in the five after that.
    for reset, offsets in ((RESET_CORE, range(0, 16)), (RESET_TAP, (0, 1, 2))):
        for offset in offsets:
            length_cycles = 4 if reset == RESET_CORE else 2
            case.emit(OP_ARM, TRIGGER_TAP_UPDATE, arg=reset, data=(length_cycles << 16) | offset)
            case.emit(OP_TAP_IDLE)
            case.tap_ir(IR_MBIST_CTRL)
            case.tap_dr(1, 1, 0, 0)
            case.tap_sync(2)
            case.emit(OP_MBIST, 2)
            case.tap_sync(20)

            # a second look, since a trst_n late in the sweep can cut the first one short
            case.emit(OP_MBIST, 2)
            case.tap_sync(20)
    # MBIST_STATUS cleared by rst_n
    case.emit(OP_TAP_IDLE)
    case.tap_ir(IR_MBIST_CTRL)
    case.tap_dr(1, 1, 0, 0)
    case.tap_sync(2)
    case.emit(OP_MBIST, 2)
    case.tap_sync(20)
    case.emit(OP_RESET, RESET_CORE, position=(0, 8), data=4)
    case.quiet(300)
    case.tap_ir(IR_MBIST_STATUS)
    case.tap_dr(32, 0, 0x10, 0x1FFFFFFF)
    case.tap_sync(2)
    model.reset()
    model.train = [None] * m.MEMORY_WORDS

    # rst_n during a run
    case.tap_ir(IR_MBIST_CTRL)
    case.tap_dr(1, 1, 0, 0)
    case.tap_sync(2)
    case.quiet(1000)
    case.emit(OP_RESET, RESET_CORE, position=(0, 8), data=4)
    case.quiet(300)
    case.tap_ir(IR_MBIST_STATUS)
    case.tap_dr(32, 0, 0x10, 0x1FFFFFFF)
    case.tap_sync(2)

    # trst_n during a run
    case.tap_ir(IR_MBIST_CTRL)
    case.tap_dr(1, 1, 0, 0)
    case.tap_sync(2)
    case.quiet(1000)
    case.emit(OP_RESET, RESET_TAP, position=(0, 8), data=2 << 32)
    case.quiet(100)
    case.emit(OP_MBIST, 2)
    case.tap_dr(32, 0, 0x16, 0x7FFF)
    case.tap_sync(24)

    # ring and TAP during a long rst_n
    case.emit(OP_RESET, RESET_CORE, position=(0, 8), data=1500)
    case.quiet(20)
    case.ring_read(m.REG_ID, NOT_DONE)
    case.emit(OP_RING_IDLE, arg=20)
    case.ring_write(0x8010, 0x1111, NOT_DONE)
    case.tap_ir(IR_IDCODE)
    case.tap_dr(32, 0, IDCODE)
    case.tap_sync(2)
    case.ring_sync()
    case.quiet(1500)
    model.reset()

    # cold burst afterwards
    case.configure(**settings)
    case.ring_sync()
    case.strobe(5, (0, 8))
    case.beats(burst_words(), (0, 8))
    case.finish()
    return case


# DR-09 and SR-2: derotator saturation, taps, weights and loop state at their
# limits, the cached copy's rounding at the limit
def run_corners():
    case = Case("corners", 909, "derotator and tap saturation, cache rounding, 16-QAM")
    length = 40
    case.prologue()
    case.calibrate()
    model = case.model
    case.configure(enable=0, mu=0, muc=0, burst_len=length, train_len=length,
                   gains=(31, 63, 31), train_loaded=True)

    # DR-09: full-scale samples over every phase
    corners = [(127, 127), (-128, 127), (-128, -128), (127, -128), (96, 96), (-96, 96)]
    references = [reference_word(complex(0.5, -0.5)) for _ in range(length)]
    case.write_references(references)
    sweep = to_loop_state(theta=0, freq=(1 << 40) // 37, drift=0, weight=512)
    for b in range(4):
        base = 0x9000 + 0x1000 * b
        for i, word in enumerate(sweep):
            case.ring_write(base + m.loop_address(8) + i, word)
        for k in range(16):
            case.ring_write(base + m.cache_address(8, k), (128 << 12) if k == 8 else 0)

    # SR-2: taps and weights at their limits, deep fade on branch 1
    limits = [(0x7FF, 0x800), (0x800, 0x7FF)]
    weights = [4095, 0, 4095, 3000]
    states = [to_loop_state(theta=0x7FFFFF, freq=(1 << 39) - 8, drift=(1 << 23) - 4, weight=weights[0]),
              to_loop_state(theta=0, freq=-(1 << 39) + 8, drift=-(1 << 23) + 4, weight=weights[1]),
              to_loop_state(theta=0x400000, freq=0, drift=0, weight=weights[2]),
              to_loop_state(theta=0x123456, freq=12345, drift=-77, weight=weights[3])]
    for b in range(4):
        base = 0x9000 + 0x1000 * b
        for i, word in enumerate(states[b]):
            case.ring_write(base + m.loop_address(9) + i, word)
        for k in range(16):
            high, low = limits[(k + b) % 2]
            case.ring_write(base + m.cache_address(9, k), (high << 12) | low)
    case.ring_write(m.REG_CACHE_VALID, (1 << 8) | (1 << 9))
    case.ring_write(m.REG_CONTROL, m.control_value(1, 0, 0, 0))
    case.ring_sync()

    rng = case.rng
    words = []
    for i in range(2 * length):
        words.append(m.sample_word([corners[(i + b) % len(corners)] for b in range(4)]))
    case.strobe(8, (0, 8))
    case.beats(words, (0, 8))
    derotated = case.model.finished[-1].history
    require(any(abs(v) == 127 for branch in derotated for s in branch for v in s),
            "corner samples never reach the derotator limit")

    fade = []
    for i in range(2 * length):
        samples = []
        for b in range(4):
            if b == 1:
                samples.append((rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))))
            else:
                samples.append((rng.choice((-127, 127)), rng.choice((-128, 127))))
        fade.append(m.sample_word(samples))
    case.drain()
    case.strobe(9, (0, 8))
    case.beats(fade, (0, 8))
    limit_burst = case.model.finished[-1]
    seen = set()
    for r in limit_burst.records:
        for value in r["y"] + r["e"]:
            seen.add(value)
    require(32767 in seen or -32768 in seen, "output never saturates in the limit burst")
    require(any(abs(w) in (0, 4095) for w in limit_burst.weights), "weights never reach a limit")
    case.drain()
    case.read_status(busy=False)
    for b in range(4):
        base = 0x9000 + 0x1000 * b
        for k in (0, 1, 8, 15):
            case.ring_memory_check(base + k)
            case.ring_memory_check(base + m.cache_address(9, k))
        for i in range(4):
            case.ring_memory_check(base + m.loop_address(9) + i)
            case.ring_memory_check(base + m.loop_address(8) + i)
    case.ring_sync()

    # 16-QAM from the cold state
    qam = Remote(rng, qam16=True, noise=0.004, echo=0.1, doppler=(3e-5, 0))
    words, refs, sent = qam.burst(120, 240)
    case.ring_write(m.REG_BURST, m.burst_value(120, 64))
    case.ring_write(m.REG_LOOP, m.loop_value(5, 26, 31))
    case.ring_write(m.REG_CONTROL, m.control_value(1, 1, 2, 4))
    case.write_references(refs[:64])
    case.ring_sync()
    case.strobe(10, (0, 8))
    case.beats(words, (0, 8))
    right, total = decided_right(case.model.finished[-1], sent, 64)
    require(right >= total - 4, "16-QAM corner burst decides badly (%d of %d)" % (right, total))
    case.finish()
    return case


def to_loop_state(theta, freq, drift, weight):
    nco = m.Nco(theta, freq, drift)
    return m.loop_words(nco, weight)


def grade_case(lanes, revision=m.GRADE_REVISION):
    if revision == m.GRADE_REVISION:
        case = Case("grade_lanes%d" % lanes, 1100 + lanes,
                    "GRADE of the %d-lane grade, its writes and its unmapped neighbours" % lanes, lanes)
    else:
        case = Case("grade_rev%d_lanes%d" % (revision, lanes), 1100 + 100 * revision + lanes,
                    "GRADE of the %d-lane grade at revision %d, its writes and its unmapped neighbours"
                    % (lanes, revision), lanes, revision)
    model = case.model
    case.prologue()

    # value after reset
    case.ring_read(m.REG_GRADE)
    case.ring_sync()

    # Every register is given a value other than its reset value and a
    # refused strobe sets STATUS.strobe_refused, so that a GRADE write that
    # reaches another register shows in its read. Registers with a gated
    # clock are written before they are read, since a reset held from time 0
    # gives them no edge in a two-state simulator.
    case.ring_write(m.REG_CONTROL, m.control_value(enable=0, qam16=1, mu=5, muc=9))
    case.ring_write(m.REG_BURST, m.burst_value(100, 20))
    case.ring_write(m.REG_LOOP, m.loop_value(3, 17, 9))
    case.ring_write(m.REG_DESKEW, m.deskew_value((1, 2, 3, 4)))
    case.ring_write(m.REG_CACHE_VALID, 0x5A5)
    case.ring_sync()
    case.strobe(0, (0, 8))
    case.read_status(busy=False)
    case.ring_sync()

    # writes answered done and ignored
    for pattern in (0xFFFFFFFF, 0x12345678, 0x00000000):
        case.ring_write(m.REG_GRADE, pattern)
        case.ring_read(m.REG_GRADE)
    case.ring_sync()
    for address in range(m.REG_ID, m.REG_SYMBOLS + 1):
        if address == m.REG_STATUS:
            case.read_status(busy=False)
        else:
            case.ring_read(address)
    case.ring_sync()

    # unmapped neighbours
    neighbours = list(range(0x0008, m.REG_GRADE)) + [0x0010, 0x001F]
    for bit in range(4, 16):
        address = m.REG_GRADE | (1 << bit)
        if not model.mapped(address) and address not in neighbours:
            neighbours.append(address)
    for address in neighbours:
        require(not model.mapped(address), "neighbour 0x%04x of GRADE is mapped" % address)
        case.ring_read(address, NOT_DONE)
        case.ring_write(address, 0xFFFFFFFF, NOT_DONE)
    case.ring_sync()

    # 0x800F differs from GRADE in bit 15 alone and is a word of u_train, so
    # it must keep its memory word.
    trained = m.REG_GRADE | 0x8000
    require(model.mapped(trained), "0x%04x is not a memory word" % trained)
    case.ring_write(trained, 0xA55A)
    case.ring_read(trained)
    case.ring_sync()

    # registers around GRADE still answer
    case.ring_write(m.REG_CONTROL, m.control_value(enable=0, mu=10, muc=3))
    case.ring_read(m.REG_CONTROL)
    case.ring_read(m.REG_ID)
    case.ring_read(m.REG_SYMBOLS)
    case.ring_read(m.REG_GRADE)
    case.ring_sync()

    # ring reset while the core takes a write, mended from revision 2
    if revision >= 2:
        import case_ring_hold
        case_ring_hold.held_word_section(case)

    # accesses in core reset
    case.emit(OP_RESET, RESET_CORE, data=4000)
    case.quiet(20)
    case.ring_read(m.REG_GRADE, NOT_DONE)
    case.ring_write(m.REG_GRADE, 0xFFFFFFFF, NOT_DONE)
    case.ring_sync()
    case.quiet(4000)
    model.reset()
    case.ring_read(m.REG_GRADE)
    case.ring_read(m.REG_CONTROL)
    case.finish(extra_reads=[m.REG_GRADE], drain=False)
    return case


# Release 1.5: GRADE reads the lane count, T and the change revision
def run_grade_lanes4():
    return grade_case(4)


def run_grade_lanes6():
    return grade_case(6)


# Release 1.6: the eight-lane derivative
def run_grade_lanes8():
    return grade_case(8)


# Parts of the ring-hold metal change, whose GRADE reads revision 2
def run_grade_rev2_lanes4():
    return grade_case(4, 2)


def run_grade_rev2_lanes6():
    return grade_case(6, 2)


def run_grade_rev2_lanes8():
    return grade_case(8, 2)


# The constellation levels of the other cases quantize to even bytes, so the
# lowest bit of a training reference never reaches a decision there. This
# burst trains against references with both bytes odd at every symbol.
def run_train_lsb():
    case = Case("train_lsb", 1300, "training references with the lowest bit of each byte set")
    train_lsb_burst(case)
    case.finish()
    return case


def train_lsb_burst(case):
    deskew = (1, 0, 4, 2)
    length = 40
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=3, muc=3, burst_len=length, train_len=length,
                   gains=(5, 26, 31), deskew=deskew, train_loaded=True)
    remote = Remote(case.rng, deskew=deskew, noise=0.004)
    words, references, _ = remote.burst(length, 2 * length + max(deskew))
    case.write_references([word | 0x0101 for word in references])
    case.ring_sync()
    case.strobe(2, (0, 8))
    case.beats(words, (0, 8))


# ------------------------------------------------------------------------------
# Raw-beat queue at its limits
# ------------------------------------------------------------------------------

LIMITS_SYMBOLS = 6


def bucket_positions(start, half, extra=False):
    """Beats from a strobe at the input rate's highest burstiness: two tokens
    at the strobe and the next token one cycle after it. With extra, one beat
    more than the rate allows, in the cycle between the first three."""
    a, b = start
    first = [(a, b), (a, b + 1)] + ([(a, b + 2)] if extra else []) + [(a, b + 3)]
    return first + [(a + k, b + 1 + half) for k in range(4 * LIMITS_SYMBOLS)]


def limits_burst(section, remote, start, source, extra=False):
    """A burst strobed at start with beats on the bucket's positions,
    sent until its samples are complete; returns the last beat's position."""
    case = section.case
    words = source.burst(LIMITS_SYMBOLS, 4 * LIMITS_SYMBOLS)[0]
    positions = bucket_positions(start, section.half, extra)
    section.strobe(remote, positions[0], words[0])
    burst = case.model.current
    index = 1
    while not burst.complete():
        section.beat(words[index], positions[index])
        index += 1
    return positions[index - 1]


def close_section(case, section, name):
    section.queue.settle()
    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_sync()
    case.sections.append((name, section))


def limits_case(lanes, cold_load=None, name=None, seed=None):
    """The raw-beat queue at the limits of the input rate and the guard.

    idle: a cold burst whose strobe finds the sequencer idle, its beats at
    the rate's highest burstiness. beyond: the same with one beat more than
    the rate allows. guard: a burst strobed at exactly G = T + 58 after the
    last beat of a burst sent the same way, which finds the sequencer still
    busy. rule: the same at the guard that the interface sets, which finds
    it idle. Both remotes of the guard sections take the load that releases
    its beats later, which is the cold load where it holds them and the warm
    load where it does not.
    """
    cold_load = cold_load or m.cold_load_of(lanes)
    name = name or "limits_lanes%d" % lanes
    title = "raw-beat queue at the input rate's limits, idle and at both guards"
    if lanes == 8:
        case = Case(name, seed or 1300, title + ", after training with odd references", lanes)
        train_lsb_burst(case)
        case.drain()
        case.read_status(busy=False)
        case.ring_sync()
    else:
        case = Case(name, seed or 1400 + lanes, title, lanes)
        case.prologue()
        case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=LIMITS_SYMBOLS, train_len=0,
                   gains=(5, 26, 31), train_loaded=True)
    case.ring_sync()

    # idle
    section = TimedSection(case, cold_load)
    limits_burst(section, 3, (0, 8), Remote(case.rng, noise=0.006))
    close_section(case, section, "idle")

    # one beat beyond the rate
    section = TimedSection(case, cold_load)
    limits_burst(section, 4, (0, 8), Remote(case.rng, noise=0.006), extra=True)
    close_section(case, section, "beyond")

    # remotes of the guard sections made warm
    if cold_load == m.COLD_LOAD_EARLY:
        for remote in (5, 6, 7, 8):
            words = Remote(case.rng, noise=0.006).burst(LIMITS_SYMBOLS, 2 * LIMITS_SYMBOLS)[0]
            case.strobe(remote, (0, 8))
            case.beats(words, (0, 8))
            case.drain()
        case.ring_sync()

    # strobe at the guard
    section = TimedSection(case, cold_load)
    last = limits_burst(section, 5, (0, 8), Remote(case.rng, noise=0.006))
    limits_burst(section, 6, (last[0] + 2, last[1] + GUARD_G0), Remote(case.rng, noise=0.006))
    close_section(case, section, "guard")

    # strobe at the guard of the interface's rule, which finds the sequencer
    # idle after the same burst
    period = m.symbol_cycles(lanes)
    rule = m.guard_cycles(lanes, cold_load) - 3 * period // 2
    section = TimedSection(case, cold_load)
    last = limits_burst(section, 7, (0, 8), Remote(case.rng, noise=0.006))
    limits_burst(section, 8, (last[0] + 3, last[1] + rule), Remote(case.rng, noise=0.006))
    close_section(case, section, "rule")

    try:
        import case_extras
    except ImportError:
        case_extras = None
    if case_extras is not None:
        case_extras.append_checks(case, lanes)
    case.finish()
    return case


def run_limits_lanes4():
    return limits_case(4)


def run_limits_lanes6():
    return limits_case(6)


def run_limits_lanes8():
    return limits_case(8)


# The held-word section alone, at six lanes, which the release 1.5 RTL must
# fail and revision 2 pass
def run_held_word():
    import case_ring_hold
    case = Case("held_word", 1801, "ring reset in the bus_req cycle of ring writes", 6)
    case.prologue()
    case.calibrate()
    case_ring_hold.held_word_section(case)
    case.finish()
    return case


# Strobes at every offset into a load, which cancel it
def load_cancel_case(lanes):
    import case_seq
    return case_seq.cancel_case(Case("load_cancel_lanes%d" % lanes, 4200 + lanes,
                                     "a strobe at every offset into a warm and a cold load", lanes))


def run_load_cancel_lanes4():
    return load_cancel_case(4)


def run_load_cancel_lanes6():
    return load_cancel_case(6)


def run_load_cancel_lanes8():
    return load_cancel_case(8)


# Runs cut short, ended by a strobe after a silence or going on after it
def run_end_case(lanes):
    import case_seq
    return case_seq.run_end_case(Case("run_end_lanes%d" % lanes, 4210 + lanes,
                                      "runs ended by a strobe after a silence, and runs that go on", lanes))


def run_run_end_lanes4():
    return run_end_case(4)


def run_run_end_lanes6():
    return run_end_case(6)


def run_run_end_lanes8():
    return run_end_case(8)


RUNS = [run_workload, run_mbist, run_doppler, run_edges, run_guard, run_overrun,
        run_ring, run_resets, run_corners, run_mbist_fault, run_grade_lanes4, run_grade_lanes6,
        run_grade_lanes8, run_grade_rev2_lanes4, run_grade_rev2_lanes6, run_grade_rev2_lanes8,
        run_train_lsb, run_limits_lanes4, run_limits_lanes6, run_limits_lanes8, run_held_word,
        run_load_cancel_lanes4, run_load_cancel_lanes6, run_load_cancel_lanes8,
        run_run_end_lanes4, run_run_end_lanes6, run_run_end_lanes8]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in RUNS:
        name = build.__name__[4:]
        if args.runs and name not in args.runs:
            continue
        case = build()
        case.write(args.out)
        print("%-12s %6d records %6d words  about %d cycles"
              % (case.name, len(case.script), len(case.expect), case.clock_estimate))
        for part, section in case.sections:
            lost = section.dropped()
            print("%-12s   %-7s queue peak %d, lost %s"
                  % ("", part, section.queue.peak(),
                     ", ".join("burst %d beat %d" % beat for beat in lost) or "none"))


if __name__ == "__main__":
    main()
