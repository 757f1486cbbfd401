.. ============================================================================
.. release-1.7.rst       Raw-beat queue, mutants, power and the release run
.. ============================================================================

===========
Release 1.7
===========

1 Result
========

Release 1.7 changes no part. Its RTL, layouts and limits are those of
release 1.6, with the eight-lane limits' new die-area goal, and its work is
in the raw-beat queue's derivation and cases, the mutants, the power of
every mode and the records. Run 80 is the clean-checkout build of commit
8a9abc6: a fresh clone of that commit beside the locked limits ran ``make
signoff SIGNOFF_ARGS=--record``, which rebuilt the release 1.4 layouts of
``lanes4`` and ``lanes6`` and their release 1.5 metal changes, signed off
each change with its own checks, compared the two grades' changed
abstracts and the released digests, then built the derivative from its
patched RTL to GDS and signed it off with its own checks. The own checks
now hold the IR check's analysis at the highest power, for which ``make
power-table`` runs each part's four modes at three corners first. Table 1
gives the steps.

Table 1. Release runs of run 80

=============================================  ===================  ===================  ===================
Step                                           ``lanes4`` change    ``lanes6`` change    ``lanes8``
=============================================  ===================  ===================  ===================
Base layout from the clean checkout            same netlist and     same netlist and     --
                                               DEF as released      DEF as released
Change's netlist and DEF                       same as released     same as released     --
Hand-off read back                             23 of 23 views       23 of 23 views       23 of 23 views
Sign-off with ``--record``                     OPEN, 29 passed,     PASS, 30 passed      PASS, 29 passed
                                               equiv open as
                                               listed
Own checks                                     9 of 9               9 of 9               7 of 7
Abstract comparison                            0 differences        0 differences        0 differences in
                                               with ``lanes6``      with ``lanes4``      what ``lanes6``
                                                                                         shares
``signoff run ... --release``                  --                   PASS, 31 passed,     PASS, 30 passed,
                                                                    record 23 of 23      record 23 of 23
=============================================  ===================  ===================  ===================

``make signoff`` took 110 min on 8 threads for all three parts, 35 min
more than run 79, mostly for the power table of each part before its own
checks. The eight-lane layout came out with the netlist and DEF of run 79
byte for byte, and a KLayout layout comparison found its GDS equal to run
79's (they differ in the date stamps alone). The runs' closing lines::

   SIGNOFF OPEN ganga_eq_eco-lanes4 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ganga_eq_eco-lanes6: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ganga_eq-lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   die_area_um2/max 3.0617e+06 (at most 3.092e+06)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.759%, shift drop VDD 0.69%, VSS 0.79%, peak drop VDD 1.74%, VSS 2.18% in capture at fast
   own checks: 7 passed, 0 failed
   compare derivative: 149 signal pins, 0 differences in what must be shared

The four-lane equivalence item left the same 287 of 7,429 next states
undecided as in run 79. The record of ``runs/signoff.csv`` came out
unchanged.

The clone was then moved to commit 594070a, whose later commits add the
mutant proofs, CI steps and records and no build input, and the
``--release`` runs of the six-lane change and of the derivative passed
there, each with its own output folder, in 10 min 39 s and 10 min 20 s::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq_eco-lanes6: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four-lane change was not run with ``--release``, whose equivalence
item stays open. A fresh clone of commit 594070a with an empty home folder
passed the CI, 28 steps of 28 in 19 min 17 s, the queue check and the
mutant proofs with their refusals among them::

   --- raw-beat queue occupancy against the model passed in 3 s
   --- mutant proofs refuse mutants that change an output passed in 148 s
   28 passed, 0 failed

The figures of both changes equal those of run 79, except the mutation
check's (mutants_percent 100.0 in both, control_mutants_percent 75.0 in
both, from 96.67, 70.0 and 75.0), which the limits cases raise. The IR
check's lines of the two changes::

   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.557%, shift drop VDD 0.60%, VSS 0.55%, peak drop VDD 1.33%, VSS 1.36% in capture at fast
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.750%, shift drop VDD 0.50%, VSS 0.48%, peak drop VDD 1.69%, VSS 1.66% in capture at fast

The check of the released parts found all eight digests equal, as in run
79::

   build/lanes4/synth/ganga_eq.v: OK
   build/eco_lanes6/metal/final.def: OK

2 Raw-beat queue
================

