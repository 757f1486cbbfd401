# ==============================================================================
# case_save.py           Strobes and beats around a quiet run's save
# ==============================================================================

import make_cases as cases
from case_seq import bucket, set_valid, make_warm, SLOW_SPACING

m = cases.m

TRAIN = 4
FIRST = 1
SECOND = 2
THIRD = 3
FOURTH = 4

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

def setup(case, symbols, gains=(5, 26, 31)):
    case.prologue()
    case.calibrate()
    case.configure(enable=1, mu=2, muc=4, burst_len=symbols, train_len=TRAIN,
                   gains=gains, train_loaded=True)
    references = cases.Remote(case.rng).burst(symbols, 2 * symbols)[1]
    case.write_references(references[:TRAIN])
    case.ring_sync()
    return [cases.Remote(case.rng, noise=0.006) for _ in range(4)]


def half_period(case):
    return m.symbol_cycles(case.model.lanes) // 2


def read_entry(case, remote):
    for word in range(4):
        case.ring_read(0x9000 + m.loop_address(remote) + word)
    case.ring_read(0xC000 + m.cache_address(remote, 8))


def close_with_entries(case, remotes):
    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_read(m.REG_CACHE_VALID)
    for remote in remotes:
        read_entry(case, remote)
    case.ring_sync()


def prepare(case, source, symbols, loads):
    """Makes each remote of loads warm by a complete burst, or clears it."""
    for remote, cold in loads:
        if not cold:
            make_warm(case, remote, source[3], symbols, 2 * symbols)
    set_valid(case, [remote for remote, cold in loads if cold], False)


# ------------------------------------------------------------------------------
# Cut bursts strobed at the interface's guard
# ------------------------------------------------------------------------------

def guard_train(case, source, symbols, cuts, guard, remotes):
    """Bursts at the rate's highest burstiness, each cut after its own count
    of beats and ended by the next strobe guard cycles after its last beat.
    The last burst is complete."""
    half = half_period(case)
    need = 2 * symbols
    start = 8
    state = "idle"
    for index, remote in enumerate(remotes):
        words = source[index % 3].burst(symbols, need)[0]
        outcome = case.strobe(remote, (0, start), state)
        cases.require(outcome == "accepted", "%s: strobe %d %s" % (case.name, index, outcome))
        count = cuts[index] if index < len(cuts) else need
        cycles = bucket(start, half, count)
        for word, cycle in zip(words, cycles):
            case.beat(word, (0, cycle))
        start = cycles[-1] + guard
        state = "run"
    cases.require(case.model.current is None, "%s: last burst does not end" % case.name)
    close_with_entries(case, remotes)


GUARD_SYMBOLS = 32
GUARD_CUTS = (25, 33, 40, 41, 47, 55, 62)


def guard_case(case):
    guard = m.guard_cycles(case.model.lanes)
    source = setup(case, GUARD_SYMBOLS)

    # one cut burst for each pair of loads
    for ended_cold, next_cold in ((True, True), (False, True), (True, False), (False, False)):
        for cut in GUARD_CUTS:
            prepare(case, source, GUARD_SYMBOLS, ((FIRST, ended_cold), (SECOND, next_cold)))
            guard_train(case, source, GUARD_SYMBOLS, (cut,), guard, (FIRST, SECOND))

    # trains of three cut bursts
    for cold in (True, False):
        for cut in (25, 40):
            remotes = (FIRST, SECOND, THIRD, FOURTH)
            prepare(case, source, GUARD_SYMBOLS, [(remote, cold) for remote in remotes])
            guard_train(case, source, GUARD_SYMBOLS, (cut, cut, cut), guard, remotes)
    case.finish()
    return case


# ------------------------------------------------------------------------------
# A beat of the saved burst just ahead of a strobe
# ------------------------------------------------------------------------------

AHEAD_SYMBOLS = 13
AHEAD_CUT = 16
SAVED_SILENCE = 260


