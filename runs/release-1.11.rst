.. ============================================================================
.. release-1.11.rst      Ring answers at the edges of an MBIST run
.. ============================================================================

============
Release 1.11
============

1 Result
========

Release 1.11 builds a new layout of every part from RTL at commit 2e1e07e,
and ``make signoff`` ran in a fresh clone of that commit beside the lock
(run 97). Table 0 gives its verdicts.

Table 0. Sign-off of run 97, commit 2e1e07e

============  ==================================  ==========================
Part          Sign-off                            Own checks
============  ==================================  ==========================
``lanes4``    SIGNOFF PASS, 29 passed             8 of 8
``lanes6``    SIGNOFF PASS, 29 passed             8 of 8
``lanes8``    SIGNOFF PASS, 29 passed             8 of 8
============  ==================================  ==========================

The abstracts of the two grades compared equal and the derivative's shares
what it must with the six-lane grade. The run took 170 minutes, with the
six- and eight-lane layouts built in the same clone beside the four-lane
sign-off, and its last lines per part were:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes4: 35.94 mW, macros 1.69 mW, 98.7% of the pins annotated, at most 37.4 mW
   own checks: 8 passed, 0 failed
   SIGNOFF PASS ganga_eq-lanes6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes6: 37.73 mW, macros 2.07 mW, 98.8% of the pins annotated, at most 39.0 mW
   own checks: 8 passed, 0 failed
   compare grades: 0 differences
   SIGNOFF PASS ganga_eq-lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes8: 37.58 mW, macros 2.32 mW, 98.8% of the pins annotated, at most 38.4 mW
   own checks: 8 passed, 0 failed
   compare derivative: 149 signal pins, 0 differences in what must be shared

The clock insertion of ``lanes6`` in shift and capture, which missed 3.0 ns
by 0.038 ns in release 1.10, is 2.984 ns in this layout. No remedy aimed at
its cause was made, and the margin is small.

``signoff run ... --release`` was not run. The CI of a fresh clone of
commit 2e1e07e with an empty home folder ran beside the sign-off and passed
all 40 of its steps in 123 minutes.

2 Ring answers at the edges of an MBIST run
===========================================

Release 1.10 answered a CACHE_VALID write with ``cache_open`` of the write's
own cycle, while the flags register performs the write only below the MBIST
clear and the write-back's own updates. ``mbist_controller`` lowers
``mbist_busy`` and raises ``mbist_end`` on the same edge, so in the first
cycle after a run ``cache_open`` was high and the answer done, while
``mbist_end`` cleared every flag in place of the write. The sequencer now
forms one signal, ``cache_taken``, that excludes ``mbist_hold``,
``mbist_end``, ``writeback_start`` and ``writeback_done``, and both the
write branch and the answer use it (commit 6bc62e4).

The register file's other answers were read for the same fault. A register
write is performed in its own cycle and answered done; a CONTROL write in
the cycle of ``mbist_end`` counts as made during the run, so
train_loaded then leaves train_reload set, as specification Section 8.2
now says. A tap-memory access keeps ``ring_busy`` high until its answer, so
no MBIST run can start under it, and ``tap_ring_ok`` is the flag that
performs it. A ``u_train`` access was answered not done whenever MBIST was
seen between the request and the answer, although an access decided in the
last cycle before ``mbist_busy`` rises reaches the macro. The training port
now returns ``train_ring_ok`` with its acknowledge, high when the access
reached the macro, and the register file answers from it alone.

The CACHE_VALID bench has two new sweeps. The end sweep requests runs
through the TAP and sends a random non-zero CACHE_VALID write aimed from 10
cycles before to 6 after the run's last cycle, 4 frames at each offset, and
checks the flags at the ports after the run. The start sweep sends a
``u_train`` write aimed from 6 cycles before to 6 after ``mbist_busy``
rises and checks the answer against the functional writes at the macro's
pins, since the March test overwrites the word.

Table 1. MBIST sweeps, seed 1, every part (the same counts in each part)

==========================  ==========================================  ==========================================
RTL                         End sweep (68 frames)                       Start sweep (52 frames)
==========================  ==========================================  ==========================================
Commit 4af58fc (release     23 done, 45 not done, 5 in the cycle of     17 done, 35 not done, 9 at the start, 13
1.10), one sweep a run      the end pulse, 5 failures, each "answered   failures, each "answered not done, u_train
                            done, CACHE_VALID read 000"                 word .. written"
Commit 6bc62e4, all three   19 done, 49 not done, 4 in the cycle of     30 done, 22 not done, 9 at the start, 0
sweeps in one run           the end pulse, 0 failures                   failures
==========================  ==========================================  ==========================================

Seeds 101 to 110 refused the RTL of 4af58fc in both sweeps of every part
(2 to 15 failures a sweep) and passed all 30 part runs of the mended RTL.
Verilator gives the same verdicts. ``make cache-valid``,
``cache-valid-verilator``, ``cache-valid-refuses`` and
``cache-valid-refuses-mbist`` are in CI. The unit benches of the register
file, the training port and the combiner check ``train_ring_ok``, and the
register file's bench fails the RTL of 4af58fc on a read that reached the
macro ahead of an MBIST start. The ring proofs take ``train_ring_ok`` as a
free input and passed again.