The released grades keep the release RTL, whose cold load holds the beats
of its burst until its 17 steps are done ("Ganga-EQ specification", Section
2.4). The queue was reviewed against the interface's timing rules
("Ganga-EQ design review", Section 11), and the model was given a
cycle-level copy of the path from the pins to history, with the release
cold load for ``lanes4`` and ``lanes6`` and the derivative's for ``lanes8``.
The first runs on the release RTL showed that a cold burst strobed at
exactly G = T + 58 after a burst sent at the rate's highest burstiness loses
beats at both released grades. The same timing loses beats with warm loads
and on the eight-lane RTL, so no metal change of the cold load can mend it.
The guard was too short for a burst whose periods lag its beats, and the
interface now states the guard that the front end must keep, T + 45 + P0 +
T/2 (Section 2.5 of the specification, Section 2.2 of the interface): 132
cycles in ``lanes4``, 117 in ``lanes6`` and 102 in ``lanes8``. Under that
rule no case loses a beat at either released grade, so the released parts
stay as they are, and no second metal change was made.

Each grade's case ``limits_lanesN`` has four sections, each a cold burst at
the rate's highest burstiness (beats in S, S+1 and S+3, then one a token):

- ``idle``: the strobe finds the sequencer idle, the worst occupancy inside
  the rules;
- ``beyond``: the same with a third beat in consecutive cycles, one beat
  beyond the rate;
- ``guard``: the strobe at G = T + 58 after a burst sent the same way;
- ``rule``: the strobe at the interface's guard after the same burst.

``make queue-check`` runs each case with a monitor bound into the queue and
compares its occupancy with the model's, cycle by cycle, and ``make
queue-gates`` does the same on the release 1.5 final netlists, where the
bench's STATUS reads and expected words show the lost beats. Table 2 gives
the derived figures against the measured ones.

Table 2. Raw-beat queue, derivation against simulation

====================  ========  ========  ==========  =============  ==========================
Design                Section   Peak,     Peak,       Lost,          Lost,
                                derived   simulated   derived        simulated
====================  ========  ========  ==========  =============  ==========================
``lanes4`` RTL        idle      4         4           none           none
``lanes4`` RTL        beyond    4         4           beat 4         beat 4
``lanes4`` RTL        guard     4         4           beats 4, 5     beats 4, 5
``lanes4`` RTL        rule      4         4           none           none
``lanes4`` netlist    idle      4         4           none           none (STATUS)
``lanes4`` netlist    beyond    4         4           beat 4         beat 4 (STATUS, words)
``lanes4`` netlist    guard     4         4           beats 4, 5     beats 4, 5 (STATUS, words)
``lanes4`` netlist    rule      4         4           none           none (STATUS)
``lanes6`` RTL        idle      4         4           none           none
``lanes6`` RTL        beyond    4         4           beat 4         beat 4
``lanes6`` RTL        guard     4         4           beats 4 to 6   beats 4 to 6
``lanes6`` RTL        rule      4         4           none           none
``lanes6`` netlist    idle      4         4           none           none (STATUS)
``lanes6`` netlist    beyond    4         4           beat 4         beat 4 (STATUS, words)
``lanes6`` netlist    guard     4         4           beats 4 to 6   beats 4 to 6 (STATUS, words)
``lanes6`` netlist    rule      4         4           none           none (STATUS)
``lanes8`` RTL        idle      3         3           none           none
``lanes8`` RTL        beyond    4         4           none           none
``lanes8`` RTL        guard     4         4           beats 4, 5     beats 4, 5
``lanes8`` RTL        rule      3         3           none           none
====================  ========  ========  ==========  =============  ==========================

"netlist" is the release 1.5 final netlist of the grade, where the
lost beats show in the bench's STATUS reads and expected words.

The released grades' cases were also run on the eight-lane RTL at four and
six lanes against the model's early cold load, where the idle and rule
sections peak at 3, and ``make queue-check-refuses`` requires the release
RTL to fail against the early cold load, which it does::

   idle          1601     230           3           4 none                     none
   beyond        2107     230           4           4 none                     1.4
   queue-check: FAIL limits_lanes6, 6 failures
   queue-check-refuses: refused as expected

A line of the check on the four-lane release RTL::

   Section      Cycle  Cycles  Peak model    Peak sim Lost, model              Lost, simulation
   guard         2823     598           4           4 2.4, 2.5                 2.4, 2.5
   rule          3692     598           4           4 none                     none

3 Mutants
=========

The sign-off's mutation check was drawn on the release 1.5 RTL of both
grades and on the derivative, with the limits cases as the twelfth bench
run of each. "Mutation survivors", Section 10, gives every survivor with
its case, proof or reason. Table 3 sums it up.

