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
# Resets in the crossings
# ------------------------------------------------------------------------------

# Minimum lengths in cycles of each reset's own clock
MINIMUM_LENGTH = {"core": 4, "ring": 4, "tap": 2}

# Ring request and answer. The armed reset falls on the falling edge after
# the given number of its own rising edges from byte 0 of a write. The request
# rises on R6 (260 ns after the trigger) and the link is idle after R13
# (540 ns). Each entry is offset, outcome and whether the write is performed,
# with None for either.
#
# rst_n at 37 falls within 4 ns of the rise of req, ahead of the second clk
# edge after it, so bus_req is held off. ring_rst_n at 7 falls 20 ns after
# the rise, and whether bus_req came first depends on the phase of clk, so
# the write may or may not have been handed to the core.
RING_ACCESS = {
    "core": ((37, "not done", False), (57, "done", True), (76, "done", True)),
    "ring": ((7, "lost", None), (10, "lost", True), (13, "lost", True)),
    "tap":  ((6, "done", True), (8, "done", True), (10, "done", True)),
}

# Ring reset into clk. Both resets come from reset records on the clk grid,
# placed a known part of a ring_clk cycle after a ring response, so the
# offsets are clk cycles after ring_rst_n falls. ring_rst_n rises after
# about 145 ns and u_link_reset releases about 90 ns later.
RING_RESET = (22, 27, 32)

# MBIST start. Offsets in edges of the reset's own clock from the edge that
# enters Update-DR, the request rising one tck later (50 ns) and the link
# idle after six tck (300 ns). Outcome "run" is a run that starts and
# finishes once, "stopped" a core reset that leaves no run behind it.
MBIST_START = {
    "ring": ((2, "run"), (4, "run"), (7, "run")),
    "tap":  ((1, "either"), (3, "run"), (5, "run")),
    "core": ((7, "stopped"), (25, "stopped"), (42, "stopped")),
}

# Status snapshot of the done flag. The run reaches done at the latest
# 5,132 clk edges after the request (36.18 us after the trigger) and the
# copy holds it within 429 ns more.
MBIST_STATUS_COPY = {
    "core": (5139, 5169, 5199),
    "ring": (906, 911, 915),
    "tap":  (724, 728, 731),
}

STATUS_RUN = 0x1407_0016
STATUS_REFUSED = 0x08
STATUS_AFTER_CORE_RESET = 0x10
MBIST_WAIT = 5600

RING_WORDS = 0x80C0


def reset_code(cases, name):
    return {"core": cases.RESET_CORE, "ring": cases.RESET_RING, "tap": cases.RESET_TAP}[name]


def reset_record(cases, name):
    shift = {"core": 0, "ring": 16, "tap": 32}[name]
    return MINIMUM_LENGTH[name] << shift


def arm(case, cases, trigger, name, offset):
    case.emit(cases.OP_ARM, trigger, arg=reset_code(cases, name),
              data=(MINIMUM_LENGTH[name] << 16) | offset)


def select_bypass(case, cases):
    case.tap_ir(cases.IR_BYPASS)
    case.tap_sync()


def ring_access_resets(case, cases):
    model = case.model
    address = RING_WORDS
    for name, points in RING_ACCESS.items():
        for offset, outcome, performed in points:
            old = 0x3C00 | (address & 0xFF) << 1
            new = old | 1
            if name == "tap":
                select_bypass(case, cases)
            case.ring_write(address, old)
            case.ring_sync()

            arm(case, cases, cases.TRIGGER_RING_FRAME, name, offset)
            code = {"done": cases.DONE, "not done": cases.NOT_DONE,
                    "lost": cases.EITHER | cases.MAY_BE_LOST}[outcome]
            case.ring_write(address, new, code, perform=performed is True)
            case.ring_sync()
            case.quiet(40)
            if name == "core":
                model.reset()

            # Old or new, the two differing in bit 0 alone. The host then
            # writes the word again.
            if performed is None:
                case.ring_read(address, cases.DONE, old, 0xFFFFFFFE)
                case.ring_write(address, new)
            case.ring_read(address)
            case.read_status(busy=False)
            if name == "tap":
                case.tap_dr(32, 0, cases.IDCODE)
                case.tap_sync()
            case.ring_sync()
            address += 1


