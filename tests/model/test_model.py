# ==============================================================================
# test_model.py          Hand-computed cases for the reference model
# ==============================================================================

import cmath
import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import ganga_eq_model as m


# ------------------------------------------------------------------------------
# Sine table
# ------------------------------------------------------------------------------

def test_table_end_points():
    assert m.QUARTER[0] == 0
    assert m.QUARTER[128] == 361
    assert m.QUARTER[256] == 511
    assert len(m.QUARTER) == 257


def test_table_symmetry():
    for k in range(1024):
        assert m.sine(k) == -m.sine((k + 512) % 1024)
        assert m.sine(k) == m.sine((512 - k) % 1024)
        assert m.cosine(k) == m.sine((k + 256) % 1024)
        assert m.cosine(k) == m.cosine((1024 - k) % 1024)


def test_table_quadrant_points():
    assert [m.sine(k) for k in (0, 256, 512, 768)] == [0, 511, 0, -511]
    assert [m.cosine(k) for k in (0, 256, 512, 768)] == [511, 0, -511, 0]


# ------------------------------------------------------------------------------
# Derotator
# ------------------------------------------------------------------------------

def test_rotation_by_quarter_turn():
    nco = m.Nco(theta=1 << 22)
    # (100, 0) turned by -90 degrees: vq = (-100 * 511 + 256) >>> 9 = -100
    assert nco.derotate(100, 0) == (0, -100)


def test_rotation_by_eighth_turn():
    nco = m.Nco(theta=1 << 21)
    # c = s = Q[128] = 361: vi = (23104 + 256) >>> 9 = 45 and
    # vq = (-23104 + 256) >>> 9 = -45, since -44.6 rounds down
    assert nco.derotate(64, 0) == (45, -45)


def test_rotation_matches_angle():
    for theta in (0, 3 << 20, 5 << 21, 0xABC000):
        nco = m.Nco(theta=theta)
        angle = 2 * math.pi * (theta >> 14) / 1024
        exact = complex(80, -30) * cmath.exp(-1j * angle) * 511 / 512
        vi, vq = nco.derotate(80, -30)
        assert abs(vi - exact.real) <= 1.01
        assert abs(vq - exact.imag) <= 1.01


def test_derotator_saturates_both_limits():
    # (96, 96) at -45 degrees is 135.8 codes on I
    nco = m.Nco(theta=7 << 21)
    assert nco.derotate(96, -96)[0] == 127
    nco = m.Nco(theta=3 << 21)
    assert nco.derotate(96, -96)[0] == -127
    nco = m.Nco(theta=1 << 21)
    assert nco.derotate(-128, 127)[1] == 127
    nco = m.Nco(theta=7 << 21)
    assert nco.derotate(-128, -128)[1] == -127


def test_phase_advances_by_upper_frequency_bits():
    nco = m.Nco(theta=0xFFFFF0, freq=0x0000200000)
    nco.derotate(0, 0)
    assert nco.theta == 0x10
    nco = m.Nco(theta=0x000010, freq=-(0x20 << 16))
    nco.derotate(0, 0)
    assert nco.theta == 0xFFFFF0


# ------------------------------------------------------------------------------
# Loop filter
# ------------------------------------------------------------------------------

def test_loop_update_order():
    nco = m.Nco(theta=100, freq=1000, drift=10)
    nco.update(3, (2, 20, 8))
    # r = 10 + (3 * 4096 >>> 8) = 58, f = 1000 + 58 + (3 * 2^28 >>> 20) = 1826
    assert nco.drift == 58
    assert nco.freq == 1826
    assert nco.theta == 100 + 3072


def test_loop_saturates_both_limits():
    nco = m.Nco(freq=(1 << 39) - 5, drift=(1 << 23) - 2)
    nco.update(2047, (0, 0, 0))
    assert nco.drift == (1 << 23) - 1
    assert nco.freq == (1 << 39) - 1
    nco = m.Nco(freq=-(1 << 39) + 5, drift=-(1 << 23) + 2)
    nco.update(-2048, (0, 0, 0))
    assert nco.drift == -(1 << 23)
    assert nco.freq == -(1 << 39)


