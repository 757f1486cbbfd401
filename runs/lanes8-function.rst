.. ============================================================================
.. lanes8-function.rst   Function, coverage and mutants at eight lanes
.. ============================================================================

==============================
Eight-lane function sign-off
==============================

1 Result
========

The eight-lane derivative (``LANES`` = 8, T = 20) was taken through the
sign-off's lock, design, bench, coverage and mutation items on its own copy of
the RTL, which make builds from the release RTL, the grade-register patch of
release 1.5 and the derivative's own patches. The first bench run failed the
edges case. The cause was a cold load that held the beats of its burst for all
17 of its steps, so the raw-beat queue overflowed at the shorter beat spacing
of eight lanes. The derivative now has a second patch,
``derivative/lanes8_cold_load.patch``, and all bench runs pass. The coverage
and mutation items passed, and a new case, ``train_lsb``, now kills the one
survivor that a bench case can reach. Table 1 gives the runs.

Table 1. Sign-off runs at eight lanes, all with ``-j 4``

==========================  ======================  =========  ==============  ===========  ============
Run (``build/lanes8/``)     RTL copy and cases      Bench      Lines, branch   Mutants,     Mutants,
                                                                               all          control
==========================  ======================  =========  ==============  ===========  ============
``signoff_bench_before``    grade register          15 of 16   --              --           --
``signoff_bench_after``     grade register, cold    16 of 16   --              --           --
                            load
``signoff_function``        grade register, cold    16 of 16   98.87%, 96.37%  29 of 30     16 of 20 (3
                            load                                                            equivalent)
``signoff_function_lsb``    the same and            17 of 17   98.87%, 96.37%  30 of 30     16 of 20 (3
                            ``train_lsb``                                                   equivalent)
==========================  ======================  =========  ==============  ===========  ============

The first run failed with::

    FAIL  bench        15 of 16 items passed, 12 s
            fail run/test=edges: BENCH FAIL soft-symbol word 660 is 4403c055, expected 4403d056 under mask ffffffff (test=edges, clk cycle 28707, 202101000)

and the last one closed with::

    PASS  bench        17 of 17 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 211 s
    SIGNOFF PARTIAL ganga_eq-lanes8 (not signed off): 5 passed; not run: gatesim, ...

Every run measured 20 cycles a symbol in the workload (``bench_cycles_per_symbol=20``).

2 Cause
=======

The failing words belong to the last burst of the edges case, a cold load of
remote 4 whose strobe was held through the write-back of a one-symbol burst.
Three beats of the burst were already queued when the load started in cycle
t (clock cycle 28,561). A trace of the run in the simulator, with a monitor
bound into the block in a work folder, showed the beats held until t+17,
the first beat popped at t+21 and the fifth beat of the burst arriving in
that same cycle. The queue drops a beat that finds four entries even in the
cycle of a pop (``rtl/derot_queue.sv:29``), so sample 4 of every branch was
lost and each later sample moved up one place. Soft-symbol word 660, symbol
4 of that burst, is the first word that differs. The scheduler was still
idle, since the first priming read came at t+31, so the history ports' write
windows played no part in the drop.

The beats wait for ``beats_run`` (``rtl/seq_control.sv:269``), which needs
the load's flag ``loaded`` (``rtl/seq_cache.sv:154`` to 164). A cold load sets
the NCOs in step 0, the cycle of ``load_start`` (``rtl/seq_cache.sv:168``),
but the clear on ``load_start`` came first in the flag's register, so a cold
load never set it and the beats waited until ``run`` rose at t+17. A warm
load sets it at step 5 and releases the beats at t+6. The Ganga-EQ interface
document (Section 2.1) bounds the load at 8 cycles from the strobe, and its
input rate admits 2 + ceil(44/T) beats in the 22 cycles up to the first pop:
4 at T = 26 and 36, which the queue holds, and 5 at T = 20.

3 Fix
=====

The patch moves the set on ``nco_load`` ahead of the clear, so a cold load
releases its beats from t+1. ``nco_load`` is high only in a warm load's step
5 and a cold load's step 0, so the cold load's first cycle is the only one
that changes. With the patch the same burst derotates its first beat at t+1
and the queue of the edges case never holds more than three beats. Table 2
gives the checks made on the patch beside the sign-off runs.

Table 2. Checks of the patch

=====================================================  =========================  ========================
Check                                                  Release RTL at eight       Patched copy
                                                       lanes
=====================================================  =========================  ========================
Sign-off bench, edges                                  FAIL from word 660         PASS
Idle strobe, cold remote, five beats within the        FAIL, 20 soft-symbol       PASS
input rate in 22 cycles, fifth at s+20 or s+21         words, ``input_overrun``
                                                       set
Same, fifth at s+22                                    PASS                       PASS
Twelve bench runs at six lanes, simulator              not run                    PASS
=====================================================  =========================  ========================

The idle-strobe case was generated by the model into a work folder and run in
the simulator. It shows that without the patch the eight-lane part loses a
beat in normal operation, not only behind a held strobe. The twelve runs at
six lanes (``GANGA_EQ_LANES=6`` on the patched copy, with ``grade_lanes6``
in place of ``grade_lanes8``) show that the change keeps the function at
another period. The released grades keep the release
RTL.

4 New case
==========