def ahead_section(case, source, silence, ahead, cut=AHEAD_CUT):
    """A paced burst cut after cut beats gets one beat more after silence
    cycles, and the next remote is strobed ahead cycles after that beat. With
    ahead 0 the strobe comes first in the same cycle, so the beat belongs to
    the new burst. The new burst comes slowly, because its load may wait for
    the old run's write-back."""
    half = half_period(case)
    need = 2 * AHEAD_SYMBOLS
    words = source[0].burst(AHEAD_SYMBOLS, need)[0]
    cycles = [8 + k * half for k in range(cut)]
    case.strobe(FIRST, (0, 8))
    for word, cycle in zip(words, cycles):
        case.beat(word, (0, cycle))

    late = cycles[-1] + silence
    start = late + ahead
    second = source[1].burst(AHEAD_SYMBOLS, need)[0]
    if ahead == 0:
        outcome = case.strobe(SECOND, (0, start), "run")
        beats = [start + k * SLOW_SPACING for k in range(need)]
    else:
        case.beat(words[cut], (0, late))
        outcome = case.strobe(SECOND, (0, start), "run")
        beats = [start + 1 + k * SLOW_SPACING for k in range(need)]
    cases.require(outcome == "accepted", "%s: strobe %s" % (case.name, outcome))
    for word, cycle in zip(second, beats):
        case.beat(word, (0, cycle))
    cases.require(case.model.current is None, "%s: second burst does not end" % case.name)
    close_with_entries(case, (FIRST, SECOND))


def ahead_case(case, silences, aheads):
    source = setup(case, AHEAD_SYMBOLS)

    # saved run, strobe 0 to 4 cycles after the beat
    for ahead in range(0, 5):
        set_valid(case, (FIRST, SECOND), False)
        ahead_section(case, source, SAVED_SILENCE, ahead)

    # quiet, saving and saved runs
    for silence in silences:
        for ahead in aheads:
            set_valid(case, (FIRST, SECOND), False)
            ahead_section(case, source, silence, ahead)
    case.finish()
    return case


# ------------------------------------------------------------------------------
# A strobe refused while a run is saved
# ------------------------------------------------------------------------------

REFUSED_SYMBOLS = 13
REFUSED_CUT = 16
REFUSED_WAIT = 300


def saved_and_disabled(case, source):
    half = half_period(case)
    words = source[0].burst(REFUSED_SYMBOLS, 2 * REFUSED_SYMBOLS)[0]
    set_valid(case, (FIRST, SECOND), False)
    case.strobe(FIRST, (0, 8))
    for k in range(REFUSED_CUT):
        case.beat(words[k], (0, 8 + k * half))
    case.wait((0, 8 + REFUSED_CUT * half + REFUSED_WAIT))
    case.ring_write(m.REG_CONTROL, m.control_value(0, 0, 2, 4, 1))
    case.ring_sync()


def refused_case(case):
    """The model keeps the saved run open through the refused strobe, so the
    other remote's beats complete it."""
    half = half_period(case)
    need = 2 * REFUSED_SYMBOLS
    source = setup(case, REFUSED_SYMBOLS)
    saved_and_disabled(case, source)
    case.read_status(busy=True)
    case.ring_sync()

    outcome = case.strobe(SECOND, (0, 20), "run")
    cases.require(outcome == "refused", "%s: strobe %s" % (case.name, outcome))
    second = source[1].burst(REFUSED_SYMBOLS, need)[0]
    for k, word in enumerate(second[:need - REFUSED_CUT]):
        case.beat(word, (0, 30 + k * half))
    cases.require(case.model.current is None, "%s: saved run does not end" % case.name)

    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_write(m.REG_CONTROL, m.control_value(1, 0, 2, 4, 1))
    case.ring_read(m.REG_CACHE_VALID)
    read_entry(case, FIRST)
    case.ring_sync()
    case.finish()
    return case


REFUSED_IDLE_WAIT = 3000
INVALID_REMOTE = 13


