# ==============================================================================
# case_ring_hold.py      Ring reset while the core takes a ring write
# ==============================================================================

import sys

# ------------------------------------------------------------------------------
# Series
# ------------------------------------------------------------------------------

HOLD_WORDS = 0x80E0
FRAMES = 22
RESET_LENGTH = 4

# The write frame starts on the ring_clk falling edge after the response
# that the reset record counts from, so its R6 comes 280 ns after that
# response. At 43 clk cycles ring_rst_n falls 22.8 to 29.5 ns after R6, on
# the falling clk edge after C2 or after C3. bus_req is high by 20.9 ns in
# every phase, so the write must be performed. In 6 phases of 22 the reset
# comes before C3.
RESET_CYCLES = 43

# A frame takes 59 ring_clk cycles with these idle symbols, so 22 frames
# visit every phase of clk against ring_clk once.
IDLE_SYMBOLS = 2

# The read-back is queued before the spacing from the write has run out, so
# the spacing alone places it and every frame keeps its length.
QUIET_CYCLES = 40


def hold_values(address):
    old = 0x4800 | (address & 0xFF)
    return old, old ^ 0x3700


# ------------------------------------------------------------------------------
# Section
# ------------------------------------------------------------------------------

def held_word_section(case, frames=FRAMES, reset_cycles=RESET_CYCLES, idle_symbols=IDLE_SYMBOLS):
    cases = sys.modules[type(case).__module__]

    case.emit(cases.OP_RING_GAP, arg=cases.RING_SPACING)
    case.ring_sync()
    for n in range(frames):
        address = HOLD_WORDS + n
        old, new = hold_values(address)
        if idle_symbols:
            case.emit(cases.OP_RING_IDLE, arg=idle_symbols)

        # the reset record counts from the clk edge after this response
        case.ring_write(address, old)
        case.ring_sync()

        case.ring_write(address, new, cases.EITHER | cases.MAY_BE_LOST, perform=True)
        case.emit(cases.OP_RESET, cases.RESET_RING, position=(0, reset_cycles),
                  data=RESET_LENGTH << 16)
        case.quiet(QUIET_CYCLES)

        case.ring_read(address)
        case.ring_sync()