def test_loop_phase_wraps():
    nco = m.Nco(theta=0xFFFF00)
    nco.update(1, (0, 63, 31))
    assert nco.theta == (0xFFFF00 + 4096) & 0xFFFFFF
    nco = m.Nco(theta=0x000100)
    nco.update(-1, (0, 63, 31))
    assert nco.theta == (0x100 - 4096) & 0xFFFFFF


# ------------------------------------------------------------------------------
# Equalizer and combiner limits
# ------------------------------------------------------------------------------

def test_filter_output_saturates_both_limits():
    taps = [(32767, 0)] * 16
    assert m.filter_output(taps, [(127, 127)] * 16) == (32767, 32767)
    assert m.filter_output(taps, [(-127, -127)] * 16) == (-32768, -32768)


def test_filter_output_rounding():
    taps = [(2048, 0)] + [(0, 0)] * 15
    assert m.filter_output(taps, [(3, -5)] + [(0, 0)] * 15) == (48, -80)
    taps = [(1, 0)] + [(0, 0)] * 15
    # 64 + 64 = 128 gives 1, 63 + 64 = 127 gives 0
    assert m.filter_output(taps, [(64, 63)] + [(0, 0)] * 15) == (1, 0)
    assert m.filter_output(taps, [(-64, -65)] + [(0, 0)] * 15) == (0, -1)


def test_tap_update_saturates_both_limits():
    window = [(127, 0)] * 16
    taps = [(32767, -32768)] * 16
    updated = m.tap_update(taps, (2047, -2048), window, 0)
    assert updated[0] == (32767, -32768)
    taps = [(-32768, 32767)] * 16
    updated = m.tap_update(taps, (-2048, 2047), window, 0)
    assert updated[0] == (-32768, 32767)


def test_tap_update_step():
    # e conj(x) = (100 + 10j)(20 - 0j) = 2000 + 200j, (2000 + 2^8) >>> 9 = 4
    updated = m.tap_update([(0, 0)] * 16, (100, 10), [(20, 0)] * 16, 2)
    assert updated[0] == (4, 0)
    updated = m.tap_update([(0, 0)] * 16, (0, 0), [(127, 127)] * 16, 0)
    assert updated[0] == (0, 0)


def test_combiner_saturates_both_limits():
    assert m.combine([4095] * 4, [(32767, -32768)] * 4) == (32767, -32768)
    assert m.combine([512] * 4, [(1024, -1024)] * 4) == (1024, -1024)


def test_errors_saturate_both_limits():
    assert m.symbol_error((1536, -1536), (-32768, 32767)) == (2047, -2048)
    assert m.branch_error(4095, (2047, -2048)) == (2047, -2048)
    # (51200 + 1024) >>> 11 = 25 and (-51200 + 1024) >>> 11 = -25
    assert m.branch_error(512, (100, -100)) == (25, -25)
    assert m.phase_error((32767, -32768), (-1536, -1536)) == 2047
    assert m.phase_error((32767, 32767), (1536, -1536)) == 2047
    assert m.phase_error((-32768, -32768), (-1536, 1536)) == 2047
    assert m.phase_error((32767, -32768), (1536, 1536)) == -2048


def test_weight_clamps_both_limits():
    assert m.weight_update(4090, (2047, 2047), (32767, 32767), 0) == 4095
    assert m.weight_update(10, (-2048, -2048), (32767, 32767), 0) == 0
    # (300 * 1000 + 2^12) >>> 13 = 37
    assert m.weight_update(512, (300, 0), (1000, 5), 2) == 549


def test_soft_symbol_saturates_both_limits():
    assert m.soft_value((32767, -32768)) == (2047, -2048)
    assert m.soft_value((1024, -1024)) == (256, -256)
    assert m.soft_value((-3, 2)) == (-1, 1)


def test_slicers():
    assert m.decide((0, -1), 0) == (1024, -1024)
    values = [-1025, -1024, -1, 0, 1023, 1024]
    assert [m.slice_axis(v, 1) for v in values] == [-1536, -512, -512, 512, 512, 1536]


def test_cached_copy_rounds_and_saturates():
    assert m.cache_tap(32767) == 2047
    assert m.cache_tap(32760) == 2047
    assert m.cache_tap(32751) == 2047
    assert m.cache_tap(32743) == 2046
    assert m.cache_tap(-32768) == -2048
    assert m.cache_tap(-9) == -1
    assert m.cache_tap(-8) == 0
    assert m.cache_word((32767, -32768)) == 0x7FF800