def refused_idle_case(case):
    """No beat follows the refused strobe, so the run stays saved and the
    sequencer busy until a strobe with an ID above 11 ends it."""
    source = setup(case, REFUSED_SYMBOLS)
    saved_and_disabled(case, source)

    outcome = case.strobe(SECOND, (0, 20), "run")
    cases.require(outcome == "refused", "%s: strobe %s" % (case.name, outcome))
    case.wait((0, REFUSED_IDLE_WAIT))
    case.read_status(busy=True)
    case.ring_write(m.REG_CACHE_VALID, 1 << 5, outcome=cases.NOT_DONE)
    case.ring_sync()

    # The save has set the flag already, where the model sets it at the run's end.
    case.ring_read(m.REG_CACHE_VALID, value=case.model.cache_valid | 1 << FIRST)
    case.ring_sync()

    case.ring_write(m.REG_CONTROL, m.control_value(1, 0, 2, 4, 1))
    case.ring_sync()
    outcome = case.strobe(INVALID_REMOTE, (0, 20), "run")
    cases.require(outcome == "invalid", "%s: strobe %s" % (case.name, outcome))
    case.drain()
    case.read_status(busy=False)
    case.clear_status()
    case.ring_read(m.REG_CACHE_VALID)
    read_entry(case, FIRST)
    case.ring_sync()
    case.finish()
    return case


# ------------------------------------------------------------------------------
# Paced burst strobed at G
# ------------------------------------------------------------------------------

PACED_SYMBOLS = 13
PACED_CUTS = (15, 17, 21)
PACED_LAST_GAPS = (1, 2, 3)
PERIOD_START_MIN = 13


def complete_burst_strobe(case, cold):
    """State of a strobe at G after a complete burst paced at T/2, and the
    STATUS flag that it leaves free."""
    # The write-back holds the strobe for D = P - 12 cycles with P = max(13,
    # P0 - T/2) (specification Section 2.5). At P = 13 D is 0 or 1, so the
    # strobe can find the sequencer idle and set no flag.
    lanes = case.model.lanes
    first = m.FIRST_PERIOD_COLD[m.cold_load_of(lanes)] if cold else m.FIRST_PERIOD_WARM
    if max(PERIOD_START_MIN, first - half_period(case)) > PERIOD_START_MIN:
        return "writeback", 0
    return "idle", m.STROBE_IN_WRITEBACK


def paced_case(case, cuts=PACED_CUTS, gaps=PACED_LAST_GAPS):
    """The last beat comes one to three half periods after the one before,
    and the next remote is strobed G cycles after it with its beats T/2
    apart."""
    half = half_period(case)
    guard = m.symbol_cycles(case.model.lanes) + cases.GUARD_G0
    need = 2 * PACED_SYMBOLS
    source = setup(case, PACED_SYMBOLS)
    for cold in (True, False):
        for cut in cuts:
            for gap in gaps:
                prepare(case, source, PACED_SYMBOLS, ((FIRST, cold), (SECOND, cold)))
                words = source[0].burst(PACED_SYMBOLS, need)[0]
                cycles = [8 + k * half for k in range(cut - 1)]
                cycles.append(cycles[-1] + gap * half)
                case.strobe(FIRST, (0, 8))
                for word, cycle in zip(words, cycles):
                    case.beat(word, (0, cycle))

                start = cycles[-1] + guard
                state, free = "run", 0
                if case.model.current is None:
                    state, free = complete_burst_strobe(case, cold)
                outcome = case.strobe(SECOND, (0, start), state)
                case.model.loose |= free
                cases.require(outcome == "accepted", "%s: strobe %s" % (case.name, outcome))
                second = source[1].burst(PACED_SYMBOLS, need)[0]
                for k, word in enumerate(second):
                    case.beat(word, (0, start + k * half))
                cases.require(case.model.current is None, "%s: burst does not end" % case.name)
                close_with_entries(case, (FIRST, SECOND))
    case.finish()
    return case
