# ==============================================================================
# test_raw_beat_queue.py  Load start of the raw-beat queue's sequencer
# ==============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import ganga_eq_model as m


# ------------------------------------------------------------------------------
# Strobe in a load
# ------------------------------------------------------------------------------

WARM = m.StrobeFields(False, 4, 0)


def cancelled_load(lanes, offset):
    """A warm load with one beat, cancelled by a strobe offset cycles after
    its start."""
    queue = m.RawBeatQueue(lanes)
    queue.apply(0, WARM, True)
    flag, _ = queue.apply(offset, WARM, False)
    assert flag == "strobe_in_load"
    queue.run_to(offset + 40)
    return queue


@pytest.mark.parametrize("lanes", [4, 6, 8])
def test_load_waits_for_a_beat_starting_with_the_strobe(lanes):
    # The warm load releases the beat in its sixth cycle, in which the
    # derotator takes it, so the new load must start after the beat.
    queue = cancelled_load(lanes, 6)
    starts = [cycle for cycle, _ in queue.loads]
    assert starts[0] == 0
    assert starts[1] > 6 + 4


@pytest.mark.parametrize("lanes", [4, 6, 8])
def test_load_starts_at_once_before_the_beat_is_released(lanes):
    queue = cancelled_load(lanes, 3)
    assert [cycle for cycle, _ in queue.loads] == [0, 3]
