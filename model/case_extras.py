# ==============================================================================
# case_extras.py         Closing stimuli for the joined limits case
# ==============================================================================

import sys

# ------------------------------------------------------------------------------
# Odd-reference burst
# ------------------------------------------------------------------------------

SYMBOLS = 40
DESKEW = (1, 0, 4, 2)
REMOTE = 2
FIRST_BEAT = 8
BEAT_SPACING = 18

# Symbols start 37 to 40 cycles apart, slower than T = 36, so every period
# waits for its samples. The scheduler then idles for 0 to 3 cycles before
# each period, and a period that opens after an odd stretch is reached only
# by such uneven beats.
PAIR_SPACING = (37, 38, 39, 40)


def beat_offsets(count):
    offsets = []
    pair = FIRST_BEAT
    for n in range(0, count, 2):
        offsets += [pair, pair + BEAT_SPACING]
        pair += PAIR_SPACING[(n // 2) % len(PAIR_SPACING)]
    return offsets[:count]


def odd_reference_burst(case):
    # make_cases may run as a script, so its names are taken from the module
    # that defines the case rather than from a second import
    cases = sys.modules[type(case).__module__]

    case.drain()
    case.configure(enable=1, mu=3, muc=3, burst_len=SYMBOLS, train_len=SYMBOLS,
                   gains=(5, 26, 31), deskew=DESKEW, train_loaded=True)
    remote = cases.Remote(case.rng, deskew=DESKEW, noise=0.004)
    words, references, _ = remote.burst(SYMBOLS, 2 * SYMBOLS + max(DESKEW))

    # Both bytes odd, so that bit 0 of every reference reaches a decision
    case.write_references([word | 0x0101 for word in references])
    case.ring_sync()

    outcome = case.strobe(REMOTE, (0, FIRST_BEAT))
    cases.require(outcome == "accepted", "%s: odd-reference strobe %s" % (case.name, outcome))
    for word, offset in zip(words, beat_offsets(len(words))):
        case.beat(word, (0, offset))
    cases.require(case.model.current is None and case.model.finished[-1].symbols == SYMBOLS,
                  "%s: odd-reference burst does not end" % case.name)

    case.drain()
    case.read_status(busy=False)
    case.ring_sync()


# ------------------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------------------

def append_checks(case, lanes):
    """Append the closing stimuli for a grade of the given lane count.

    The eight-lane case already holds the burst of train_lsb, so nothing is
    added there."""
    if lanes == 8:
        return
    odd_reference_burst(case)