Mutant 29 (``rtl/mrc_train.sv:186``, bit 0 of ``reference_odd`` held at 0)
survived the first function run, as at four and six lanes. The constellation
levels of every locked case quantize to even bytes, so that bit never reached
a decision. The model now generates ``train_lsb``, a 40-symbol training burst
whose references have both bytes odd at every symbol. It is the twelfth bench
run of the eight-lane design description, and the locked bench and cases are
unchanged. In the model, clearing bit 0 of the odd symbols' references
changes 28 of the 46 words of the case, and in the sign-off run the case
kills the mutant::

    29,all,caught,test=train_lsb,"../../var/cache/ganga_eq/build/lanes8/rtl/mrc_train.sv:186: u_combiner.u_train_port.reference_odd[0] stuck at 0 ...

``make cases-check`` passed with the new case (into ``build/lanes8/cases-check``),
and the ten locked cases are byte for byte as committed.

5 Lane mutants at eight lanes
=============================

The arguments of "Mutation survivors" and "Grade register mutants" were made
at four and six lanes. Table 3 gives each at eight lanes. A period issues in
cycles 2 to 17, and 16 steps of 8 wrap the 7-bit issue base to 0, so the
base is 0 in every cycle without an issue, as at four lanes.

Table 3. Mutant arguments at eight lanes

======================  ======  ============  =============================================================
Mutant (four, six)      Eight   Verdict       Reading at eight lanes
======================  ======  ============  =============================================================
90, 90: lane 1 valid    90      Holds, run    The mutated netlist changes lane 1 (base + 1), as before. Lane
without the load                              1 holds operation 1, the tap-0 filter product of branch 0, in
                                              the load-free cycles 2 to 5, which reach the branch in
                                              cycles 5 to 8. The real tap 15 arrives in cycle 4 and loads z,
                                              and the real tap 0 restarts the accumulator in cycle 9, so
                                              the argument holds with no spare cycle. The mutant and the RTL
                                              gave the same soft-symbol words in the same cycles in all 24
                                              runs (the 12 runs from zeros and from all ones, as the
                                              sign-off runs its mutants, 5,928 words)
92, 91: ``drain`` 8     91      Holds, run    ``busy`` is high in t+1 to t+8 only. ``run`` rose at t+17 in 43
at ``burst_start``                            cold and t+24 in 3 warm loads, the 46 of 48 burst starts in
                                              the runs with bursts that reached a run, so ``done`` is
                                              unchanged. The cold beats now run from t+1, and the first
                                              period opened at t+20, earlier than the t+27 seen at six
                                              lanes, which the argument does not need. Same words in the
                                              same cycles in the 24 runs
107, 109:               110     Proved        The sign-off's own proof found ``s2_filter[j]`` stuck at 1
``s2_filter[3]`` at 1                         equivalent (its report names no lane). ``LANES`` = 8 is even,
                                              so lanes 1, 3, 5 and 7 carry only filter products
109 (four lanes):       111     Caught        Killed by the guard run
``primed``
Grade register, 108     --      Holds, run    The mutants of ``tests/eco_mutants`` run on the eight-lane
mutants                                       copy through that script in a work folder: 72 killed, 3
                                              argued equivalent and alive in both simulators, 33 with no
                                              change and none surviving. ``period_floor`` changes nothing
                                              at eight lanes, where 128 / 8 is exact, and
                                              ``period_plus_one`` is killed
======================  ======  ============  =============================================================

Survivors 98 (``u_tap.status_seen`` never reset) and 101 (``ring_start``)
are not lane mutants. They survive as in the other grades, and their unit
benches (``tap_tb`` and ``ring_regfile_tb``) were not run again here.

6 Grade cases
=============

Each grade case was run on the other grades' designs with ``signoff run
--only bench`` from temporary copies of the design descriptions under
``build/lanes8/signoff_grades``. All four runs failed at the read of GRADE,
as they must::

    grade_lanes8 on eco_lanes4: BENCH FAIL read of 000f gave 00012404, expected 00011408 under mask ffffffff (test=grade_lanes8, clk cycle 469, 3303000)
    grade_lanes8 on eco_lanes6: BENCH FAIL read of 000f gave 00011a06, expected 00011408 under mask ffffffff (test=grade_lanes8, clk cycle 469, 3303000)
    grade_lanes4 on lanes8:     BENCH FAIL read of 000f gave 00011408, expected 00012404 under mask ffffffff (test=grade_lanes4, clk cycle 469, 3303000)
    grade_lanes6 on lanes8:     BENCH FAIL read of 000f gave 00011408, expected 00011a06 under mask ffffffff (test=grade_lanes6, clk cycle 469, 3303000)

7 Not checked
=============

Gate-level simulation, synthesis and equivalence were not run on the patched
copy, and the netlist in ``build/lanes8/synth`` predates the patch. The port
use and the sequencer steps of the specification's Section 2.4 were measured
by the work-folder monitor in the simulator over the bench runs, not in the
sign-off's Verilator build. Mutants 90 and 91 rest on the argument and the
runs, not on a proof, and stay survivors of the sign-off draw, which was run
with its default seed alone. Survivors 98 and 101 have no bench case, and the
bench has no run left for one. The released grades were not run with a held
strobe and three queued beats, so whether their cold loads can drop a beat
behind a held strobe at T = 26 or 36 is open. ``make lanes8-rtl`` did not
rebuild the copy when a patch came back with an older time stamp than the
copy's ``done`` file, which had to be removed by hand.
