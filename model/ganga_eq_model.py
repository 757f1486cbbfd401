# ==============================================================================
# ganga_eq_model.py      Bit-exact reference model of ganga_eq
# ==============================================================================

import math

BRANCHES = 4
LANES = 4
TAPS = 16
MEMORY_WORDS = 256
QUEUE_WORDS = 256

# ------------------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------------------


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat127(value):
    return max(-127, min(127, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ------------------------------------------------------------------------------
# Sine table
# ------------------------------------------------------------------------------

QUARTER = [math.floor(511 * math.sin(2 * math.pi * m / 1024) + 0.5)
           for m in range(257)]


def sine(index):
    quadrant = (index >> 8) & 3
    m = index & 255
    if quadrant == 0:
        return QUARTER[m]
    if quadrant == 1:
        return QUARTER[256 - m]
    if quadrant == 2:
        return -QUARTER[m]
    return -QUARTER[256 - m]


def cosine(index):
    return sine((index + 256) % 1024)


# ------------------------------------------------------------------------------
# Derotator and loop filter
# ------------------------------------------------------------------------------


class Nco:

    def __init__(self, theta=0, freq=0, drift=0):
        self.theta = theta
        self.freq = freq
        self.drift = drift

    def derotate(self, xi, xq):
        index = self.theta >> 14
        c = cosine(index)
        s = sine(index)
        vi = sat127((xi * c + xq * s + 256) >> 9)
        vq = sat127((xq * c - xi * s + 256) >> 9)
        self.theta = (self.theta + ((self.freq >> 16) & 0xFFFFFF)) & 0xFFFFFF
        return vi, vq

    def update(self, phase_error, gains):
        gain_phase, gain_freq, gain_drift = gains
        self.drift = sat(self.drift + ((phase_error << 12) >> gain_drift), 24)
        self.freq = sat(self.freq + self.drift
                        + ((phase_error << 28) >> gain_freq), 40)
        step = ((phase_error << 12) >> gain_phase) & 0xFFFFFF
        self.theta = (self.theta + step) & 0xFFFFFF


# ------------------------------------------------------------------------------
# Equalizer and combiner arithmetic
# ------------------------------------------------------------------------------


def filter_output(taps, window):
    acc_i = 0
    acc_q = 0
    for (wi, wq), (xi, xq) in zip(taps, window):
        acc_i += wi * xi - wq * xq
        acc_q += wi * xq + wq * xi
    return sat((acc_i + 64) >> 7, 16), sat((acc_q + 64) >> 7, 16)


def tap_update(taps, error, window, mu):
    ei, eq = error
    shift = 7 + mu
    bias = 1 << (6 + mu)
    updated = []
    for (wi, wq), (xi, xq) in zip(taps, window):
        di = (ei * xi + eq * xq + bias) >> shift
        dq = (eq * xi - ei * xq + bias) >> shift
        updated.append((sat(wi + di, 16), sat(wq + dq, 16)))
    return updated


def combine(weights, outputs):
    acc_i = sum(c * z[0] for c, z in zip(weights, outputs))
    acc_q = sum(c * z[1] for c, z in zip(weights, outputs))
    return sat((acc_i + 1024) >> 11, 16), sat((acc_q + 1024) >> 11, 16)


def slice_axis(value, qam16):
    if not qam16:
        return 1024 if value >= 0 else -1024
    if value < -1024:
        return -1536
    if value < 0:
        return -512
    if value < 1024:
        return 512
    return 1536


def decide(y, qam16):
    return slice_axis(y[0], qam16), slice_axis(y[1], qam16)


def symbol_error(decision, y):
    return sat(decision[0] - y[0], 12), sat(decision[1] - y[1], 12)


def branch_error(weight, error):
    return (sat((weight * error[0] + 1024) >> 11, 12),
            sat((weight * error[1] + 1024) >> 11, 12))


def phase_error(z, decision):
    return sat((z[1] * decision[0] - z[0] * decision[1] + 1024) >> 11, 12)


def weight_update(weight, error, z, muc):
    step = (error[0] * z[0] + error[1] * z[1] + (1 << (10 + muc))) >> (11 + muc)
    return min(4095, max(0, weight + step))


def soft_value(y):
    return sat((y[0] + 2) >> 2, 12), sat((y[1] + 2) >> 2, 12)


def cache_tap(w):
    return sat((w + 8) >> 4, 12)


def training_decision(word):
    return (to_signed(word >> 8, 8) * 16, to_signed(word, 8) * 16)


# ------------------------------------------------------------------------------
# Words
# ------------------------------------------------------------------------------

GAP = 1 << 31
TRAINING = 1 << 30
LAST = 1 << 29
FIRST = 1 << 28


def soft_word(remote, soft, training, first, last, gap=False):
    word = (remote & 0xF) << 24
    word |= to_unsigned(soft[0], 12) << 12
    word |= to_unsigned(soft[1], 12)
    if training:
        word |= TRAINING
    if first:
        word |= FIRST
    if last:
        word |= LAST
    if gap:
        word |= GAP
    return word


def sample_word(samples):
    word = 0
    for b, (xi, xq) in enumerate(samples):
        word |= ((to_unsigned(xi, 8) << 8) | to_unsigned(xq, 8)) << (16 * b)
    return word


def split_sample_word(word):
    samples = []
    for b in range(BRANCHES):
        lane = (word >> (16 * b)) & 0xFFFF
        samples.append((to_signed(lane >> 8, 8), to_signed(lane, 8)))
    return samples


def tap_word(tap):
    return (to_unsigned(tap[0], 16) << 16) | to_unsigned(tap[1], 16)


def cache_word(tap):
    return (to_unsigned(cache_tap(tap[0]), 12) << 12) | to_unsigned(cache_tap(tap[1]), 12)


def loop_words(nco, weight):
    freq = to_unsigned(nco.freq, 40)
    return [freq >> 8,
            ((freq & 0xFF) << 24) | to_unsigned(nco.drift, 24),
            nco.theta,
            weight]


def cache_address(remote, k):
    return 16 + 16 * remote + k


def loop_address(remote):
    return 208 + 4 * remote


def entry_owner(word):
    """Remote whose cached taps or loop state hold this tap-memory word."""
    if 16 <= word < 208:
        return (word - 16) // 16
    if word >= 208:
        return (word - 208) // 4
    return None


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

ID_VALUE = 0x47450001

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_BURST = 0x0002
REG_LOOP = 0x0003
REG_DESKEW = 0x0004
REG_STATUS = 0x0005
REG_CACHE_VALID = 0x0006
REG_SYMBOLS = 0x0007
REG_GRADE = 0x000F

GRADE_REVISION = 3

INPUT_OVERRUN = 1 << 0
STROBE_IN_LOAD = 1 << 1
STROBE_IN_RUN = 1 << 2
STROBE_IN_WRITEBACK = 1 << 3
INVALID_ID = 1 << 4
STROBE_REPLACED = 1 << 5
FIFO_OVERFLOW = 1 << 6
STROBE_REFUSED = 1 << 7
TRAIN_RELOAD = 1 << 8
BUSY = 1 << 9
MBIST = 1 << 10

STICKY = 0xFF

MEMORY_BASES = {0x8000: "train", 0x9000: 0, 0xA000: 1, 0xB000: 2, 0xC000: 3}


class BurstConfig:

    def __init__(self, control, burst, loop, deskew):
        self.qam16 = (control >> 1) & 1
        self.mu = (control >> 4) & 0xF
        self.muc = (control >> 8) & 0xF
        self.burst_len = (burst & 0xFFF) or 1
        self.train_len = min((burst >> 16) & 0x1FF, 256)
        self.gains = (loop & 0x1F, (loop >> 8) & 0x3F, (loop >> 16) & 0x1F)
        self.deskew = [(deskew >> (8 * b)) & 0x1F for b in range(BRANCHES)]
        self.dmax = max(self.deskew)


def symbol_cycles(lanes):
    return -(-128 // lanes) + 4


def grade_value(lanes, revision=GRADE_REVISION):
    return (lanes & 0xF) | (symbol_cycles(lanes) << 8) | (revision << 16)


def control_value(enable=0, qam16=0, mu=0, muc=0, train_loaded=0):
    return enable | (qam16 << 1) | (train_loaded << 2) | (mu << 4) | (muc << 8)


def burst_value(burst_len, train_len):
    return (burst_len & 0xFFF) | ((train_len & 0x1FF) << 16)


def loop_value(gain_phase, gain_freq, gain_drift):
    return (gain_phase & 0x1F) | ((gain_freq & 0x3F) << 8) | ((gain_drift & 0x1F) << 16)


def deskew_value(deskew):
    return sum((d & 0x1F) << (8 * b) for b, d in enumerate(deskew))


# ------------------------------------------------------------------------------
# Burst
# ------------------------------------------------------------------------------


class Burst:

    def __init__(self, remote, config, memories, valid, train):
        self.remote = remote
        self.config = config
        self.train = train
        self.cold = not valid
        self.ncos = []
        self.weights = []
        self.taps = []
        for b in range(BRANCHES):
            memory = memories[b]
            if valid:
                base = loop_address(remote)
                words = [memory[base + i] for i in range(4)]
                if None in words:
                    raise ValueError("load of remote %d reads an unknown loop word" % remote)
                freq = to_signed((words[0] << 8) | (words[1] >> 24), 40)
                drift = to_signed(words[1], 24)
                self.ncos.append(Nco(words[2] & 0xFFFFFF, freq, drift))
                self.weights.append(words[3] & 0xFFF)
                taps = []
                for k in range(TAPS):
                    word = memory[cache_address(remote, k)]
                    if word is None:
                        raise ValueError("load of remote %d reads an unknown cache word" % remote)
                    taps.append((16 * to_signed(word >> 12, 12), 16 * to_signed(word, 12)))
                self.taps.append(taps)
            else:
                self.ncos.append(Nco())
                self.weights.append(512)
                self.taps.append([(2048, 0) if k == 8 else (0, 0) for k in range(TAPS)])
        self.history = [[] for _ in range(BRANCHES)]
        self.errors = [[(0, 0), (0, 0)] for _ in range(BRANCHES)]
        self.phase_errors = []
        self.kept = 0
        self.symbols = 0
        self.updates_applied = 0
        self.records = []

    def needed(self):
        return 2 * self.config.burst_len + self.config.dmax

    def complete(self):
        return self.kept >= self.needed()

    def sample(self, b, index):
        if index < 0:
            return (0, 0)
        return self.history[b][index]

    def apply_update(self, n):
        for b in range(BRANCHES):
            self.ncos[b].update(self.phase_errors[n][b], self.config.gains)
        self.updates_applied = n + 1

    def beat(self, samples):
        config = self.config
        j = self.kept
        offset = j - 9 - config.dmax
        if offset >= 0 and offset % 2 == 0:
            n = offset // 2
            if n < self.symbols:
                self.apply_update(n)
        for b in range(BRANCHES):
            self.history[b].append(self.ncos[b].derotate(*samples[b]))
        self.kept += 1
        words = []
        while (self.symbols < config.burst_len
               and 2 * self.symbols + 1 + config.dmax <= self.kept - 1):
            words.extend(self.run_symbol())
        return words

    def run_symbol(self):
        config = self.config
        n = self.symbols
        outputs = []
        update_windows = []
        for b in range(BRANCHES):
            p = 2 * n + 1 + config.deskew[b]
            window = [self.sample(b, p - k) for k in range(TAPS)]
            update_windows.append([self.sample(b, p - 4 - k) for k in range(TAPS)])
            outputs.append(filter_output(self.taps[b], window))
        y = combine(self.weights, outputs)
        training = n < config.train_len
        if training:
            reference = self.train[n]
            if reference is None:
                raise ValueError("training reference %d is unknown" % n)
            d = training_decision(reference)
        else:
            d = decide(y, config.qam16)
        e = symbol_error(d, y)
        phases = []
        for b in range(BRANCHES):
            delayed = self.errors[b][1]
            self.taps[b] = tap_update(self.taps[b], delayed, update_windows[b], config.mu)
            current = branch_error(self.weights[b], e)
            self.errors[b] = [current, self.errors[b][0]]
            phases.append(phase_error(outputs[b], d))
            self.weights[b] = weight_update(self.weights[b], e, outputs[b], config.muc)
        self.phase_errors.append(phases)
        self.records.append({"y": y, "d": d, "e": e, "z": outputs, "phi": phases})
        self.symbols += 1
        last = n == config.burst_len - 1
        return [soft_word(self.remote, soft_value(y), training, n == 0, last)]

    def finish(self, memories):
        for n in range(self.updates_applied, self.symbols):
            self.apply_update(n)
        for b in range(BRANCHES):
            memory = memories[b]
            for k in range(TAPS):
                memory[k] = tap_word(self.taps[b][k])
                memory[cache_address(self.remote, k)] = cache_word(self.taps[b][k])
            for i, word in enumerate(loop_words(self.ncos[b], self.weights[b])):
                memory[loop_address(self.remote) + i] = word


# ------------------------------------------------------------------------------
# Output queue
# ------------------------------------------------------------------------------


class OutputQueue:

    def __init__(self):
        self.held = 0
        self.gap = False
        self.delivered = []
        self.dropped = 0
        self.queued = 0

    def push(self, word):
        last = bool(word & LAST)
        if self.held >= QUEUE_WORDS or (self.held == QUEUE_WORDS - 1 and not last):
            self.gap = True
            self.dropped += 1
            return False
        if self.gap:
            word |= GAP
            self.gap = False
        self.delivered.append(word)
        self.held += 1
        self.queued += 1
        return True

    def drain(self):
        self.held = 0


# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------


class GangaEq:

    def __init__(self, lanes=LANES, revision=GRADE_REVISION):
        if not 4 <= lanes <= 8:
            raise ValueError("no grade has %d lanes" % lanes)
        self.lanes = lanes
        self.revision = revision
        self.train = [None] * MEMORY_WORDS
        self.tapm = [[None] * MEMORY_WORDS for _ in range(BRANCHES)]
        self.queue = OutputQueue()
        self.drain_always = True
        self.finished = []
        self.reset()

    # reset and MBIST

    def reset(self):
        self.control = 0
        self.burst = 0
        self.loop = 0
        self.deskew = 0
        self.flags = 0
        self.either = 0
        self.loose = 0
        self.train_reload = True
        self.cache_valid = 0
        self.symbols_queued = 0
        self.current = None
        self.mbist_running = False
        self.queue.held = 0
        self.queue.gap = False

    def mbist(self):
        if self.current is not None and not self.current.complete():
            raise ValueError("MBIST with a burst open")
        self.current = None
        self.train = [None] * MEMORY_WORDS
        self.tapm = [[None] * MEMORY_WORDS for _ in range(BRANCHES)]
        self.cache_valid = 0
        self.train_reload = True
        self.queue.held = 0
        self.queue.gap = False

    # registers

    def busy(self):
        return self.current is not None and not self.current.complete()

    def status(self):
        value = self.flags
        if self.train_reload:
            value |= TRAIN_RELOAD
        if self.busy():
            value |= BUSY
        return value

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control & 0xFF3
        if address == REG_BURST:
            return ((self.burst & 0xFFF) or 1) | (self.burst & 0x1FF0000)
        if address == REG_LOOP:
            return self.loop & 0x1F3F1F
        if address == REG_DESKEW:
            return self.deskew & 0x1F1F1F1F
        if address == REG_STATUS:
            return self.status()
        if address == REG_CACHE_VALID:
            return self.cache_valid
        if address == REG_SYMBOLS:
            return self.symbols_queued & 0xFFFFFFFF
        if address == REG_GRADE:
            return grade_value(self.lanes, self.revision)
        memory, word = self.memory_of(address)
        if memory is None:
            return None
        value = memory[word]
        return value

    def memory_of(self, address):
        base = address & 0xFF00
        if base not in MEMORY_BASES:
            return None, None
        target = MEMORY_BASES[base]
        if target == "train":
            return self.train, address & 0xFF
        return self.tapm[target], address & 0xFF

    def mapped(self, address):
        if address < 0x8000:
            return address <= REG_SYMBOLS or address == REG_GRADE
        return self.memory_of(address)[0] is not None

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.control = data & 0xFF3
            if data & 4:
                self.train_reload = False
        elif address == REG_BURST:
            self.burst = data & 0x1FF0FFF
        elif address == REG_LOOP:
            self.loop = data & 0x1F3F1F
        elif address == REG_DESKEW:
            self.deskew = data & 0x1F1F1F1F
        elif address == REG_STATUS:
            self.flags &= ~(data & STICKY)
            self.either &= ~(data & STICKY)
            self.loose &= ~(data & STICKY)
        elif address == REG_CACHE_VALID:
            self.cache_valid = data & 0xFFF
        elif address >= 0x8000:
            memory, word = self.memory_of(address)
            if memory is self.train:
                memory[word] = data & 0xFFFF
            elif memory is not None:
                memory[word] = data
                remote = entry_owner(word)
                if remote is not None:
                    self.cache_valid &= ~(1 << remote)

    # flags

    def flag(self, bit):
        self.flags |= bit

    # stream

    def emit(self, words):
        for word in words:
            if self.queue.push(word):
                self.symbols_queued += 1
            else:
                self.flag(FIFO_OVERFLOW)
            if self.drain_always:
                self.queue.drain()

    def close_current(self):
        burst = self.current
        self.current = None
        if burst is None:
            return
        burst.finish(self.tapm)
        self.finished.append(burst)
        self.cache_valid |= 1 << burst.remote

    def open_burst(self, remote):
        config = BurstConfig(self.control, self.burst, self.loop, self.deskew)
        valid = bool(self.cache_valid & (1 << remote))
        self.current = Burst(remote, config, self.tapm, valid, self.train)
        for b in range(BRANCHES):
            for k in range(TAPS):
                self.tapm[b][k] = tap_word(self.current.taps[b][k])

    def strobe(self, remote, state="idle"):
        """Apply a strobe; state is the sequencer state that its timing puts it in.

        The state is one of idle, load, run, tail (after the burst's last sample
        and before idle, so strobe_in_run or strobe_in_writeback), writeback or
        pending (a strobe already waits, so the new one replaces it).
        """
        if state not in ("idle", "load", "run", "tail", "writeback", "pending"):
            raise ValueError("unknown strobe state %s" % state)
        enabled = self.control & 1
        if not enabled or self.mbist_running or self.train_reload:
            self.flag(STROBE_REFUSED)
            return "refused"
        burst = self.current
        open_run = burst is not None and not burst.complete()
        if open_run and state not in ("run", "load", "pending"):
            raise ValueError("strobe marked %s finds a run still taking samples" % state)
        if state == "run" and not open_run:
            raise ValueError("strobe marked run finds no run taking samples")
        if state in ("load", "pending"):
            self.current = None
            if state == "load":
                for b in range(BRANCHES):
                    for k in range(TAPS):
                        self.tapm[b][k] = None
        elif state == "run":
            self.close_current()
        if remote > 11:
            self.flag(INVALID_ID)
            self.current = None
            return "invalid"
        if state == "pending":
            self.flag(STROBE_REPLACED)
        elif state == "load":
            self.flag(STROBE_IN_LOAD)
        elif state == "run":
            self.flag(STROBE_IN_RUN)
        elif state == "tail":
            self.either |= STROBE_IN_RUN | STROBE_IN_WRITEBACK
        elif state == "writeback":
            self.flag(STROBE_IN_WRITEBACK)
        self.open_burst(remote)
        return "accepted"

    def beat(self, word):
        burst = self.current
        if burst is None or burst.complete():
            return "discarded"
        self.emit(burst.beat(split_sample_word(word)))
        if burst.complete():
            self.close_current()
        return "kept"

    def expected_status(self):
        """Value, mask and one-of set of STATUS as the bench must read it.

        Bits in either must have at least one set; bits in loose are free.
        """
        mask = 0x1FF & ~self.either & ~self.loose
        return self.status() & mask, mask, self.either


# ------------------------------------------------------------------------------
# Raw-beat queue timing
# ------------------------------------------------------------------------------

# How a cold load releases the beats of its burst. The release RTL clears the
# release flag in the load's first cycle, so the beats wait for all 17 steps.
# The eight-lane derivative lets the cold load's NCO load set it there.
COLD_LOAD_HELD = "held"
COLD_LOAD_EARLY = "early"

BEAT_QUEUE_DEPTH = 4

SEQ_IDLE, SEQ_LOAD, SEQ_RUN, SEQ_WRITEBACK = range(4)
CACHE_NONE, CACHE_WARM, CACHE_COLD, CACHE_WRITEBACK = range(4)
PHASE_IDLE, PHASE_PRIME, PHASE_PERIOD = range(3)
DEROT_IDLE, DEROT_BEAT, DEROT_UPDATE = range(3)

# Cycles from the end of a period to its phase error entering the derotator
ERROR_AFTER_PERIOD = 12

# Cycles from a branch's turn in a beat to its derotated sample
ROTATOR_CYCLES = 3


def cold_load_of(lanes):
    return COLD_LOAD_EARLY if lanes == 8 else COLD_LOAD_HELD


# Cycles from a load's start to the first period of a burst with deskew 0
# whose beats come at the rate's highest burstiness (specification
# Section 2.5), for each cold load and for the warm load
FIRST_PERIOD_COLD = {COLD_LOAD_HELD: 33, COLD_LOAD_EARLY: 20}
FIRST_PERIOD_WARM = 27


def guard_cycles(lanes, cold_load=None):
    """Guard from a burst's last beat after which the next strobe finds the
    sequencer idle whatever the burst: T + 45 + P0 + T/2 with the largest P0."""
    cold_load = cold_load or cold_load_of(lanes)
    period = symbol_cycles(lanes)
    first = max(FIRST_PERIOD_COLD[cold_load], FIRST_PERIOD_WARM)
    return period + 45 + first + period // 2


def history_reads(lanes):
    """Branches whose history port each cycle of a period reads."""
    period = symbol_cycles(lanes)
    reads = [set(range(BRANCHES)), set(range(BRANCHES))]
    for c in range(period - 2):
        branches = set()
        for lane in range(lanes):
            op = lanes * c + lane
            if op < 128 and op % 2 == 0:
                branches.add((op >> 1) & 3)
        reads.append(branches)
    return reads


class StrobeFields:

    def __init__(self, cold, burst_len, dmax):
        self.cold = cold
        self.burst_len = max(burst_len, 1)
        self.dmax = dmax


class RawBeatQueue:
    """Cycle-level copy of the path from the pins' registers to history.

    A cycle is one in which a beat or strobe reaches the queue. The block
    must be idle and empty at the first cycle. Strobes carry a valid ID, and
    a strobe that ends a run early is not modelled.
    """

    def __init__(self, lanes, cold_load=None):
        self.lanes = lanes
        self.period = symbol_cycles(lanes)
        self.cold_load = cold_load or cold_load_of(lanes)
        if self.cold_load not in (COLD_LOAD_HELD, COLD_LOAD_EARLY):
            raise ValueError("unknown cold load %s" % self.cold_load)
        self.reads = history_reads(lanes)
        self.cycle = 0
        self.occupancy = []
        self.dropped = []
        self.loads = []

        # queue and input
        self.entries = []
        self.open = False
        self.open_tag = 0
        self.open_count = 0
        self.closed = False
        self.closed_count = 0

        # sequencer
        self.state = SEQ_IDLE
        self.load_armed = False
        self.pending = None
        self.current_tag = 0
        self.fields = StrobeFields(True, 1, 0)
        self.chosen = self.fields
        self.mode = CACHE_NONE
        self.step = 0
        self.loaded = False

        # derotator
        self.op = DEROT_IDLE
        self.op_cycle = 0
        self.derotated = 0
        self.updates = 0
        self.phase_errors = 0
        self.input_done = False
        self.flight = [False, False, False]
        self.rotator = {}

        # history ports
        self.fill = [0] * BRANCHES
        self.credit = [0] * BRANCHES
        self.written = [0] * BRANCHES

        # scheduler
        self.phase = PHASE_IDLE
        self.phase_cycle = 0
        self.primed = False
        self.next_symbol = 0
        self.symbol = 0
        self.drain = 0
        self.done = False
        self.error_seen = False
        self.error_last = 0
        self.errors_due = []

    def limit(self):
        return 2 * self.fields.burst_len + self.fields.dmax

    def peak(self, start=0):
        return max(self.occupancy[start:], default=0)

    # stimulus

    def run_to(self, cycle):
        if cycle < self.cycle:
            raise ValueError("cycle %d lies before %d" % (cycle, self.cycle))
        while self.cycle < cycle:
            self.clock()

    def settle(self, limit=2000):
        """Step on until the sequencer is idle and the queue empty."""
        for _ in range(limit):
            if self.state == SEQ_IDLE and not self.entries and self.pending is None:
                return self.cycle
            self.clock()
        raise ValueError("the queue's sequencer is not idle after %d cycles" % limit)

    def apply(self, cycle, strobe=None, beat=False):
        """Strobe fields and a beat in one cycle; returns the strobe's flag
        (or None) and whether the beat was taken."""
        self.run_to(cycle)
        return self.clock(strobe, beat)

    # one cycle

    def clock(self, strobe=None, beat=False):
        c = self.cycle
        count = len(self.entries)
        fields = self.fields

        # input
        in_closed = self.closed or not (self.open and self.open_tag == self.current_tag)
        in_count = self.closed_count if self.closed else self.open_count
        current_known = (self.state == SEQ_LOAD and not self.load_armed) or self.state == SEQ_RUN
        strobe_tag = (self.open_tag + 1) & 0xF
        limited = (strobe is None and current_known and self.open_tag == self.current_tag
                   and self.open_count >= self.limit())
        push = beat and (strobe is not None or self.open) and not limited
        overrun = push and count == BEAT_QUEUE_DEPTH
        beat_tag = strobe_tag if strobe is not None else self.open_tag
        close_now = strobe is not None and self.open and self.open_tag == self.current_tag

        # a waiting beat or phase error keeps the load from starting
        head = self.entries[0] if self.entries else None
        head_current = head is not None and head == self.current_tag
        beats_wait = self.state == SEQ_LOAD and not self.loaded
        beats_run = (self.state == SEQ_LOAD and self.loaded and not self.load_armed) or self.state == SEQ_RUN

        # sequencer
        run = self.state == SEQ_RUN
        draining = run and (in_closed or in_count >= self.limit())
        derot_idle = (self.op == DEROT_IDLE and not any(self.flight)
                      and not (beats_run and (head_current or self.phase_errors > 0)))
        hist_empty = all(credit == 0 for credit in self.credit)
        run_finished = (run and self.done and self.input_done and derot_idle and hist_empty
                        and self.updates == self.next_symbol)
        take_now = strobe is not None and self.state in (SEQ_IDLE, SEQ_LOAD)
        hold = strobe is not None and self.state in (SEQ_RUN, SEQ_WRITEBACK)
        flag = None
        if strobe is not None:
            if self.pending is not None:
                flag = "strobe_replaced"
            elif self.state == SEQ_LOAD:
                flag = "strobe_in_load"
            elif self.state == SEQ_WRITEBACK or draining:
                flag = "strobe_in_writeback"
            elif run:
                flag = "strobe_in_run"
        units_empty = derot_idle and hist_empty
        load_now = take_now and units_empty
        load_later = self.state == SEQ_LOAD and self.load_armed and strobe is None and units_empty
        load_begin = load_now or load_later
        cancel = strobe is not None and self.state == SEQ_LOAD
        starting = strobe if take_now else self.chosen

        # cache steps
        if load_begin:
            mode, step = (CACHE_COLD if starting.cold else CACHE_WARM), 0
        elif run_finished:
            mode, step = CACHE_WRITEBACK, 0
        elif cancel:
            mode, step = CACHE_NONE, 0
        else:
            mode, step = self.mode, self.step
        last_step = (mode == CACHE_COLD and step == 16) or (mode != CACHE_COLD and step == 23)
        load_done = mode in (CACHE_WARM, CACHE_COLD) and last_step
        writeback_done = mode == CACHE_WRITEBACK and last_step
        nco_load = (mode == CACHE_WARM and step == 5) or (mode == CACHE_COLD and step == 0)
        next_pending = hold or self.pending is not None
        serve = (not take_now and not load_later and not load_done and not run_finished
                 and writeback_done and next_pending)

        # derotator
        head_pending = head is not None and self.pending is not None and head == self.pending[0]
        limit = self.limit()
        total = in_count if (in_closed and in_count < limit) else limit
        samples_done = beats_run and self.derotated == total
        due = beats_run and (self.derotated >= 2 * self.updates + 9 + fields.dmax or samples_done)
        op_free = self.op == DEROT_IDLE and not nco_load
        room = all(credit < 2 for credit in self.credit)
        start_update = op_free and due and self.phase_errors > 0
        start_beat = (op_free and not due and head_current and beats_run
                      and self.derotated < limit and room)
        discard = (op_free and head is not None and not head_pending
                   and (not head_current or not (beats_wait or beats_run)
                        or (beats_run and self.derotated >= limit)))
        beat_done = self.op == DEROT_BEAT and self.op_cycle == 3
        phase_pop = self.op == DEROT_UPDATE and self.op_cycle == 4
        pop = beat_done or discard

        # history ports and scheduler
        if self.phase in (PHASE_PRIME, PHASE_PERIOD) and self.phase_cycle < 2:
            reads = set(range(BRANCHES))
        elif self.phase == PHASE_PERIOD:
            reads = self.reads[self.phase_cycle]
        else:
            reads = set()
        write_now = [b not in reads and self.fill[b] > 0 for b in range(BRANCHES)]
        written = min(self.written[b] + write_now[b] for b in range(BRANCHES))
        need = 2 * self.next_symbol + 2 + fields.dmax
        never = in_closed and in_count < need
        error_ready = self.next_symbol < 2 or (self.error_seen and self.error_last + 2 >= self.next_symbol)
        at_end = self.next_symbol == fields.burst_len or never
        can_start = run and not at_end and written >= need and error_ready
        period_free = (self.phase == PHASE_IDLE
                       or (self.phase == PHASE_PERIOD and self.phase_cycle == self.period - 1))
        period_start = self.phase == PHASE_PERIOD and self.phase_cycle == 0
        error_now = bool(self.errors_due) and self.errors_due[0][0] == c
        arriving = self.rotator.pop(c, set())

        self.occupancy.append(count)
        if overrun:
            self.dropped.append(c)
        if load_begin:
            self.loads.append((c, starting.cold))

        # queue
        if pop:
            self.entries.pop(0)
        if push and not overrun:
            self.entries.append(beat_tag)

        # input
        if load_begin:
            self.closed, self.closed_count = False, 0
        elif close_now:
            self.closed, self.closed_count = True, self.open_count
        if strobe is not None:
            self.open, self.open_tag = True, strobe_tag
        self.open_count = (0 if strobe is not None else self.open_count) + (1 if push and not overrun else 0)

        # sequencer
        if take_now:
            self.state = SEQ_LOAD
            self.load_armed = not load_now
        elif load_later:
            self.load_armed = False
        elif load_done:
            self.state = SEQ_RUN
        elif run_finished:
            self.state = SEQ_WRITEBACK
        elif writeback_done:
            self.state = SEQ_LOAD if next_pending else SEQ_IDLE
            self.load_armed = next_pending or self.load_armed
        if take_now:
            self.current_tag, self.chosen = strobe_tag, strobe
        elif serve:
            self.current_tag, self.chosen = (strobe_tag, strobe) if hold else self.pending
        if writeback_done:
            self.pending = None
        elif hold:
            self.pending = (strobe_tag, strobe)
        if load_begin:
            self.fields = starting

        # cache steps and the release flag
        if mode == CACHE_NONE or last_step:
            self.mode, self.step = CACHE_NONE, 0
        else:
            self.mode, self.step = mode, step + 1
        clear = mode in (CACHE_NONE, CACHE_WRITEBACK) or load_begin
        if self.cold_load == COLD_LOAD_EARLY:
            self.loaded = True if nco_load else (False if clear else self.loaded)
        else:
            self.loaded = False if clear else (True if nco_load else self.loaded)

        # derotator
        busy = self.op != DEROT_IDLE
        if self.op == DEROT_BEAT:
            self.rotator.setdefault(c + ROTATOR_CYCLES, set()).add(self.op_cycle)
        if start_update:
            self.op, self.op_cycle = DEROT_UPDATE, 0
        elif start_beat:
            self.op, self.op_cycle = DEROT_BEAT, 0
        elif beat_done or phase_pop:
            self.op, self.op_cycle = DEROT_IDLE, 0
        elif busy:
            self.op_cycle += 1
        if load_begin:
            self.derotated, self.updates, self.phase_errors = 0, 0, 0
        else:
            self.derotated += beat_done
            self.updates += phase_pop
            self.phase_errors += error_now - phase_pop
        self.input_done = samples_done
        self.flight = [busy] + self.flight[:2]

        # history ports
        for b in range(BRANCHES):
            self.fill[b] += (b in arriving) - write_now[b]
            self.credit[b] += start_beat - write_now[b]
            self.written[b] = 0 if load_begin else self.written[b] + write_now[b]

        # scheduler
        if load_begin:
            self.phase, self.phase_cycle, self.primed = PHASE_IDLE, 0, False
            self.next_symbol, self.symbol = 0, 0
            self.drain, self.done = 0, False
            self.error_seen, self.error_last = False, 0
            self.errors_due = []
        else:
            open_period = ((period_free and can_start and self.primed)
                           or (self.phase == PHASE_PRIME and self.phase_cycle == 1))
            if self.phase != PHASE_IDLE:
                self.drain, self.done = 10, False
            elif self.drain:
                self.drain -= 1
            else:
                self.done = run and at_end
            if period_start:
                self.errors_due.append((c + self.period + ERROR_AFTER_PERIOD, self.symbol))
            if error_now:
                self.error_seen, self.error_last = True, self.errors_due.pop(0)[1]
            if period_free:
                self.phase_cycle = 0
                if not can_start:
                    self.phase = PHASE_IDLE
                elif not self.primed:
                    self.phase, self.primed = PHASE_PRIME, True
                else:
                    self.phase = PHASE_PERIOD
            elif self.phase == PHASE_PRIME and self.phase_cycle == 1:
                self.phase, self.phase_cycle = PHASE_PERIOD, 0
            else:
                self.phase_cycle += 1
            if open_period:
                self.symbol = self.next_symbol
                self.next_symbol += 1

        self.cycle += 1
        return flag, (not overrun) if beat else None
