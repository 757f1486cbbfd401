.. ============================================================================
.. release-1.9.rst       New layouts with the sequencer, ring and test mends
.. ============================================================================

===========
Release 1.9
===========

1 Result
========

Release 1.9 builds a new layout of every part from RTL at commit f83bd4c,
and ``make signoff`` ran in a fresh clone of that commit beside the lock
(run 90). Table 0 gives its verdicts.

Table 0. Sign-off of run 90, commit f83bd4c

============  ==================================  ====================
Part          Sign-off                            Own checks
============  ==================================  ====================
``lanes4``    SIGNOFF PASS, 29 passed             8 of 8
``lanes6``    SIGNOFF PASS, 29 passed             8 of 8
``lanes8``    SIGNOFF PASS, 29 passed             8 of 8
============  ==================================  ====================

The abstracts of the two grades compared equal and the derivative's shares
what it must with the six-lane grade. The run took 122 minutes, and its
last lines per part were:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes4: 35.92 mW, macros 1.69 mW, 98.7% of the pins annotated, at most 37.4 mW
   own checks: 8 passed, 0 failed
   SIGNOFF PASS ganga_eq-lanes6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes6: 37.30 mW, macros 2.07 mW, 98.8% of the pins annotated, at most 39.0 mW
   own checks: 8 passed, 0 failed
   compare grades: 0 differences
   SIGNOFF PASS ganga_eq-lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes8: 37.05 mW, macros 2.32 mW, 98.8% of the pins annotated, at most 38.4 mW
   own checks: 8 passed, 0 failed
   compare derivative: 149 signal pins, 0 differences in what must be shared

``signoff run ... --release`` was not run. The CI of a fresh clone of
commit f83bd4c with an empty home folder ran beside the sign-off and passed
35 of its 36 steps in 92 minutes. The refusal of the test-mode bench stopped
at its patch, which the sequencer's later edits had moved; written again
(commit da3862d, no build input), it came off whole and all 12 runs failed
on ``a_z_held`` as required.

2 Defects and their tests
=========================

Each mend has a test of the project's own that fails on the RTL before it
and passes after it, at every part that it names.

Table 1. Defects and tests

==============================  =============================  ====================================  ======================
Defect                          Mend                           Test                                  Before the mend
==============================  =============================  ====================================  ======================
A strobe cancelling a load in   The derotator is not idle      ``load_cancel_lanes4/6/8``, every      word 99 wrong at every
the derotator's first cycle     while a beat of the current    offset 1 to 26 after a warm load and  part (warm offset 6,
hands its beat to the new       burst waits (a38d46f)          1 to 19 after a cold one, words,      at eight lanes also
burst                                                          STATUS and write-back                 cold offset 1)
A strobe ending a cut-short     A run silent for 32 cycles is  ``run_end_lanes4/6/8``, cuts of 1 to  word 20 wrong at every
run after the guard loses       saved and written back, and a  25 beats at three paces, strobes at   part, STATUS 0x205 in
beats                           beat of the burst undoes the   G_I, strobes through the save,        an early version
                                save (a38d46f)                 resumed runs
Assertions fire in test mode    Every assertion is off while   ``test_mode_tb``, shift and capture   24 of 24 runs fail on
                                ``test_mode`` is high          from a random start and after a       ``a_z_held`` (six
                                (8c4e3de)                      burst, seeds 1 to 6                   seeds, both grades,
                                                                                                     both simulators)
A ring reset during a handed-   ``bus_req`` from flops that    ``ring_cross_tb`` skew rows, each     874 outcomes of the
over access can repeat it       the ring reset cannot clear    order of the clears 105 ps around a   ring skew row, a done
                                into a false request, and      ``clk`` edge                          read with zero data
                                ``ack_flag`` from the held                                           in the core skew row
                                answer's own flag (dd61b4d)
==============================  =============================  ====================================  ======================

The sequencer cases run in ``make seq-cases`` (both simulators) and
``seq-cases-refuse`` on the RTL of commit 8c4e3de; the sign-off bench
already holds its twelve runs, so they run on the RTL alone. The test-mode
bench runs in ``make test-mode`` and ``test-mode-refuses``, and the ring
bench in the unit run, ``units-ring_cross-refuses`` and
``units-ring_cross-random`` (seeds 1 to 3 from random register values,
once its register-file model waited for the first core reset). The reset
crossings of the design are listed in ``signoff/crossings.toml``; the
sign-off judges no reset-domain crossing and failed the two entries of
scheme other that first named them, so they stand as a commented list.

