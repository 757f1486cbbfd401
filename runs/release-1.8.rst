.. ============================================================================
.. release-1.8.rst       Resets in the crossings and the ring-hold change
.. ============================================================================

===========
Release 1.8
===========

1 Result
========

Release 1.8 stands at commit 720939b, whose build inputs every run below
used. The reset
review found one defect of every released part, a ring reset in the
``clk`` cycle in which ``bus_req`` is high, and the ring-hold change mends
it in the metal and via layers of each part, with GRADE at revision 2
(Section 5). Table 0 gives the sign-offs of the change, each from the
working tree with its own configuration beside the lock, and the
``--release`` runs.

Table 0. Sign-offs of release 1.8

==========================  ===  ========  ============================================  ==================
Configuration               Run  Commit    Sign-off                                      ``--release``
==========================  ===  ========  ============================================  ==================
``ganga_eq_hold-lanes6``    81   aec988b   SIGNOFF PASS, 30 passed, own checks 5 of 5    PASS, 31 passed
``ganga_eq_hold-lanes4``    82   7e5aea3   SIGNOFF OPEN, 29 passed (equiv pending),      not run (equiv
                                           own checks 5 of 5                             pending)
``ganga_eq_hold-lanes8``    83   5a03e80   SIGNOFF PASS, 30 passed, own checks 5 of 5    PASS, 31 passed
``ganga_eq_eco-lanes6``     --   720939b   --                                            PASS, 31 passed
``ganga_eq-lanes8``         --   720939b   --                                            PASS, 30 passed
==========================  ===  ========  ============================================  ==================

No clean-checkout ``make signoff`` was run for this release: ``make
signoff`` does not yet build the change's parts, and the time of the
release did not allow a rebuild of every part with them. The released
parts of releases 1.5 and 1.6 are unchanged, and their layouts were the
bases of the change. ``signoff lock`` passes (``LOCK PASS``), and the ten
locked cases regenerate byte-identical (``make cases-check``). A fresh
clone of commit 64144e2 (the build inputs of 720939b but the change's
own-check target and record) ran the CI with an empty home folder, one step
at a time at low priority. When this record was written 37 of its 41 steps had
passed and none had failed, and the status proofs' refusals, the lane pool
comparisons and the held-word check were still running: the refusal on an
inverted capture had run over 10 minutes, where its first run took 257 s.
The status proofs, which took 25 minutes one task at a time there, passed
in 10.5 minutes with four tasks at a time (``make -j4 tap-status-proof``),
as the CI now runs them.

2 Resets in the crossings
=========================

2.1 Review
----------

A reviewer who had no part in the RTL worked through the crossings of test
document Table 10 with each reset in each cycle of the transfer, alone and
in pairs, a reset released in the cycle that a request rises, an MBIST
start across a core reset, status reads under repeated core resets and
resets in test mode. Every suspected failure was run in a scratch bench on
the release RTL, in Verilator from a random start and in the four-state
simulator from an unknown start. The findings are "Ganga-EQ design review",
Section 12 (RX-01 to RX-08). Two lines of the scratch runs show the two
failures that mattered:

.. code-block:: text

   HELDRULE at 1722637000: bus changed to write 0 addr 0000 data 00000000 while bus_req is high
   LOST d=-154.24: request edge 126.08 ns after the reset pin rose, core out of reset, no run and refused clear

RX-01 is a defect of every released part. RX-02, RX-04, RX-05 and RX-06
are closed by the rule of specification Section 7.2 that an MBIST request
and a status capture wait 10 ``tck`` cycles after ``rst_n`` and ``trst_n``
rise, which leaves the test program's procedure as it was (test document
Section 3.2).

2.2 Unit benches
----------------

``ring_cross_tb`` and ``tap_cross_tb`` were written from the specification
after the review. Table 1 gives their totals, seed 1, in the four-state
simulator, which printed the same count lines as Verilator for the ring and
the same outcomes for the TAP (test document Tables 12a and 12b give every
row).

Table 1. Crossing benches

===================  ==========  ========  ============  =======================================
Bench                Offsets     Outcomes  Outside rule  Result on the release RTL
===================  ==========  ========  ============  =======================================
``ring_cross_tb``    6,438       41,520    --            Fails, 80 outcomes in the two transfer
                                                         rows (RX-01), passes on the node whose
                                                         held word takes no reset