# ------------------------------------------------------------------------------
# Burst level
# ------------------------------------------------------------------------------

def configured(burst_len, train_len, deskew, gains=(4, 20, 25), mu=0, muc=0, qam16=0):
    block = m.GangaEq()
    block.write(m.REG_CONTROL, m.control_value(1, qam16, mu, muc, train_loaded=1))
    block.write(m.REG_BURST, m.burst_value(burst_len, train_len))
    block.write(m.REG_LOOP, m.loop_value(*gains))
    block.write(m.REG_DESKEW, m.deskew_value(deskew))
    return block


def test_one_symbol_burst_by_hand():
    block = configured(1, 0, [7, 7, 7, 7])
    assert block.strobe(3) == "accepted"
    block.beat(m.sample_word([(64, 0)] * 4))
    for _ in range(8):
        block.beat(0)
    assert block.beat(0) == "discarded"

    # z_b = (2048 * 64 + 64) >>> 7 = 1024, y = 4 * 512 * 1024 >>> 11 = 1024
    assert block.queue.delivered == [0x33000000 | (256 << 12)]

    # d = (1024, 1024), phi = (-1024 * 1024 + 1024) >>> 11 = -512
    memory = block.tapm[2]
    assert memory[m.cache_address(3, 8)] == 128 << 12
    assert memory[m.cache_address(3, 0)] == 0
    assert memory[8] == 2048 << 16
    assert memory[m.loop_address(3):m.loop_address(3) + 4] == [
        0xFFFFFDFF, 0xFFFFFFFF, 0xFE0000, 512]
    assert block.cache_valid == 1 << 3


def test_samples_before_burst_read_zero():
    block = configured(2, 0, [0, 3, 0, 0])
    block.strobe(0)
    for i in range(2 * 2 + 3):
        block.beat(m.sample_word([(10 * i + 1, -i)] * 4))
    burst = block.finished[-1]
    assert burst.sample(1, -1) == (0, 0)
    # symbol 0 of branch 0 reads s[1], s[0] and zeros: the centre tap sees 0
    assert burst.records[0]["z"][0] == (0, 0)


def test_strobe_in_run_keeps_earlier_beats():
    block = configured(10, 0, [2, 0, 1, 0])
    block.strobe(5)
    for i in range(9):
        block.beat(m.sample_word([(i, i)] * 4))
    assert block.strobe(6, "run") == "accepted"
    # nine samples, dmax 2: symbols whose sample 2n + 3 came, so N = 3
    burst = block.finished[-1]
    assert burst.symbols == 3
    assert burst.kept == 9
    words = block.queue.delivered
    assert len(words) == 3
    # the early end is known only at the strobe, so no word carries last
    assert words[0] & m.FIRST
    assert not any(w & m.LAST for w in words)
    assert not (words[1] | words[2]) & m.FIRST
    assert block.flags == m.STROBE_IN_RUN


def test_strobe_outcomes():
    block = configured(4, 0, [0, 0, 0, 0])
    assert block.strobe(1) == "accepted"
    assert block.strobe(2, "load") == "accepted"
    assert block.flags == m.STROBE_IN_LOAD
    for _ in range(3):
        block.beat(0)
    assert block.strobe(13, "run") == "invalid"
    # an invalid ID takes precedence over the state and sets its flag alone
    assert block.flags == m.STROBE_IN_LOAD | m.INVALID_ID
    assert block.cache_valid == 1 << 2
    assert len(block.queue.delivered) == 1
    assert block.beat(0) == "discarded"
    block.write(m.REG_CONTROL, m.control_value(enable=0))
    assert block.strobe(1) == "refused"
    assert block.flags & m.STROBE_REFUSED
    block.write(m.REG_CONTROL, m.control_value(enable=1))
    block.strobe(0)
    for _ in range(8):
        block.beat(0)
    block.strobe(1, "writeback")
    block.strobe(2, "pending")
    assert block.flags & (m.STROBE_IN_WRITEBACK | m.STROBE_REPLACED) == (
        m.STROBE_IN_WRITEBACK | m.STROBE_REPLACED)
    for _ in range(8):
        block.beat(0)
    block.strobe(3, "tail")
    value, mask, either = block.expected_status()
    assert either == m.STROBE_IN_RUN | m.STROBE_IN_WRITEBACK
    assert mask & either == 0
    block.write(m.REG_STATUS, 0xFF)
    assert block.expected_status() == (0, 0x1FF, 0)