3 Lockup latches on the built tree
==================================

The clock-tree stage puts a latch between consecutive chain flops whose
clock paths meet more than three tree cells above either, and the chain
definition lists every latch (specification Section 8.1). The floorplan
check traces each chain through its latches and fails a distant pair
without one; the own checks' refusal bypasses one latch of the final
layout and sees it fail. The rule took four layout runs to settle:

- Run 88 (commit f8ecba5) clocked each latch from its flop's leaf net.
  The six-lane sign-off failed electrical, 392 pins over the fanout of 8
  on clock leaves, and crossings, a latch behind the TAP reset's first
  stage and two entries of scheme other that matched nothing. The
  four-lane hand-off failed its read-back: the extractor left one pin of
  net3462 apart from its driver, where the router had drawn a 25 nm
  Metal2 segment inside a via pad.
- Leaves with seven sinks and a search of nearby leaf nets with room still
  left 50 (six lanes) and 92 (eight lanes) latches without room at the rule
  of two cells, since that rule asked for 1,269 and 1,277 latches. At three
  cells it asks for 410 and 433, and every latch found room.
- Run 89 (commit e7aac0f) placed each latch beside its clock net's driver
  after a four-lane trial, whose latches hung long wires on their leaves
  and gave a skew of 0.667 ns. Its four-lane sign-off failed crossings
  again: a reset synchronizer's first stage stood ahead of a distant flop,
  and its latch loaded it. The tree stage now puts no latch behind a first
  stage, and run 90 is the release run.

After each extraction the flow now finds any routed net that the resistor
network leaves in pieces and extracts it again from a copy of the DEF
without that net's segments under 60 dbu; on the layout of run 88 it found
and joined net3462.

Table 2. Lockup latches of run 90

============  ================  ======================  ======================
Part          Latches in all    On distant branches     Pairs behind a first
                                of the tree             stage, without one
============  ================  ======================  ======================
``lanes4``    605               354                     7
``lanes6``    653               410                     6
``lanes8``    672               433                     3
============  ================  ======================  ======================

4 IR drop at the training load and the whole run's power
========================================================

The sign-off's power and IR items now span the workload's burst
(``workload_from_ns`` to ``workload_to_ns``), the training load of the
specification's allowance ("Grid at the training load"). The whole run's
power limits of specification Section 10 stand in the own check
``workload-power``.

Table 3. Power and static drop of run 90, typical corner

============  ==============  ==============  ================  ================
Part          Burst power     Drop at the     Whole-run power   Drop in shift
                              burst (limit    (own check)       (VDD, VSS)
                              1.6%)
============  ==============  ==============  ================  ================
``lanes4``    68.11 mW        0.879%          35.92 mW          0.45%, 0.45%
``lanes6``    87.30 mW        1.042%          37.30 mW          0.43%, 0.42%
``lanes8``    104.84 mW       1.224%          37.05 mW          0.48%, 0.54%
============  ==============  ==============  ================  ================

5 Starting utilization
======================

The save of a silent run adds about 378 flops with their restore
multiplexers, about 21,000 um2, and the six- and eight-lane netlists start
at 53.65% and 53.59% in their frozen outlines, over the slot's 53.5% and
the grade's 53.0% at six lanes and over 52.5% to 53.0% at eight. They
stand open in the pending list. Three other mends were weighed from the RTL
and rejected: a timeout that closes a silent burst's input adds a limit on
gaps inside a burst that Table 2 of the interface does not have, and
breaks a front end at half the highest rate at four lanes; a raw-beat
queue deep enough for the wait needs 8 to 9 entries of about the same area
and changes the interface's four; and a load beside the write-back needs
the tap ports that the write-back holds. None was built.

6 Not run or open
=================

- The starting utilization of ``lanes6`` and ``lanes8`` (Section 5).
- The sequencer cases on the netlists: the sign-off bench holds its twelve
  runs, so they ran on the RTL alone, in both simulators.
- The state-cache protocol models, which do not have the save states.
- A CACHE_VALID write in the cycle in which MBIST starts or a write-back
  ends can be answered otherwise than it is done; this was found by
  reading the RTL, and nothing was changed or tested for it.
- The capture peak of ``lanes8``, 1.67% on VSS at the fast corner, which
  the IR check reports against 1.6% outside the allowance's basis.
- Timing simulation of the reset crossings at gate level.
- Mutants 90 and 91, argued as in release 1.8.
