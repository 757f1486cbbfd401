.. ============================================================================
.. own-checks.rst        Own sign-off checks on the placed layout
.. ============================================================================

=====================
Own sign-off checks
=====================

1 Checks
========

The own checks cover the targets that the sign-off command does not measure.
Each script exits non-zero on a failure and ends with one summary line, and
``make own-checks`` runs them all on the final layout and counts them.
``make own-checks-refuse`` runs each on its bad input under ``tests/cases``
and passes only where the check fails for the reason that the case was made
for. Table 1 lists the checks and what they read.

Table 1. Checks

=========================  ======================================  ==================================================================
Target                     Scripts                                 Reads
=========================  ======================================  ==================================================================
``check-floorplan-final``  ``check_floorplan.py``                  Final DEF, synthesized netlist, chain file, settings
``shift-sim``              ``shift_sim.py``                        Final netlist, chain file, kit cell and SRAM models
``reset-sim``              ``reset_sim.py``                        Final netlist, kit cell and SRAM models
``clock-tree``             ``clock_tree.py``, ``clock_tree.tcl``   Final DEF, SPEF of each corner, the four mode SDCs
``hold-area``              ``hold_area.py``                        Final DEF, cell LEF
``ir-scale``               ``ir_scale.py``, ``shift_power.tcl``    Final DEF and netlist, typical SPEF, shift activity, sign-off report
=========================  ======================================  ==================================================================

The shift simulation runs with ``test_mode`` and ``scan_en`` at 1 and a 40 ns
clock. It shifts a flush pattern (0011) for the longest chain plus 8 cycles,
then 2 times that length plus 8 random bits, into all eight chains at once,
and finds the delay at which each ``scan_out`` repeats its ``scan_in``. That
delay must equal the one that the chain file gives, counting a falling-edge
flop at the head of a chain as half a cycle. The random part is written as
activity for the power estimate.

The reset simulation runs the three clocks at their own periods in
functional mode with every reset low for 500 ns and samples at each falling
``clk`` edge from 100 to 2,500 ns. No bit of ``sym_valid``, ``ring_out``,
``tdo`` or ``scan_out`` may be unknown, nor the GATE pin of any clock gate,
which is read inside the netlist because no port shows it. From release 1.3
it also reads every MEN, WEN, REN and BIST enable pin of the ten macros (105
pins). While the resets are held, each must read 0 at every nanosecond from
1 ns on, so a flop that loses its reset shows before its first clock edge.
After release each must be known. The run starts from all registers unknown,
which covers every random start state.

The clock-tree script reports the arrival of the rising ``clk`` edge at
every register, latch and macro clock pin in each mode at the slow, typical
and fast corners, with clocks propagated. Insertion is the latest late
arrival, and skew is the spread of the mean of early and late arrival, which
leaves out the 5% derates. In shift and capture every register must be
reached by ``clk``. Where an SDC sets ``set_max_transition -clock_path``, the
slew at every clock pin is held to the tightest such limit.

Hold buffers are the cells named ``hold`` and a number whose master is a
buffer or delay cell, which is how the repair names the cells it inserts (a
trial hold repair of the placed layout inserted 290, all so named and marked
``SOURCE TIMING`` in the DEF). Cells that the repair resized into delay cells
are listed but not counted. Cell area leaves out fill, decap, taps and macros.

2 IR allowance
==============

Static drop scales with the current. The target of 2% per rail at 1.25
times the higher of the workload power P_w and the shift power P_s is
therefore a limit on the drop that sign-off measures at the workload:

    limit = 2% x P_w / (1.25 x max(P_w, P_s))

While P_s is at most P_w the limit is 1.6%, the sign-off bar. Once shift
takes more, the limit falls in proportion. P_w is the ``power_mw`` figure of
the sign-off power check, and ``ir_drop_pct`` of its ir check is compared
with the limit. P_s is the power of the final layout at the typical corner
in shift mode, with the activity of the random shift mapped from each net to
every cell pin on it. At least 95% of the pins must be annotated.

From release 1.3 the same run also analyses the static drop of each rail at
the shift load, because the sign-off's drop runs on the workload alone. The
layout tool's grid analysis takes the shift power of every cell and feeds
each rail at the taps of the sign-off power table, each a 10 um square at
1.2 V or 0 V. The drop at the shift load must be at most 1.6%, so that 1.25
times the load stays within 2%.

3 Results on the placed layout
==============================

No clock tree, routing or sign-off report existed yet, so every check ran on
the placed layout of ``build/flow`` (``place.def``, ``ganga_eq.v`` and
``scan_chains.stil``), with parasitics estimated from the placement.
Table 2 gives the results.

Table 2. Results

=========================  =======  ====================================================================
Check                      Verdict  Result
=========================  =======  ====================================================================
Floorplan and scan         Pass     Starting utilization 53.1%, 8 chains of 990 to 991 flops, 0 failures
Shift simulation           Pass     8 chains shift 2,989 cycles intact, 990 or 991 cycles each
Reset simulation           Fail     ``scan_out[1]``, ``[3]``, ``[5]``, ``[6]`` and ``[7]`` unknown
Clock tree                 Fail     Insertion 79.5 ns and skew 56.4 ns, with no tree built
Hold area                  Pass     7 hold buffers, 78 um2, 0.01% of 1,048,402 um2
IR allowance               Fail     No sign-off report, shift power 91.4 mW
=========================  =======  ====================================================================

Chain 0 has 991 flops and shifts in 990 cycles, because it starts with the
falling-edge ``tdo`` flop.