3 Layouts of the new RTL
========================

The clean checkout of commit 6bc62e4 (run 94) stopped the four- and
six-lane layouts after their global route, each with one gcell edge a track
over its adjusted capacity on Metal3: above ``u_train`` in ``lanes4`` and in
the lane band in ``lanes6``. The router had first given the upper layers
closer tracks as a last resort, and its extra rounds ended on that one edge.

.. code-block:: text

   route: global route overflow 1 tracks first, 1 tracks last, worst setup 0.17338757324218748 ns
   route: global route outside its limits, no detailed route

Every part now places with the routability target at 0.80 of the tracks,
which the derivative already used, so the placer swells cells earlier
where the trial routes crowd (commit 39ca1d2). In a working-tree trial
(run 95) both grades ended both global routes without overflow, at +0.233
and +0.061 ns of setup against +0.173 and +0.079 ns.

The eight-lane layout of run 94 routed, but its sign-off failed the
electrical item on one net, a four-input NOR into the training flag flop.
A second build of that part had been started in the same clone while the
sign-off built it, so run 95 rebuilt it alone with the same settings in
effect, and the electrical item failed there in the same way:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_combiner.training_held$_DFF_PN0_/D 2.959 ns (at most 2.507), _070516_/Y 2.958 ns (at most 2.507)

The net carried 0.04 pF and a slew of 1.15 ns on the route stage's
extraction and 0.11 pF after the ECO stage, whose own routing took it
round. Design repair at the start of the ECO stage left it unchanged in
run 95, since the net was short then. The ECO stage now ends with one
round of slew and load repair on the extracted detailed routes, which
routes the changed nets again and is undone if timing gets worse (commits
cadb1f9 and 2e1e07e). On the same layout it placed one repeater, the slew
fell to 0.35 ns and setup and hold stayed at +0.397 and +0.114 ns.

The clean checkout of commit 39ca1d2 (run 96) gave SIGNOFF PASS for
``lanes4``, and its own floorplan check failed one pair:

.. code-block:: text

   FAIL chain1: u_ring_node.u_ack_sync.meta$_DFF_PN0_ and u_ring_node.u_ack_sync.q$_DFF_PN0_ sit on distant clock branches with no lockup latch between them

A latch may not follow a synchronizer's first stage, which must drive its
second stage alone. The tree stage now moves the second stage's clock pin
onto the first stage's leaf net, or the reverse, where the net has room
under the tree's fanout and both pass the same clock gates, and a first
stage that moves gets a latch from the flop ahead of it when it leaves that
flop's branch. Moving the first stage alone, as a first trial did, left
``u_ring_node.pipe[8][0]`` and the first stage on distant branches; the
order and the check now avoid that, and the trial's floorplan check read
no distant pair without a latch.

The runs of this release are listed in Table 2, and their figures stand in
Table 1 of the runs' README.

Table 2. Runs of this release

==========================  =======  =============================================================
Run                         Part     Outcome
==========================  =======  =============================================================
94, clean checkout of       lanes4   Global route 1 track over, setup +0.173 ns, stopped
6bc62e4                     lanes6   Global route 1 track over, setup +0.079 ns, stopped
                            lanes8   Routed, setup +0.397 ns, hold +0.114 ns; sign-off stopped
                                     after the electrical item failed on one net's slew
95, working-tree trials     lanes4   Target 0.80: no overflow, +0.233 ns at global route; the
                                     pair move, second version: no distant pair without a latch
                            lanes6   Target 0.80: no overflow, +0.061 ns at global route
                            lanes8   Design repair ahead of the ECO: slew unchanged, 2.958 ns;
                                     repair on the extracted routes: 0.35 ns, timing unchanged
96, clean checkout of       lanes4   SIGNOFF PASS, 29 passed; own floorplan check failed on the
39ca1d2                              split synchronizer pair; stopped in lanes6
97, clean checkout of       every    Table 0
2e1e07e                     part
==========================  =======  =============================================================

4 Not run or open
=================

- The starting utilization of ``lanes6`` (53.67%) and ``lanes8`` (53.58%),
  as in release 1.9.
- The clock insertion of ``lanes6`` in the test modes meets its limit by
  0.016 ns, without a remedy for the cause found in release 1.10.
- The review findings left open in release 1.10, and the review cases,
  which run outside CI.
- The protocol models, which do not have the save states.
- The sequencer and review cases on the netlists: they ran on the RTL alone.
- The capture peak of ``lanes8``, 1.73% on VSS at the fast corner (1.62% in
  release 1.10), which the IR check reports against 1.6% outside the
  allowance's basis.
- A CACHE_VALID write in the cycle in which MBIST starts: answered from the
  condition that performs it, but not driven by a bench, since MBIST clears
  every flag when it ends.
- Timing simulation of the reset crossings at gate level, and mutants 90
  and 91, argued as in release 1.8.
