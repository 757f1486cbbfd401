# ==============================================================================
# case_seq.py            Cancelled loads and runs ended after a silence
# ==============================================================================

import sys

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

def set_valid(case, remotes, valid):
    cases = sys.modules[type(case).__module__]
    m = cases.m
    model = case.model
    flags = model.cache_valid
    for remote in remotes:
        flags = flags | (1 << remote) if valid else flags & ~(1 << remote)
    case.ring_write(m.REG_CONTROL, m.control_value(0, 0, 2, 4, 1))
    case.ring_write(m.REG_CACHE_VALID, flags)
    case.ring_write(m.REG_CONTROL, m.control_value(1, 0, 2, 4, 1))
    case.ring_sync()


def close(case):
    m = sys.modules[type(case).__module__].m
    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_read(m.REG_CACHE_VALID)
    case.ring_sync()


def make_warm(case, remote, source, symbols, samples):
    """One complete burst of the remote, so that its entry is valid."""
    words = source.burst(symbols, samples)[0]
    case.strobe(remote, (0, 8))
    case.beats(words, (0, 8))
    close(case)


# ------------------------------------------------------------------------------
# Cancelled load
# ------------------------------------------------------------------------------

CANCEL_SYMBOLS = 4
CANCEL_DESKEW = (1, 0, 3, 2)
CANCELLED = 0
TAKEN = 7

# Cycles of a load, after which the sequencer is in the run
WARM_STEPS = 24
COLD_STEPS = 17
WARM_OFFSETS = range(1, 27)
COLD_OFFSETS = range(1, 20)


def cancel_section(case, offset, cold, source):
    """Remote CANCELLED strobed with one beat, then remote TAKEN strobed
    offset cycles later with a beat, its further beats T/2 apart. Both
    remotes start from the cold state and are made warm by a burst of their
    own, so that a section does not inherit a wrong write-back."""
    cases = sys.modules[type(case).__module__]
    m = cases.m
    model = case.model

    # both entries cleared
    samples = 2 * CANCEL_SYMBOLS + max(CANCEL_DESKEW)
    set_valid(case, (CANCELLED, TAKEN), False)
    if not cold:
        make_warm(case, CANCELLED, source[0], CANCEL_SYMBOLS, samples)
    make_warm(case, TAKEN, source[1], CANCEL_SYMBOLS, samples)

    # cancelled load
    start = 8
    first = source[0].burst(CANCEL_SYMBOLS, 1)[0]
    case.strobe(CANCELLED, (0, start))
    case.beat(first[0], (0, start))

    # strobe offset cycles into it
    steps = COLD_STEPS if cold else WARM_STEPS
    state = "load" if offset < steps else "run"
    words = source[1].burst(CANCEL_SYMBOLS, samples)[0]
    outcome = case.strobe(TAKEN, (0, start + offset), state)
    cases.require(outcome == "accepted", "%s: strobe at offset %d %s" % (case.name, offset, outcome))
    for k, word in enumerate(words):
        case.beat(word, (k, start + offset))
    cases.require(model.current is None, "%s: burst at offset %d does not end" % (case.name, offset))

    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_read(m.REG_CACHE_VALID)
    for i in range(4):
        case.ring_read(0x9000 + m.loop_address(TAKEN) + i)
    case.ring_read(0xC000 + m.cache_address(TAKEN, 8))
    case.ring_sync()


def cancel_case(case):
    cases = sys.modules[type(case).__module__]
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=CANCEL_SYMBOLS, train_len=0,
                   gains=(5, 26, 31), deskew=CANCEL_DESKEW, train_loaded=True)
    case.ring_sync()
    source = [cases.Remote(case.rng, noise=0.006, deskew=CANCEL_DESKEW) for _ in range(2)]
    for offset in WARM_OFFSETS:
        cancel_section(case, offset, False, source)
    for offset in COLD_OFFSETS:
        cancel_section(case, offset, True, source)
    case.finish()
    return case


# ------------------------------------------------------------------------------
# Run ended after a silence
# ------------------------------------------------------------------------------

RUN_SYMBOLS = 13
RUN_TRAIN = 4
ENDED = 11
NEXT = 7
INVALID = 13

# Silence from the last beat of a cut burst to the next strobe, longer than
# the interface's guard of each grade, and the cut points of the sections
# at that guard
LONG_SILENCE = {4: 184, 6: 151, 8: 154}
CUTS = (1, 3, 8, 16, 25)

# Beat spacing of a burst slower than the input rate, with a silence long
# enough for a save between its beats. The derotator waits for SILENT_CYCLES
# without a beat before it saves.
SLOW_SPACING = 47
SILENT_CYCLES = 32


class Bucket:
    """Beats at the highest rate of the input: two tokens at most, one more
    every half cycles, and never three beats in consecutive cycles."""

    def __init__(self, half, next_token):
        self.half = half
        self.next_token = next_token
        self.tokens = 2
        self.cycle = next_token - 1
        self.recent = []

    def beat(self, earliest):
        cycle = max(earliest, self.cycle)
        while True:
            while self.next_token <= cycle:
                self.tokens = min(2, self.tokens + 1)
                self.next_token += self.half
            if self.tokens and self.recent[-2:] != [cycle - 2, cycle - 1]:
                break
            cycle += 1
        self.tokens -= 1
        self.recent = self.recent[-1:] + [cycle]
        self.cycle = cycle + 1
        return cycle


