.. ============================================================================
.. eco-mutants.rst       Mutants of the grade register of release 1.5
.. ============================================================================

======================
Grade register mutants
======================

1 Draw
======

The mutation check of the sign-off draws its mutants over the whole RTL, so
the few lines that release 1.5 adds for GRADE may or may not be drawn. These
lines were therefore mutated on their own. Each mutant is a copy of the
patched RTL with one change in the new logic of ``ganga_eq.sv`` or
``ring_regfile.sv``, and 108 were drawn, as listed in Table 1.

Table 1. Mutants drawn

================================  =====  ===============================================================
Group                             Count  Change
================================  =====  ===============================================================
``value_B_0``, ``value_B_1``      64     Bit B of GRADE_VALUE stuck at 0 or at 1, for every bit of the
                                         nonzero and zero fields (``ganga_eq.sv:191``)
``period_floor``,                 2      GRADE_PERIOD taken as 128 / LANES + 4 or as
``period_plus_one``                      (128 + LANES) / LANES + 4 (``ganga_eq.sv:189``)
``address_B``                     16     Bit B of GRADE_ADDRESS inverted (``ring_regfile.sv:69``)
``hit_*``                         19     grade_hit inverted, stuck at 0, stuck at 1, or blind to one
                                         address bit in turn (``ring_regfile.sv:105``)
``answer_0``, ``answer_ok_0``,    5      answer or answer_ok of the new branch stuck at 0, or the read
``rdata_*``                              data choice inverted, always 0 or always GRADE_VALUE
                                         (``ring_regfile.sv:280``)
``order_grade_first``,            2      The new branch moved ahead of the register branch with its
``order_grade_last``                     ``cache_write`` term, or behind the unmapped-address branch
================================  =====  ===============================================================

A stuck-at of a bit at the value that the grade already gives, and one of
the two rounding changes, leave GRADE as it is. These 33 mutants of each
grade were still built and run, and had to pass.

2 Command
=========

The run is started with ``make eco-mutants``, which makes the patched RTL
first. Each mutant is built with the bench in the four-state simulator at
each grade, and the grade's own case runs first, then the ring case, until
one fails. The unmutated copies, and every mutant that changes GRADE and
that the four-state simulator left alive, are also built and run in
Verilator, the bench's simulator at sign-off. The run fails on a mutant that survives and is not argued
equivalent, on a build that does not start the bench, and on a mutant that
should change nothing but fails.

3 Results
=========

The verdicts of the final run are given in Table 2. Every mutant killed was
killed by the grade case of its grade, at a read of GRADE, at an unmapped
neighbour or at 0x800F. The 33 mutants without a change passed
both cases at each grade in the four-state simulator.

Table 2. Verdicts

==========  ======  ======  ==========  =========  ========
Grade       Run     Killed  Equivalent  No change  Survived
==========  ======  ======  ==========  =========  ========
``lanes4``  108     72      3           33         0
``lanes6``  108     72      3           33         0
==========  ======  ======  ==========  =========  ========

The log shows kills such as::

    lanes4   value_16_0              killed     grade_lanes4  BENCH FAIL read of 000f gave 00002404, expected 00012404 under mask ffffffff (test=grade_lanes4, clk cycle 469, 3303000)
    lanes4   hit_ignore_9            killed     grade_lanes4  BENCH FAIL ring access 00020f00000000 answered done, expected not done (test=grade_lanes4, clk cycle 5316, 37423000)
    lanes6   period_floor            killed     grade_lanes6  BENCH FAIL read of 000f gave 00011906, expected 00011a06 under mask ffffffff (test=grade_lanes6, clk cycle 469, 3303000)

The rounding mutants are each alive at one grade only. ``period_floor`` is
killed at six lanes and changes nothing at four, where 128 / 4 is exact, and
``period_plus_one`` is killed at four lanes and changes nothing at six.

The three mutants of Table 3 passed both cases in both simulators at both
grades. Each is argued equivalent from the RTL, not proved.

Table 3. Mutants argued equivalent

======================  ==================================================================
Mutant                  Reason
======================  ==================================================================
``hit_ignore_3``        0x0007 (SYMBOLS) also hits, but ``register_hit`` is high there
                        and the register branch comes first
``rdata_always_value``  A write then returns GRADE_VALUE to the ring node, which replaces
                        the data bytes of a read frame alone, so the value never leaves
                        the block
``order_grade_first``   ``grade_hit`` needs address bits 15 to 3 to read 1 and
                        ``register_hit`` needs them at 0, so both are never high together
                        and their order is free
======================  ==================================================================

4 Survivor and fix
==================

The first run at four lanes left one survivor, ``hit_ignore_15``. With bit 15
ignored, 0x800F also hits GRADE, and 0x800F is word 15 of ``u_train``. The
grade case then read no memory word, and the ring case reads 0x8000,
0x8001, 0x807F and 0x80FF but not 0x800F. The grade case now writes 0xA55A
to 0x800F and reads it back, and the mutant fails at both grades::

    BENCH FAIL read of 800f gave 00012404, expected 0000a55a under mask ffffffff (test=grade_lanes4, clk cycle 6651, 46823000)
    BENCH FAIL read of 800f gave 00011a06, expected 0000a55a under mask ffffffff (test=grade_lanes6, clk cycle 6651, 46823000)

Table 4 gives the counts at four lanes before and after.

Table 4. Four lanes before and after

=================================  ======  ==========  ========
Grade case                         Killed  Equivalent  Survived
=================================  ======  ==========  ========
Without the 0x800F access          71      3           1
With the 0x800F access             72      3           0
=================================  ======  ==========  ========

5 Refusals
==========

``make eco-mutants-refuses`` runs the value mutants of bits 0 to 3 at four
lanes with the ring case alone, which never reads GRADE, and requires the run
to fail. It fails with::

    eco-mutants: 4 mutants survive: value_0_1 (lanes4), value_1_1 (lanes4), value_2_0 (lanes4), value_3_1 (lanes4)

``make eco-grade-refuses`` requires each grade case to fail on the other
grade and on the release 1.4 RTL, in both simulators. All eight runs failed
as required, for example::

    grade_lanes4 on designs/lanes4.json (verilator): refused, BENCH FAIL ring access 00000f00012404 answered not done (test=grade_lanes4, clk cycle 469, 3303000)
    grade_lanes4 on designs/eco_lanes6.json (verilator): refused, BENCH FAIL read of 000f gave 00011a06, expected 00012404 under mask ffffffff (test=grade_lanes4, clk cycle 469, 3303000)

6 Not checked
=============

The equivalent mutants are argued, not proved. The draw covers the new
lines alone, by hand, and the sign-off's own mutation check was not run on
the patched RTL. Every mutant was run on the RTL only, not on a netlist. No
case reads GRADE while MBIST runs, so a mutant that closed GRADE during
MBIST would not be caught. The verdicts hold for the grade cases as
committed, and no case other than the grade and ring cases was run on the
mutants.

7 Proofs of release 1.7
=======================

Two of the three mutants of Table 3 are now proved equivalent at both
grades: ``hit_ignore_3`` and ``order_grade_first``. ``make mutant-proofs``
builds each as a copy of ``ring_regfile`` with the grade's GRADE_VALUE and
compares it with the RTL's module in the equivalence checker, from reset
with every input free, and each gave ``Verdict: EQUIVALENT``. The same
setup refuses ``hit_ignore_9`` and ``rdata_always_value`` with ``Verdict:
NOT-EQUIVALENT``. ``rdata_always_value`` changes the module's read data on
a write, so its proof needs the ring node as well, and it stays argued
("Mutation survivors", Section 10).
