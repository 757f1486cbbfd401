.. ============================================================================
.. placement.rst         Placement of the current RTL
.. ============================================================================

===========
Placement
===========

1 Result
========

Run 5 took commit 4bc680c (``LANES`` = 4) through the finished flow, and run 6
is the CI run on the checkout after commit 3423b94. Both met setup in every
mode at placement, and run 6 ran the whole CI script in 202 s. Table 1 gives
their figures.

Table 1. Runs 5 and 6

================================  ======================  ======================
Figure                            Run 5                   Run 6
================================  ======================  ======================
Synthesized instances             61,117                  61,168
Registers                         7,922                   7,922
Cell area after synthesis         878,337 um2             881,031 um2
Core                              1,918.56 x 1,474.20 um  1,918.56 x 1,474.20 um
Starting utilization              53.0%                   53.1%
Instances after placement         68,311                  68,043
Scan chains                       8 of 990 to 991 flops   8 of 990 to 991 flops
Lockup latches                    7                       7
Setup WNS, slow corner            +0.585 ns               +0.163 ns
Hold WNS, fast corner             -0.229 ns               -0.241 ns
Global route overflow             254 tracks, 223 edges   201 tracks, 182 edges
Equivalence with the RTL          13 s, equivalent        15 s, equivalent
Early sign-off                    4 of 4 checks passed    4 of 4 checks passed
Floorplan and scan check          0 failures              0 failures
================================  ======================  ======================

Run 5 was judged against a design description of its own, since none was
committed yet, and run 6 against the committed one. Run 7 ran the CI script
in a fresh clone of commit e4cff6c, with an empty home folder: all 7 steps
passed in 196 s, with setup at +0.512 ns and hold at -0.243 ns. The CI run ended with
6 steps passed and 1 failed, the bench, on a row of its pending list that no
longer fails::

    FAIL  bench        14 of 15 items passed, 9 s
            fail pending/run/test=guard: nothing fails under the pending row ganga_eq:bench:run/test=guard: remove the row

2 Paths by unit
===============

Table 2 lists, for run 6, the worst setup slack of the registers of each
unit within 1 ns of the clock in the functional mode at the slow corner.

Table 2. Worst setup slack by unit, run 6

==================  ==========  =========  ==========================================
Unit                Slack (ps)  Registers  Worst path
==================  ==========  =========  ==========================================
``u_lanes``         163         94         ``u_seq_input.closed`` to a tap write word
``u_combiner``      187         40         ``u_seq_input.closed`` to a branch weight
``u_seq_control``   202         7          ``u_seq_input.closed`` to ``current_tag``
``u_derot``         309         17         ``u_seq_input.closed`` to an NCO phase
``u_seq_cache``     509         10         ``u_seq_input.closed`` to a loop word
``u_tapm3``         583         2          macro read into its capture register
==================  ==========  =========  ==========================================

Every path of the first five rows starts at the one register
``u_seq_input.closed``, whose loads lie up to 1,143 um away, and spends about
3.5 ns in logic and 1.2 ns in wire. A copy of that register in each unit, or
one more pipeline stage behind it, would take it off the worst paths. On
commit 4bc680c the worst paths were inside the units instead: a lane's
product register in run 5 (+0.584 ns, ``u_mac.op_a_q`` to ``u_mac.qq_low``)
and the combiner's error from its sum in run 4 (+0.337 ns). Every unit stays
above the target of -0.35 ns. The macro reads keep 0.58 ns or more for their
wires to the capture registers.

3 Outline
=========

Runs 1 and 4 had cores of 1,978.08 x 1,523.34 um and 1,918.56 x 1,474.20 um,
because the outline followed the synthesized area. Every change of area moved
the supply taps, so the sign-off feed points had to follow each RTL landing.
The core is now sized for the cell area of run 4 (878,337 um2). Run 6, on a
netlist 2,694 um2 larger, kept the same outline and taps at 53.1%. The
floorplan check fails once the starting utilization is 0.5% off its target,
which is when the outline and the feed points are to be derived again.

4 Not checked
=============

No clock tree, hold repair, routing, DRC, LVS or IR drop was run, and the
figures rest on ideal clocks and placement estimates. The negative hold
slack is at the data inputs of the macros (``u_tapm2.u_macro/B_DIN``,
``u_soft.u_macro/A_DIN``). Lockup latches are inserted where a chain changes
clock branch, but not yet where it joins flops of distant branches of one
tree, which needs the clock tree.