``tap_cross_tb``     905         31,069    618           Passes, seeds 1 to 3, both simulators
===================  ==========  ========  ============  =======================================

The failing rows on the release ring node, seed 1::

   FAIL bus word 0 0000 00000000, frame 1 a763 36e3b06b at 8077842860
   ring_cross_tb: count transfer ring_rst_n: cycles -1 to 40 of clk at 5 points, 1680 offsets driven, 10080 outcomes checked, 40 failed
   ring_cross_tb: count transfer ring_rst_n+trst_n: cycles -1 to 40 of clk at 5 points, 1680 offsets driven, 11760 outcomes checked, 40 failed
   ring_cross_tb: 160 checks failed

Each bench was seen to fail on a bad input: ``ring_cross_tb`` on copies of
the ring node with ``req_seen`` or ``ack_flag`` moved onto the core reset
(815 and 304 checks failed), and ``tap_cross_tb`` on a copy whose start
synchronizer resets to 0 (``FAIL start rst_n offset 4: 2 runs accepted,
expected 1 to 1``) and one whose status copy enable is inverted. The first
form of ``tap_cross_tb`` failed in Verilator alone on a few start and done
rows. The cause was the bench: it read ``$realtime`` through an integer
cast, which Verilator evaluates on whole nanoseconds, so its 100 ps
placements and its status model were up to 1 ns off. ``tap_tb`` now reads
the status 10 ``tck`` cycles after a core reset and expects 0x0000_0010
(``FAIL status after core reset, IR kept ... 0x00000000, expected
0x00000010`` on a stand-in that clears train_reload).

2.3 Top-level cases
-------------------

The last section of ``limits_lanes4``, ``limits_lanes6`` and
``limits_lanes8`` drives each crossing with each reset at the first, middle
and last offset (test document Table 12c). The cases ran on the RTL of the
three parts and on the release 1.5 final netlists of both grades and the
eight-lane final netlist, in the four-state simulator and in the sign-off's
bench and gate-level items (partial runs with their own output folders):

.. code-block:: text

   PASS  bench        17 of 17 items passed
   pass run/test=limits_lanes6: BENCH PASS
   PASS  gatesim      24 of 24 items passed
   pass final/test=limits_lanes6: passes from seed1, seed2, seed3, ones

Six wrong copies of the case failed, for example a core reset at offset 37
expected done (``BENCH FAIL ring access 4080c000003d81 answered not done
(test=limits_lanes4, clk cycle 11384, 80143000)``). The ten locked cases
regenerate byte-identical, and ``make cases-check`` passes.

3 Survivors
===========

The sign-off's mutation item drew the same mutants with the new limits
cases (partial runs of the working tree at commit 692e43c): survivors 90,
91, 96, 100 and 105 at four lanes, 90, 91, 97, 100 and 109 at six, and 90,
91, 98 and 101 at eight. Table 2 gives each verdict.

Table 2. Verdicts of the survivors

======================  ========  ==========================================================================
Mutant                  Grades    Verdict
======================  ========  ==========================================================================
96, 97, 98              4, 6, 8   Proved equal to the RTL under the read rule of specification Section 7.2.
(``status_seen``)                 The trace, read cycle by cycle: the mutant's ``status_seen`` is 1 in a
                                  TAP reset, falls one ``tck`` edge late, its ``clk`` side takes two extra
                                  snapshots while a free ``mbist_busy`` pulses, and core resets placed about
                                  once a ``tck`` period keep either side from copying again, so the capture
                                  shows busy in the mutant alone. The timing meets the written reset
                                  lengths, and the released RTL then also returns a stale word, so no case
                                  can tell the two apart. Task ``copy`` proves that the status copies agree
                                  10 ``tck`` cycles after both resets rise, and task ``rules`` that ``tdo``
                                  and ``mbist_start`` agree under the rule (PDR, 167 to 506 s, both RTLs)
90 (``lane_valid``)     4, 6, 8   Trace read: a core reset in the cycle of an operand load lets the mutant's
                                  lane 1 open its partial stage on operands that the RTL never moves on. No
                                  output differed, and the check that failed was the product abstraction's.
                                  Under the rule now in specification Section 5.1 (a load starts with the
                                  lanes idle) the comparison is undecided: PDR reached frame 74 (37 cycles)
                                  without a failure at four lanes, frame 49 at eight