Table 3. Survivors of the locked bench and their verdicts

==========================  ==================  ==================  ==================
Verdict                     ``lanes4``          ``lanes6``          ``lanes8``
==========================  ==================  ==================  ==================
Killed by a limits case     29, 109             29                  29 (release 1.6)
Proved equivalent           105                 109                 110 (by the
                                                                    sign-off)
Argued, not proved          90, 91, 100         90, 91, 100         90, 91, 101
Observable, no case         96                  97                  98
Grade register, proved      ``hit_ignore_3``,   ``hit_ignore_3``,   --
                            ``order_grade_      ``order_grade_
                            first``             first``
Grade register, argued      ``rdata_always_     ``rdata_always_     --
                            value``             value``
==========================  ==================  ==================  ==================

The bench is at its limit of 12 runs in every design, so the new stimuli
of each grade are joined in its limits case. The locked bench and the ten
locked cases are unchanged, and regenerate byte-identical.

4 Power
=======

"Power in every mode" traces the eight-lane workload power and gives the
table of every part, mode and corner, which the integration notes (Section
11) repeat. The eight-lane figure is 0.66 mW below the six-lane one because
the sign-off averages the activity over the whole bench run, of which the
burst takes 27.9% at T = 20 and 33.7% at T = 26. The lanes' registers toggle
3.99 times a symbol against 5.40, and the lanes draw 1.45 mW less, mostly in
their combinational logic (1.08 mW), while the larger clock tree adds 0.33
mW, the macros 0.23 mW and the derotator 0.10 mW. Taken in three windows
and weighted by their lengths, ``lanes8`` draws 40.04 mW and ``lanes6``
38.94 mW, and in the burst alone 100.59 against 84.03 mW. The macros,
whose clock and enables are active together only in the burst, come out
low in the whole-run average (2.33 and 2.10 mW against 7.26 and 5.36 mW by
windows).

The highest power of every part is capture at the fast corner. The own IR
check analyses it and reports 1.33% and 1.36% at four lanes, 1.69% and
1.66% at six and 1.74% and 2.18% at eight lanes (VDD and VSS), against
1.6% at that load. The specification's allowance covers the training load
and scan shift, where every part stays within it, so capture is reported
and listed open rather than failed. The check also took the six-lane taps
for the derivative up to release 1.6. At its own taps the eight-lane shift
drop is 0.69% and 0.79%.

5 Records of release 1.6
========================

Section 8 of the release 1.6 record held a placeholder where the released
parts' rebuild in run 79 belonged. It now gives the check of the eight
digests and the two changes' verdicts. The kit's extra DRC rules ran on the
release run's own eight-lane GDS, the file that the ``--release`` run of
release 1.6 read at 62c5e02, and left no marker (862 rules, 1,542 s). No
part is changed by this release, so no other GDS needed the extra rules.

6 Not checked
=============

- The four-lane change's equivalence item stays open as listed: run 80
  tried it again with the installed sign-off (version 1.6d), and it left
  the same next states undecided.
- Mutants 90, 91 and 100 (101 at eight lanes) of every draw and the grade
  register's ``rdata_always_value`` are argued, not proved. Mutant
  ``status_seen`` (96, 97, 98) changes ``tdo`` in a formal trace with
  core resets about once a ``tck`` period after a ``trst_n`` with a snapshot
  pending, and no case drives that timing.
- The capture peak exceeds 1.6% at six and eight lanes and 2% on the
  eight-lane VSS rail. It was analysed as a static drop on the worst of
  eight random scan loads, not with a test generator's patterns, and the
  specification sets no capture allowance.
- The slow and fast power figures rest on the typical extraction scaled by
  1.12 and 0.88. Glitch power and tap currents in the test modes were not
  measured.
- The guard of the interface was derived for bursts that keep the rate of
  Table 2. A strobe replacing a held strobe was swept in the model and
  spot-checked on the release RTL, not run at every cycle. Whether a strobe
  for the remote whose write-back it waits for loads warm or cold was not
  run.
- The eight-lane GDS of run 80 differs from run 79's in its date stamps
  alone: a KLayout layout comparison found the two equal, and the DEF and
  netlist are byte-equal. The kit's extra DRC rules ran on run 79's file.
- The trace of ``rdata_always_value`` with free clocks also shows the
  release RTL answering a read frame with the previous access's data when
  ``clk`` stalls against ``ring_clk``, outside the specified clocks. It was
  not pursued.