def bucket(start, half, count):
    """Cycles of count beats from a strobe at start at the highest burstiness
    of the input rate: two tokens at the strobe and the next one cycle later."""
    rate = Bucket(half, start + 1)
    return [rate.beat(start) for _ in range(count)]


def ended_section(case, source, cut, silence, first_cycles=None, next_remote=NEXT, spacing=None):
    """A burst cut after cut beats, and after silence cycles the strobe of
    the next burst, which ends it. Both bursts come at the highest
    burstiness of the input rate unless first_cycles places the first or
    spacing paces the second."""
    cases = sys.modules[type(case).__module__]
    model = case.model
    half = cases.m.symbol_cycles(model.lanes) // 2
    need = 2 * RUN_SYMBOLS

    words = source[0].burst(RUN_SYMBOLS, need)[0]
    cycles = first_cycles or bucket(8, half, cut)
    case.strobe(ENDED, (0, cycles[0]))
    for word, cycle in zip(words, cycles[:cut]):
        case.beat(word, (0, cycle))

    start = cycles[cut - 1] + silence
    outcome = case.strobe(next_remote, (0, start), "run")
    if next_remote > 11:
        cases.require(outcome == "invalid", "%s: strobe with ID %d %s" % (case.name, next_remote, outcome))
        close(case)
        return
    cases.require(outcome == "accepted", "%s: strobe after the cut %s" % (case.name, outcome))
    words = source[1].burst(RUN_SYMBOLS, need)[0]
    if spacing:
        beats = [start + k * spacing for k in range(need)]
    else:
        beats = bucket(start, half, need)
    for word, cycle in zip(words, beats):
        case.beat(word, (0, cycle))
    cases.require(model.current is None, "%s: burst after the cut does not end" % case.name)
    close(case)


def resumed_section(case, source, cut, silence, guard):
    """A burst cut after cut beats that goes on after silence cycles with a
    full bucket, and the next burst strobed guard cycles after its end."""
    cases = sys.modules[type(case).__module__]
    model = case.model
    half = cases.m.symbol_cycles(model.lanes) // 2
    need = 2 * RUN_SYMBOLS

    words = source[0].burst(RUN_SYMBOLS, need)[0]
    rate = Bucket(half, 9)
    head = [rate.beat(8) for _ in range(cut)]
    tail = [rate.beat(head[-1] + silence) for _ in range(need - cut)]
    case.strobe(ENDED, (0, 8))
    for word, cycle in zip(words, head + tail):
        case.beat(word, (0, cycle))
    cases.require(model.current is None, "%s: resumed burst does not end" % case.name)

    start = tail[-1] + guard
    words = source[1].burst(RUN_SYMBOLS, need)[0]
    outcome = case.strobe(NEXT, (0, start))
    cases.require(outcome == "accepted", "%s: strobe after the resumed burst %s" % (case.name, outcome))
    for word, cycle in zip(words, bucket(start, half, need)):
        case.beat(word, (0, cycle))
    close(case)


def run_end_case(case):
    cases = sys.modules[type(case).__module__]
    m = cases.m
    lanes = case.model.lanes
    guard = m.guard_cycles(lanes)
    half = m.symbol_cycles(lanes) // 2
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=RUN_SYMBOLS, train_len=RUN_TRAIN,
                   gains=(5, 26, 31), train_loaded=True)
    references = cases.Remote(case.rng).burst(RUN_SYMBOLS, 2 * RUN_SYMBOLS)[1]
    case.write_references(references[:RUN_TRAIN])
    case.ring_sync()
    source = [cases.Remote(case.rng, noise=0.006) for _ in range(2)]

    # 16 beats T/2 apart and a long silence, both remotes cold
    set_valid(case, (ENDED, NEXT), False)
    ended_section(case, source, 16, LONG_SILENCE[lanes],
                  [8 + k * half for k in range(16)])

    # cut bursts with the next strobe at the interface's guard, for each
    # pair of loads, sent at the highest burstiness, at T/2 and slower
    paces = {"bucket": None,
             "paced": [8 + k * half for k in range(2 * RUN_SYMBOLS)],
             "slow": [8 + k * SLOW_SPACING for k in range(2 * RUN_SYMBOLS)]}
    for ended_cold, next_cold in ((True, True), (False, True), (True, False), (False, False)):
        for pace in ("bucket", "paced", "slow"):
            for cut in CUTS:
                for remote, cold in ((ENDED, ended_cold), (NEXT, next_cold)):
                    if not cold:
                        make_warm(case, remote, source[0], RUN_SYMBOLS, 2 * RUN_SYMBOLS)
                set_valid(case, [r for r, c in ((ENDED, ended_cold), (NEXT, next_cold)) if c], False)
                ended_section(case, source, cut, guard, paces[pace])

    # the strobe of the same remote, and one with an invalid ID
    set_valid(case, (ENDED,), False)
    ended_section(case, source, 16, guard, next_remote=ENDED)
    ended_section(case, source, 16, guard, next_remote=INVALID)

    # strobes swept through the write-back of the silent run, which hold
    # their load for up to its length, so the next burst comes slowly
    for early in range(1, 41):
        set_valid(case, (ENDED, NEXT), False)
        ended_section(case, source, 8, guard - early, spacing=SLOW_SPACING)

    # a run that goes on after a silence, the first beat after it swept
    # through the write-back of the silent run
    set_valid(case, (ENDED, NEXT), False)
    for silence in range(SILENT_CYCLES, 136):
        resumed_section(case, source, 8, silence, guard)
    case.finish()
    return case