def test_reload_refuses_strobes():
    block = m.GangaEq()
    block.write(m.REG_CONTROL, m.control_value(enable=1))
    assert block.status() == m.TRAIN_RELOAD
    assert block.strobe(0) == "refused"
    block.write(m.REG_CONTROL, m.control_value(enable=1, train_loaded=1))
    assert block.status() == m.STROBE_REFUSED
    assert block.strobe(0) == "accepted"
    assert block.status() & m.BUSY


def test_register_fields():
    block = m.GangaEq()
    assert block.read(m.REG_ID) == 0x47450001
    block.write(m.REG_BURST, 0xFFFFFFFF)
    assert block.read(m.REG_BURST) == 0x01FF0FFF
    block.write(m.REG_BURST, 0)
    assert block.read(m.REG_BURST) == 1
    block.write(m.REG_CONTROL, 0xFFFFFFFF)
    assert block.read(m.REG_CONTROL) == 0xFF3
    block.write(m.REG_LOOP, 0xFFFFFFFF)
    assert block.read(m.REG_LOOP) == 0x1F3F1F
    block.write(m.REG_BURST, m.burst_value(10, 300))
    assert m.BurstConfig(0, block.burst, 0, 0).train_len == 256
    assert not block.mapped(0x0008)
    assert not block.mapped(0x8100)
    assert block.mapped(0xC0FF)


def test_stalled_decoder_keeps_last_word():
    block = configured(300, 0, [0, 0, 0, 0])
    block.drain_always = False
    block.strobe(4)
    for i in range(600):
        block.beat(m.sample_word([(i % 50, 3)] * 4))
    words = block.queue.delivered
    assert len(words) == 256
    assert block.queue.dropped == 44
    assert words[254] & m.GAP == 0
    assert words[255] & (m.GAP | m.LAST) == m.GAP | m.LAST
    assert block.flags & m.FIFO_OVERFLOW
    assert block.symbols_queued == 256