def ring_reset_resets(case, cases):
    m = cases.m
    model = case.model
    address = RING_WORDS + 0x10
    for name in ("core", "ring", "tap"):
        for offset in RING_RESET:
            if name == "tap":
                select_bypass(case, cases)

            # the reset records count from the clk edge after this response
            case.ring_read(m.REG_ID)
            case.ring_sync()
            case.emit(cases.OP_RESET, cases.RESET_RING, position=(0, 8), data=reset_record(cases, "ring"))
            case.emit(cases.OP_RESET, reset_code(cases, name), position=(0, 8 + offset),
                      data=reset_record(cases, name))
            case.quiet(80)
            if name == "core":
                model.reset()

            case.ring_write(address, 0x5100 + offset)
            case.ring_read(address)
            case.ring_read(m.REG_CONTROL)
            case.read_status(busy=False)
            if name == "tap":
                case.tap_dr(32, 0, cases.IDCODE)
                case.tap_sync()
            case.ring_sync()
            address += 1


def request_run(case, cases):
    case.tap_ir(cases.IR_MBIST_CTRL)
    case.tap_dr(1, 1, 0, 0)
    case.tap_sync(2)


def read_mbist_status(case, cases, value, mask=0xFFFFFFFF):
    case.tap_ir(cases.IR_MBIST_STATUS)
    case.tap_dr(32, 0, value, mask)
    case.tap_sync(2)


def refused_request(case, cases):
    m = cases.m
    case.ring_write(m.REG_CONTROL, m.control_value(enable=1))
    case.ring_sync()
    request_run(case, cases)
    case.ring_write(m.REG_CONTROL, 0)
    case.ring_sync()
    read_mbist_status(case, cases, STATUS_RUN | STATUS_REFUSED)


def mbist_start_resets(case, cases):
    model = case.model
    for name, points in MBIST_START.items():
        for offset, outcome in points:
            # The last status is a finished run with refused set, and an
            # accepted start clears refused.
            if name != "core":
                refused_request(case, cases)

            arm(case, cases, cases.TRIGGER_TAP_UPDATE, name, offset)
            request_run(case, cases)
            case.quiet(MBIST_WAIT)
            model.mbist()
            if outcome == "stopped":
                model.reset()
                read_mbist_status(case, cases, STATUS_AFTER_CORE_RESET)

            # trst_n 25 ns after the request's rise can come before the
            # fourth clk edge, the latest at which the clk side must have
            # seen it, so the run may be started or lost
            elif outcome == "either":
                read_mbist_status(case, cases, STATUS_RUN, 0xFFFFFFFF & ~STATUS_REFUSED)
            else:
                read_mbist_status(case, cases, STATUS_RUN)


def mbist_status_resets(case, cases):
    model = case.model
    for name in ("ring", "tap", "core"):
        for offset in MBIST_STATUS_COPY[name]:
            arm(case, cases, cases.TRIGGER_TAP_UPDATE, name, offset)
            request_run(case, cases)
            case.quiet(MBIST_WAIT)
            model.mbist()
            if name == "core":
                model.reset()
                read_mbist_status(case, cases, STATUS_AFTER_CORE_RESET)
            else:
                read_mbist_status(case, cases, STATUS_RUN)


def crossing_resets(case):
    cases = sys.modules[type(case).__module__]
    m = cases.m

    case.drain()
    case.emit(cases.OP_TAP_RESET)
    case.tap_sync()
    ring_access_resets(case, cases)
    ring_reset_resets(case, cases)

    # MBIST wants CONTROL.enable clear, and the first run leaves a status
    # that each start below can be told from
    case.ring_write(m.REG_CONTROL, 0)
    case.ring_sync()
    request_run(case, cases)
    case.quiet(MBIST_WAIT)
    case.model.mbist()
    read_mbist_status(case, cases, STATUS_RUN)

    mbist_start_resets(case, cases)
    mbist_status_resets(case, cases)


# ------------------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------------------

def append_checks(case, lanes):
    """Append the closing stimuli for a grade of the given lane count.

    The eight-lane case already holds the burst of train_lsb, so the
    odd-reference burst is added at four and six lanes only."""
    if lanes != 8:
        odd_reference_burst(case)
    crossing_resets(case)
