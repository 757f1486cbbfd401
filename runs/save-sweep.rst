.. ============================================================================
.. save-sweep.rst        The save of a quiet run at the ports
.. ============================================================================

=================================
Save of a quiet run at the ports
=================================

1 Purpose
=========

The save of a quiet run (specification Section 5.3) is meant to leave the
soft symbols and the final loop state unchanged, and the cases that run it
check soft-symbol words, STATUS and CACHE_VALID after the next write-back.
A copy of the RTL whose derotator restarts its silence count in every cycle
without a beat or a burst start (``rtl/derot_unit.sv``, the branch that
clears ``silent`` inverted) never lets an open input go quiet, so no run is
ever saved. This record gives the runs of the save sweep of the CACHE_VALID
bench, described in test document Section 6, which shows the save at the
ports and fails that copy. No RTL changed.

2 What the ports show
=====================

Three things at the ports depend on the save:

- CACHE_VALID. The save's write-back clears the remote's flag as it starts
  and sets it as it ends (specification Table 6a), so a cut burst's cold
  remote reads set once the save is over, while its input is still open.
- The next strobe. A strobe that finds the run saved starts its load at
  once (specification Table 5, "Saved run"), so the next burst's first
  soft-symbol word comes as many cycles after its strobe as from idle.
  Without the save the strobe ends a run, the write-back follows and then
  the load, and the beats of the next burst wait in the raw-beat queue.
- STATUS. The strobe sets strobe_in_run either way; without the save,
  input_overrun can be set as well when the queue overflows behind the
  write-back.

3 Runs
======

The runs are of commit 42969b4, whose RTL is that of commit 2e1e07e, but
where the table names another.

Table 1. Save sweep runs

===============================================  ==========================================================
Run                                              Result
===============================================  ==========================================================
``make cache-valid``, seed 1                     Every part passes all four sweeps; save sweep 68, 64 and
                                                 60 frames, 0 failures, saves ended 59 to 94 cycles after
                                                 the last beat
``make cache-valid-verilator``, seed 1           Every part passes all four sweeps
``make cache-valid`` with ``CACHE_VALID_SEED``   30 of 30 part runs pass; saves ended 59 to 97 cycles
101 to 110                                       after the last beat
``make cache-valid-refuses-save``, seeds 1 and   Every part refused at every seed: the cut burst's flag
101 to 110                                       reads 000 from G\ :sub:`I` on
``make cache-valid-save-silence``, seed 1        See Table 2
CI of a fresh clone of commit 94f3f21, empty     41 of 41 steps passed in 128 minutes, the save sweep and
home folder                                      its refusal among them
===============================================  ==========================================================

The refusal's first frame in ``lanes6`` with seed 1 gives::

    FAIL save frame 0: CACHE_VALID read 000 121 cycles after the last beat of remote 4, not saved
    FAIL save frame 0: first word of remote 7 140 cycles after its strobe, 104 from idle, 23 beats of remote 4 before
    FAIL save frame 0, next burst: sequencer still busy
    FAIL save frame 0: STATUS 205 after the strobe that ended the saved run
    FAIL save frame 0: CACHE_VALID read 010 after remotes 4 and 7

The next burst lost beats in the overflowing queue (STATUS.input_overrun),
so it never ended.

Table 2. Copies of the RTL with another silence before a run is quiet

======  ===========  ===========  ===========
Cycles  ``lanes4``   ``lanes6``   ``lanes8``
======  ===========  ===========  ===========
1       fails        fails        fails
16      fails        fails        fails
24      fails        fails        fails
29      fails        fails        passes
30      passes       passes       passes
31      passes       passes       passes
33      passes       passes       passes
40      passes       passes       passes
======  ===========  ===========  ===========

The sweep bounds the save from both sides, but a silence of 30 or 31 cycles
moves the shortest save inside the 2-cycle tolerance of the reads, and a
longer one only delays a save that the interface's guard still covers. The
32 cycles are therefore not pinned at the ports; the README lists this.