def test_cold_burst_converges():
    rng = random.Random(5)
    symbols = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(200)]
    block = configured(160, 160, [0, 0, 0, 0], gains=(31, 63, 31), mu=2, muc=4)
    for n in range(160):
        a = symbols[n - 4] if n >= 4 else 0
        block.write(0x8000 + n, ((int(a.real * 64) & 0xFF) << 8) | (int(a.imag * 64) & 0xFF))
    block.strobe(0)
    for i in range(2 * 160):
        k = i - 1
        value = 0.3 * symbols[k // 2] if k >= 0 and k % 2 == 0 else 0
        block.beat(m.sample_word([(round(value.real * 128), round(value.imag * 128))] * 4))
    records = block.finished[-1].records
    first = max(abs(r["e"][0]) + abs(r["e"][1]) for r in records[0:10])
    late = max(abs(r["e"][0]) + abs(r["e"][1]) for r in records[-20:])
    assert first > 400
    assert late < 40


def test_ring_write_into_an_entry_clears_its_valid_flag():
    block = m.GangaEq()
    block.write(m.REG_CACHE_VALID, 0xFFF)
    block.write(0x9000 + 8, 1)
    assert block.cache_valid == 0xFFF
    block.write(0xA000 + m.cache_address(5, 15), 1)
    block.write(0xC000 + m.loop_address(11) + 3, 1)
    assert block.cache_valid == 0xFFF & ~(1 << 5) & ~(1 << 11)


# ------------------------------------------------------------------------------
# Grade register
# ------------------------------------------------------------------------------

GRADE_NEIGHBOURS = list(range(0x0008, 0x000F)) + [0x0010, 0x001F] + \
    [0x000F | (1 << bit) for bit in range(5, 15)]


def test_grade_value_per_grade():
    # T = ceil(128 / LANES) + 4 is 36 at four lanes and 26 at six
    assert m.GangaEq(4).read(m.REG_GRADE) == 0x00032404
    assert m.GangaEq(6).read(m.REG_GRADE) == 0x00031A06
    assert m.GangaEq().read(m.REG_GRADE) == 0x00032404


def test_grade_fields():
    for lanes in range(4, 9):
        value = m.GangaEq(lanes).read(m.REG_GRADE)
        assert value & 0xF == lanes
        assert (value >> 8) & 0x3F == math.ceil(128 / lanes) + 4
        assert (value >> 16) & 0xF == 3
        assert value & ~0x000F3F0F == 0


def test_grade_lanes_outside_the_range_refused():
    for lanes in (3, 9):
        with pytest.raises(ValueError):
            m.GangaEq(lanes)


def test_grade_write_answered_done_and_ignored():
    for lanes in (4, 6):
        block = m.GangaEq(lanes)
        block.write(m.REG_CONTROL, m.control_value(qam16=1, mu=5, muc=9))
        block.write(m.REG_BURST, m.burst_value(100, 20))
        block.write(m.REG_CACHE_VALID, 0x5A5)
        before = [block.read(address) for address in range(m.REG_ID, m.REG_SYMBOLS + 1)]
        for pattern in (0xFFFFFFFF, 0x12345678, 0):
            block.write(m.REG_GRADE, pattern)
            assert block.read(m.REG_GRADE) == m.grade_value(lanes)
        assert [block.read(address) for address in range(m.REG_ID, m.REG_SYMBOLS + 1)] == before

        # answered as a write to ID is
        assert block.mapped(m.REG_GRADE) and block.mapped(m.REG_ID)
        block.write(m.REG_ID, 0xFFFFFFFF)
        assert block.read(m.REG_ID) == m.ID_VALUE


def test_grade_neighbours_unmapped():
    block = m.GangaEq(6)
    for address in GRADE_NEIGHBOURS + [0x00FF, 0x7FFF, 0x8100, 0x8FFF, 0x9100, 0xA1FF, 0xD000, 0xFFFF]:
        assert not block.mapped(address), hex(address)
        assert block.read(address) is None
    assert block.mapped(0x800F)
    assert [address for address in range(0x8000) if block.mapped(address)] == list(range(8)) + [m.REG_GRADE]


def test_grade_kept_over_reset_and_mbist():
    block = m.GangaEq(6)
    block.reset()
    block.mbist()
    assert block.read(m.REG_GRADE) == 0x00031A06


# ------------------------------------------------------------------------------
# Closing stimuli of the limits cases
# ------------------------------------------------------------------------------

import case_extras
import make_cases


def extras_case(lanes):
    case = make_cases.Case("extras_lanes%d" % lanes, 3200 + lanes, "closing stimuli", lanes)
    case.prologue()
    case.calibrate()
    start = len(case.script)
    case_extras.append_checks(case, lanes)
    return case, case.script[start:]


def record_field(entry, shift, bits):
    return (entry >> shift) & ((1 << bits) - 1)


def test_extras_add_no_burst_at_eight_lanes():
    case, added = extras_case(8)
    codes = [record_field(entry, 120, 8) for entry in added]
    assert make_cases.OP_STROBE not in codes and make_cases.OP_BEAT not in codes
    assert make_cases.OP_ARM in codes


def test_extras_drive_every_crossing_reset_at_three_offsets():
    for lanes in (4, 6, 8):
        case, added = extras_case(lanes)
        arms = [entry for entry in added if record_field(entry, 120, 8) == make_cases.OP_ARM]
        points = (sum(len(offsets) for offsets in case_extras.RING_ACCESS.values())
                  + sum(len(offsets) for offsets in case_extras.MBIST_START.values())
                  + sum(len(offsets) for offsets in case_extras.MBIST_STATUS_COPY.values()))
        assert len(arms) == points


def test_extras_references_odd_in_both_bytes():
    for lanes in (4, 6):
        case, added = extras_case(lanes)
        writes = [entry for entry in added
                  if record_field(entry, 120, 8) == make_cases.OP_RING_WRITE
                  and record_field(entry, 72, 8) == 0x80
                  and record_field(entry, 64, 16) < case_extras.RING_WORDS]
        assert len(writes) == case_extras.SYMBOLS
        assert all(record_field(entry, 0, 16) & 0x0101 == 0x0101 for entry in writes)
        burst = case.model.finished[-1]
        assert (burst.remote, burst.symbols) == (case_extras.REMOTE, case_extras.SYMBOLS)


def test_extras_periods_wait_odd_and_even_stretches():
    case, added = extras_case(4)
    strobe = [record_field(entry, 120, 8) for entry in added].index(make_cases.OP_STROBE)
    offset = record_field(added[strobe], 80, 16)
    beats = []
    for entry in added[strobe + 1:]:
        if record_field(entry, 120, 8) == make_cases.OP_BEAT:
            assert record_field(entry, 96, 16) == 0
            offset += record_field(entry, 80, 16)
            beats.append(offset)
    assert len(beats) == 2 * case_extras.SYMBOLS + max(case_extras.DESKEW)

    # symbol starts more than T = 36 apart, with idle stretches of 0 to 3
    starts = beats[0::2]
    assert {b - a for a, b in zip(beats[0::2], beats[1::2])} == {18}
    assert {b - a - 37 for a, b in zip(starts, starts[1:])} == {0, 1, 2, 3}


# ------------------------------------------------------------------------------
# Raw-beat queue timing
# ------------------------------------------------------------------------------

def queue_with_beats(lanes, cold_load, cold, beats, burst_len=6):
    queue = m.RawBeatQueue(lanes, cold_load)
    taken = []
    fields = m.StrobeFields(cold, burst_len, 0)
    for n, cycle in enumerate(beats):
        flag, kept = queue.apply(cycle, fields if n == 0 else None, True)
        taken.append(kept)
    return queue, taken


def test_cold_load_by_grade():
    assert m.cold_load_of(4) == m.COLD_LOAD_HELD
    assert m.cold_load_of(6) == m.COLD_LOAD_HELD
    assert m.cold_load_of(8) == m.COLD_LOAD_EARLY


def test_held_cold_load_fills_the_queue_at_t_plus_20():
    # bucket full at the strobe, tokens one cycle after it and T/2 apart
    queue, taken = queue_with_beats(6, m.COLD_LOAD_HELD, True, [0, 1, 3, 14, 27])
    queue.run_to(40)
    assert all(taken)
    assert queue.occupancy[20] == 4 and queue.occupancy[21] == 4
    assert queue.occupancy[22] == 3
    assert queue.peak() == 4


def test_early_cold_load_pops_at_t_plus_5():
    queue, taken = queue_with_beats(6, m.COLD_LOAD_EARLY, True, [0, 1, 3, 14, 27])
    queue.run_to(40)
    assert queue.occupancy[5] == 3 and queue.occupancy[6] == 2
    assert queue.peak() == 3


def test_warm_load_pops_at_t_plus_10():
    for cold_load in (m.COLD_LOAD_HELD, m.COLD_LOAD_EARLY):
        queue, taken = queue_with_beats(6, cold_load, False, [0, 1, 3])
        queue.run_to(20)
        assert queue.occupancy[10] == 3 and queue.occupancy[11] == 2


def test_full_queue_drops_a_beat_in_the_pop_cycle():
    queue, taken = queue_with_beats(4, m.COLD_LOAD_HELD, True, [0, 1, 2, 3, 21, 22])
    assert taken == [True, True, True, True, False, True]
    assert queue.dropped == [21]


def test_strobe_at_the_guard_is_held_behind_a_fast_burst():
    # hold 20 + T/2 after a cold burst, first pop 21 cycles into the load
    for lanes, lost in ((6, [(2, 4), (2, 5), (2, 6)]), (4, [(2, 4), (2, 5)])):
        case = make_cases.limits_case(lanes)
        guard = dict(case.sections)["guard"]
        hold = guard.queue.loads[1][0] - guard.strobe_cycles[1]
        assert hold == 20 + m.symbol_cycles(lanes) // 2
        assert guard.dropped() == lost
        assert dict(case.sections)["idle"].dropped() == []
        assert dict(case.sections)["beyond"].dropped() == [(1, 4)]


def test_early_cold_load_still_loses_a_beat_at_the_guard():
    for lanes in (4, 6):
        case = make_cases.limits_case(lanes, m.COLD_LOAD_EARLY)
        sections = dict(case.sections)
        assert sections["guard"].dropped() == [(2, 4)]
        assert sections["idle"].queue.peak() == 3