The reset failure is real. The five chains end on registers without reset
(``u_hist1.dout[1]``, ``u_derot.u_phase_queue.phase[2][6]``,
``u_lanes.g_branch[3].u_branch.tail[3][11]``,
``u_lanes.g_lane[2].u_mac.op_a_i[1]`` and ``u_lanes.g_lane[3].u_mac.p_i[15]``),
so their scan outputs stay unknown in functional mode until the datapath
first loads them. Every other control output and all five clock-gate
enables were known at every sample::

    FAIL output scan_out[1] unknown at 341 samples, first at 105.60 ns (resets released at 500 ns)
    reset simulation: FAIL, 5 failures, 5 of 24 signals unknown after reset

It can be mended in the stitching, where each chain already avoids ending on
a synchronizer's first stage, by ending it on a register with a reset as
well.

The clock-tree figures of the placed layout only show that the script reads
every sink. The ``clk`` net drives 4,433 register clock pins without a buffer, so the
same 79.5 ns and 56.4 ns appear in all four modes. The sinks counted were
7,681 registers and 30 macro clock pins in ``func`` and ``mbist``, and 7,944
registers and the same 30 macro pins in ``shift`` and ``capture``. No SDC sets a clock-path transition
limit, so clock slew was not judged. The hold-area result is not yet a
finding either, since hold is repaired after the tree.

The shift power was 91.4 mW at the typical corner, with 99.1% of the pins
annotated. It cannot be compared until sign-off has run its power and ir
checks on the final layout.

The three failing checks are not yet rows of an open-items list. The
project keeps its list in ``tb/pending``, and a second one in
``signoff/pending`` stops every sign-off run::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

4 Bad inputs
============

Every check was seen to fail on its bad input, as Table 3 shows. The shift
and reset cases are made by the scripts from the placed netlist into
``build/checks``, from the small files under ``tests/cases`` that name the
cut.

Table 3. Bad inputs

================  =================================================  ==================================================
Check             Bad input                                          Failure seen
================  =================================================  ==================================================
Shift simulation  ``scan_cut``, the scan input of flop 500           ``FAIL chain3: scan_out never repeats scan_in``,
                  of chain 3 left open                               all 1,999 bits unknown, 7 chains intact
Reset simulation  ``reset_drop``, the reset of the flop              ``FAIL output sym_valid unknown at 341 samples``
                  behind ``sym_valid`` tied off
Clock tree        ``clock_tree_bad``, 4 flops, 2 of them behind      Insertion 3.617 ns, skew 3.616 ns and clock slew
                  40 buffers, and a 20 ps clock-path slew limit      0.069 ns over 0.02 ns at the slow corner
Hold area         ``hold_area_bad``, 5 hold buffers among 4 flops    ``hold area: FAIL``, 23.68%
IR allowance      ``ir_scale_bad``, a report of 60 mW and 1.5% drop  Limit 1.051% with shift at 1.52 times the workload
Macro enables     ``reset_drop_macro``, the reset of the flop        ``FAIL macro enable u_train.u_macro/A_WEN asserted
                  behind ``u_train.u_macro/A_WEN`` tied off          or unknown at 3 samples``, first at 1.00 ns
Shift drop        ``ir_shift_bad``, one supply tap a rail at the     ``FAIL shift drop on VSS 5.85%``, VDD 6.10%, on the
                  southwest corner                                   run-63 six-lane layout
Spare cells       The placed layout without group 3_1                ``FAIL spare group 3_1 of the plan is missing``
Spare cells       The placed layout with input A of                  ``FAIL input A of spare_3_1_nand_0 is floating``
                  ``spare_3_1_nand_0`` on no net
Spare cells       The placed layout with tie net                     ``FAIL 1 nets share a name with an instance, such
                  ``spare_3_1_high_0`` named ``spare_3_1_tie_0``     as spare_3_1_tie_0``
================  =================================================  ==================================================

The three spare-cell cases are made by ``make check-floorplan-refuses`` from
the placed layout of the grade (``tests/cases/spares_bad``), which CI runs
on the six-lane grade, and each must fail with its own message. The
floorplan check holds the spare cells to Section 12 of the specification on
the placed and on the final layout. The clock-tree check counts the spare
flops apart and fails if the clock reaches one.

The IR case is a written report, not a sign-off result. It shows a drop
that passes the sign-off bar of 1.6% and fails the limit that shift sets.
The refusal target itself fails where a case passes (``NOT refused as
expected``), which was seen by giving it a command that passes.

5 Crossings
===========

The crossing entries list the three handshakes and three held words of
Table 10 in "Ganga-EQ test and infrastructure", and the four resets. The
reset entries hold in ``func`` and ``mbist``, and the reset bypass of the
test modes has an entry of its own. The sign-off crossing check ran on the
placed netlist through a copy of the sign-off configuration that names the
placed DEF. Table 4 gives the result before and after the entries.

Table 4. Sign-off crossing check on the placed netlist

===========================  ====================================  ====================
Item                         No entries                            With the entries
===========================  ====================================  ====================
Unlisted crossings, func     3,536                                 0
Unlisted crossings, capture  2,865                                 0
Unlisted crossings, mbist    3,536                                 0
Verdict                      Fail, 3 of 6 items                    Pass, 17 of 17 items
===========================  ====================================  ====================

The test-mode entry is taken on its reason and not verified, and shift mode
is not searched by the check.

6 Not checked
=============

Nothing here ran on a routed layout or extracted parasitics. The clock-tree,
hold-area and IR checks still have to be run on the final files, and the
shift and reset simulations on the final netlist.