91 (``drain``)          4, 6, 8   Traces read: with free inputs ``done`` rises 8 cycles late when ``run``
                                  rises with ``burst_start``, which the sequencer never does. Under that
                                  rule (specification Section 2.4, ``run`` low 16 cycles after a load
                                  starts) the only difference seen was the write data of a disabled tap
                                  port, which the macro ignores. The comparison is undecided (PDR at frame
                                  41 after 600 s)
100, 101                4, 6, 8   Third attempt: proved at the specified clock ratio (5 or 6 ``clk`` edges a
(``ring_start``)                  ``ring_clk`` period, reset lengths of Table 8). A lemma that the bus of a
                                  memory access equals its value at the edge before ``bus_req`` (PDR, 5 s),
                                  then the answer, configuration and cache outputs equal in every cycle and
                                  the request banks equal while their request is high (PDR, 39 to 41 s). That
                                  the memory units read a bank only with its request is read from the RTL
``rdata_always_value``  4, 6      Third attempt: proved at the clock ratio. A lemma that no answered read
                                  comes from a hold register that may differ (PDR, 20 and 33 s), then
                                  ``ring_out`` and every register of the two copies in correspondence
                                  (k-induction, depth 8)
======================  ========  ==========================================================================

The earlier attempts for 100 and 101 were the sign-off's own proof in
release 1.2 and the argument with a differential run in release 1.7, and
for ``rdata_always_value`` the equivalence checker on the register file
alone and the free-clock comparison of release 1.7. Each new proof setup
failed on a mutant or a claim that changes an output: ``bus_free`` at step
92 and ``bus_early`` at step 272, ``bank4_ignore9`` at step 7,
``answer_free`` at step 156, ``answer_reach`` at step 906 (a read is
answered at the ratio clocks, so the lemmas are not vacuous), the status
setup without the rule at step 371 and with an inverted read or copy at
steps 295 and 203, and the lane comparison on lane 0's version of mutant 90
at frame 11 and on mutant 91 without the ``run`` rule at frame 5. The
status setup holds the other status inputs at 0 and leaves ``mbist_busy``
free, which rests on every status bit taking the same path. The refusal
with an inverted capture found its trace in 257 s in its first run, but two
later runs of the same model (the CI's and one with ``make -j5``) had
found none after 10 and 30 minutes, so its run time is not stable; the CI
leaves it to ``make tap-status-proof-refuses`` and runs the other four
refusals, which failed as expected in every run.

The comparisons of mutants 90 and 91 were run again at four lanes with a
limit of three hours, on two threads beside the other runs. Neither
decided: PDR stood at frame 78 for mutant 90 and at frame 128 for mutant
91 when the limit ended them::

   SBY  4:58:09 [lane_pair_lanes4] engine_0: 78 : ...
   SBY  4:59:04 [lane_pair_quiet4] engine_0: 128 : ...
   exit 124 Sat Dec 26 04:58:10 UTC 2026

4 Capture budget
================

The capture budget was measured with ``make capture-budget`` in the working
tree at commit ffefbb5, three or more activities a part, each simulated and
analysed on its own at the fast corner ("Capture budget" in ``runs/``).
Test document Section 2.4 gives the budget: 32.8% of the scan flops at four
lanes (no point over the allowance), 32.0% at six and 16.7% at eight. The
random loads of the power table reach 27.45% to 33.57%, 25.45% to 33.90%
and 28.94% to 34.92%, so random fill is over the budget in three of eight
loads at six lanes and in all eight at eight. The release 1.7 random points
came out again to the last digit (1.33/1.36%, 1.69/1.66% and 1.74/2.18%).

5 Metal change
==============

The ring-hold change (integration notes Section 15) was first built and
tried in a separate working copy, and then rebuilt in the main tree, where
the three changed layouts came out byte-equal (DEF and netlist) to the
first build. ``eco/ring_hold.patch`` takes the reset off ``bus_write``,
``bus_addr`` and ``bus_wdata`` and sets GRADE's revision to 2.
``eco/ring_hold.gates`` is the same change at cell level, which
``scripts/hold_map.py`` maps onto each released layout: the reset pins move
to the tie-high nets of the scan lockup latches, 7 to 65 um away, or, where
a buffer of the reset tree drives held flops alone, the buffer's input
moves. GRADE's bit 16 spare gate moves to bit 17 at four and six lanes, and
at eight lanes a spare AND-OR drives bit 17 while bit 16's synthesized term
is held inactive. Table 3 gives the stage of each part.

Table 3. Ring-hold stage

==============  ===========  ===========  =========  ====================  ==================
Part            Pins moved   Nets routed  Route      Setup slow (ns)       Hold fast (ns)
==============  ===========  ===========  =========  ====================  ==================
hold_lanes4     10 + 3       12           0 DRC      0.177, as the base    0.116, as the base
hold_lanes6     19 + 3       18           0 DRC      0.312, as the base    0.116, as the base
hold_lanes8     4 + 6        12           0 DRC      0.341, as the base    0.115, as the base
==============  ===========  ===========  =========  ====================  ==================

The first count of pins moved is the held word's, the second GRADE's. No
cell was added, removed, moved or resized in any part, and the mask lists
show metal and via layers alone changed (``Verdict: PASS, 7 of 33 layers
changed, all of them metal or via`` at six lanes, 7 of 34 at four, 9 of 34
at eight). The changed GRADE registers keep 0.836 ns or more of setup in
capture at the slow corner. The equivalence checker proved each rewired
netlist equal to the patched RTL synthesized like its base::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The released six-lane layout against the same reference ended ``Verdict:
INCONCLUSIVE (exit 2)`` after 657 s ("291 registers have no partner"), so
that refusal fails without a counterexample.

On the RTL, the review's scratch bench of RX-01 passed on the patched RTL
in both simulators (``ringx_tb: 1993 trials, 0 bus changes under bus_req,
0 unknowns``) where the release RTL failed 8 checks, ``ring_cross_tb``
passes on the patched node (transfer rows 0 failed), and the case
``held_word`` loses 6 of 22 writes on the release 1.5 RTL and none on
revision 2 (``make held-word-check``)::

   BENCH FAIL read of 80e3 gave 000048e3, expected 00007fe3 under mask ffffffff (test=held_word, clk cycle 2526, 17783000)
   BENCH FAIL 6 errors in test=held_word

That case holds the timing of the simulators, in which the first stage of
``u_req_sync`` takes ``req`` on the first ``clk`` edge, so ``bus_req`` is
high 20.9 ns after R6 at the latest. The grade cases at revision 2
(``grade_rev2_lanes4``, ``_lanes6``, ``_lanes8``) hold it and read GRADE at
revision 2, and fail on the release 1.5 RTL (``read of 000f gave
00011a06, expected 00021a06``).

Each part was then signed off with ``make hold-signoff-grade
GRADE=hold_lanesN SIGNOFF_ARGS="--record -j 10"`` in the working tree
(runs 81 to 83). Their closing lines::

   SIGNOFF PASS ganga_eq_hold-lanes6: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN ganga_eq_hold-lanes4 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ganga_eq_hold-lanes8: 30 passed; not applicable: rebuilt, levels, faults, record
   floorplan check: 0 failures, 0 open
   reset simulation: PASS, none of 265 control outputs, clock-gate and macro enables is unknown after reset, and no macro is selected while the resets are held
   own checks: 4 passed, 0 failed

The four-lane equivalence item left 226 of 7,429 next states undecided,
the multiplier products that release 1.5 left open at that grade (287
then), and stands in the pending list with the equivalence checker's proof
in its place. The eight-lane floorplan check first ran with the grades'
settings and pin table and reported 994 failures, all pins of the
derivative's own pin table; the target now takes each base's own files,
and the check reported 0 failures. The own checks do not include the IR
check and the power table, which were not built for the changed layouts.
Each sign-off took 12 to 15 minutes with ten jobs. After the records were
committed, ``signoff run ... --release -j 10`` ran at commit 720939b on the
same builds, each with its own output folder, one after another::

   SIGNOFF PASS ganga_eq_hold-lanes6: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ganga_eq_hold-lanes8: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ganga_eq_eco-lanes6: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ganga_eq-lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s

The four-lane change was not run with ``--release``, since its equivalence
item is pending.

6 Not checked
=============

- Gate-level simulation with timing of the resets in the crossings. The
  mixed status word of RX-06 and the partly cleared bus word of RX-01 were
  argued, not simulated.
- The proofs of mutants 90 and 91, undecided.
- Ring accesses in test mode beyond the review's scratch run.
- The capture budget at the slow and typical corners and for patterns of a
  test generator, and the four-lane crossing, which no load reached.
- The capture bench leaves the last flop of chains 1 to 4 at 0 at four and
  eight lanes, because it gives as many edges as the longest chain has flops.
