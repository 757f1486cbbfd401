.. ============================================================================
.. release-1.4.rst       Release runs of the spare cells
.. ============================================================================

===========
Release 1.4
===========

1 Result
========

Release 1.4 is commit b946f51. Run 70 is the clean-checkout build of commit
01f5173: a fresh clone of that commit beside the locked limits ran ``make
signoff SIGNOFF_ARGS=--record``, which rebuilt every stage of ``lanes4`` and
then of ``lanes6`` from synthesis to GDS, the spare cells among them, the
ECO stage and the hand-off views with their read-back, ran the whole
sign-off and the project's own checks of each grade, wrote the figures of
both grades to ``runs/signoff.csv``, and compared the two grades' abstracts
and spare-cell lists. Commit b946f51 adds those figures to 01f5173 and
changes no input of any stage, so the clone was moved to it and ``signoff
run signoff/ganga_eq.toml -D grade=GRADE --release`` ran on the build of run
70 for each grade in turn, each into its own output folder. The DRC check
alone with the kit's extra rules ran on the same GDS. Table 1 gives the
steps.

Table 1. Release runs of run 70

=============================================  ===============================  ===============================
Step                                           ``lanes4``                       ``lanes6``
=============================================  ===============================  ===============================
``make signoff``, flow to GDS and views        14 of 14 views read back         14 of 14 views read back
``make signoff``, sign-off with ``--record``   SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
``make signoff``, own checks                   6 passed, 0 failed               6 passed, 0 failed
``make signoff``, abstracts and spare lists    0 differences                    0 differences
``signoff run ... --release`` at b946f51       SIGNOFF PASS, 30 passed          SIGNOFF PASS, 30 passed
``make handoff`` at 5d2a131                    14 of 14 views read back,        14 of 14 views read back,
                                               0 differences, bad copy refused  0 differences, bad copy refused
``make extra-drc``                             PASS, 862 rules, 0 markers       PASS, 862 rules, 0 markers
=============================================  ===============================  ===============================

``make signoff`` took 34 min 16 s for both grades on 8 threads and the
release runs 8 min 24 s (``lanes4``) and 9 min 21 s (``lanes6``). The record check is not
applicable in a run that writes the record, so the release runs are the
ones that compare the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 467 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` at commit 5d2a131, which changes documents and records
only, read every view back again, compared the two grades' abstracts and
spare-cell lists (``compare grades: 896 spare cells at the same places in
both``, ``compare grades: 0 differences``) and refused the moved copy of the
six-lane abstract (``compare_grades_bad: refused as expected``). The refusal
of a spare list with one cell moved by a site was added after it and was
seen in the same build (``FAIL the spare lists differ in 2 rows``).
``make own-checks-refuse`` at that commit refused every bad input in both
grades, the spare flop that the clock reaches among them.
The DRC runs with the kit's extra rules took 21 min 54 s (``lanes4``) and 23 min 35 s (``lanes6``),
and their rule decks reported 862 rules and no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1312 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 1413 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The end of ``make signoff`` in run 70, for each grade and the comparison:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   spares: farthest cell u_lanes.g_branch[3].u_branch.tap_delay[2][8]$_DFF_P_ at 198 um from a group and farthest free point (1125, 576) at 196 um, against 200 um
   spares: in the history channels through their mouths and in the gaps between side-by-side macros, farthest cell hold16415 at 415 um and free point (15, 1106) at 413 um, against 420 um
   core 1918.56 x 1474.20 um, cells 776483 um2 with 11075 um2 of spares, macros 621969 um2, starting utilization 49.44% (lanes4), aspect 1.301
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 928 to 929 flops shift 2803 cycles at 40 ns intact
   reset simulation: PASS, none of 265 control outputs, clock-gate and macro enables is unknown after reset, and no macro is selected while the resets are held
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.992 ns (limit 3.0), worst skew 0.429 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1847 hold buffers of 17978.9 um2 are 1.73% of 1037683 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.557%, shift drop VDD 0.60%, VSS 0.55%
   own checks: 6 passed, 0 failed

   SIGNOFF PASS ganga_eq-lanes6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   spares: farthest cell rebuffer2585 at 198 um from a group and farthest free point (1125, 576) at 196 um, against 200 um
   spares: in the history channels through their mouths and in the gaps between side-by-side macros, farthest cell hold17428 at 414 um and free point (15, 1106) at 413 um, against 420 um
   core 1918.56 x 1474.20 um, cells 873986 um2 with 11075 um2 of spares, macros 621969 um2, starting utilization 52.89% (lanes6), aspect 1.301
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 983 to 984 flops shift 2968 cycles at 40 ns intact
   reset simulation: PASS, none of 265 control outputs, clock-gate and macro enables is unknown after reset, and no macro is selected while the resets are held
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.882 ns (limit 3.0), worst skew 0.402 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1453 hold buffers of 14809.1 um2 are 1.29% of 1146372 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.750%, shift drop VDD 0.50%, VSS 0.48%
   own checks: 6 passed, 0 failed
   compare grades: 896 spare cells at the same places in both
   compare grades: 0 differences

Both grades are signed off at every target of the specification, and the
pending list is empty. The sign-off's gate-level simulation passed 20 of 20
items on the synthesized and final netlists of each grade, the MBIST run
and the ``u_soft`` fault run among them, and MBIST ran 5,127 cycles in both.
The own shift simulation passed on the final netlist of each grade. The
locked bench passed unchanged, and the RTL is that of release 1.3.

2 Spare cells
=============

Both grades carry the 56 groups of the specification's Section 12 at the
same places, as the comparison of the hand-off lists shows. Table 2 gives
the spare cells of each grade in run 70, from the floorplan check of the
final layout and the hand-off list. The leakage is the sum of the kit's
typical-corner Liberty values over the spare cells, not a measured figure.

Table 2. Spare cells, run 70

=================================================  ==================  ==================
Figure                                             ``lanes4``          ``lanes6``
=================================================  ==================  ==================
Groups                                             56                  56
``sg13g2_dfrbp_1``, ``sg13g2_mux2_1``,             56 each             56 each
``sg13g2_xor2_1``, ``sg13g2_buf_4``
``sg13g2_a21o_1``, ``sg13g2_nand2_1``,             112 each            112 each
``sg13g2_nor2_1``, ``sg13g2_inv_2``
``sg13g2_tiehi``                                   224                 224
Cells in all                                       896                 896
Area                                               11,075 um2          11,075 um2
Share of the core (2,828,341 um2)                  0.39%               0.39%
Starting utilization with the spares               49.44%              52.89%
Farthest placed cell from a group                  198 um              198 um
Farthest free point of the core from a group       196 um              196 um
Farthest cell in a history channel, through        415 um              414 um
its mouth
Leakage, typical corner                            138 nW              138 nW
=================================================  ==================  ==================

The placed layouts of both grades with the groups marked are
``spares_lanes4.png`` and ``spares_lanes6.png`` beside the routed pictures
``routed_layout_lanes4.png`` and ``routed_layout_lanes6.png``, made by
``make pictures`` and ``make route-picture`` on the build of run 70.

The spare flops take no clock. The flow's constraint check and the view
read-back list exactly their 56 clock pins as unclocked, and the sign-off's
constraint and clock checks passed with them. The equivalence checks of the
sign-off and the project's equivalence run passed with the spares in the
netlist, and LVS, antennas, DRC and the power and IR checks passed with
them in the layout.

3 Worst setup paths
===================

Table 3 gives the five worst setup paths of each mode at the slow corner in
each grade, from the slow-corner setup reports of the sign-off's timing
check in run 70, with what limits each. ``mbist`` gives the same five paths
as ``func`` in both grades. The reports list each mode's worst path groups,
so the five are the worst of what the sign-off reports, with several bits
of one path counted once where they share a row.

Table 3. Five worst setup paths at the slow corner, run 70

===========  ===============  =========  =============================================================  ============================================================
Grade        Mode             Slack      Path                                                           Limit
===========  ===============  =========  =============================================================  ============================================================
``lanes4``   func, mbist,     +0.175,    ``u_tapm3`` to its ``a_dout[20]`` and ``a_dout[14]``           The macro read access at the slow corner, with the capture
             capture          +0.408     capture registers                                              register placed 600 um west of its pin beside its loads
``lanes4``   func, mbist,     +0.313,    ``bst_id_q[3]`` to ``b_din[9]`` and ``b_din[12]`` of tap       Control from the burst ID register through the tap write
             capture          +0.352,    port 0 and ``b_din[26]`` of tap port 1                         data choice, and the wire to the tap port
                              +0.369
``lanes4``   shift            +14.655    ``scan_in[0]`` to ``u_tap.tdo``                                The input budget of the 40 ns shift clock into the
                                                                                                            falling-edge ``tdo`` register
``lanes4``   shift            +17.654    ``u_tap.state[2]`` to ``u_tap.tdo``                            The half period to the falling edge
``lanes4``   shift            +18.093,   Lockup latches to ``u_ring_node.pipe[0][8]`` and to            A latch's falling-edge launch into the next chain segment
                              +18.206    ``head[45]`` of lane branch 2
``lanes4``   shift            +18.288    ``u_soft.b_dout[20]`` to a lockup latch                        The latch's transparent phase at the falling edge
``lanes6``   func, mbist,     +0.312,    ``u_derot.op[1]`` to ``b_din[0]`` and ``b_din[10]`` of tap     Control from the derotator's operation to the tap write
             capture          +0.323     port 0                                                         data, and the wire across the die to the tap port
``lanes6``   func, mbist,     +0.443     ``u_tapm0`` to its ``a_dout[24]`` capture register             The macro read access at the slow corner into the capture
             capture                                                                                    register at the pin edge
``lanes6``   func, mbist      +0.450,    ``weight[11]`` of combiner branch 0 to ``high_product[20]``    The weight operand into the 16 x 13 multiplier of the
                              +0.488     and ``[21]`` of its I multiplier                               decision loop
``lanes6``   capture          +0.357,    ``ring_in[8]`` to ``u_ring_node.pipe[0][4]`` and ``[5]``       The ring input's budget at the 7.04 ns capture period
                              +0.400
``lanes6``   shift            +14.767    ``scan_in[0]`` to ``u_tap.tdo``                                As in ``lanes4``
``lanes6``   shift            +17.957    ``u_soft.a_dout[22]`` to a lockup latch                        The latch's transparent phase at the falling edge
``lanes6``   shift            +18.029    ``u_tap.state[3]`` to ``u_tap.tdo``                            As in ``lanes4``
``lanes6``   shift            +18.295,   Lockup latches to a history port's ``written_count[4]`` and    A latch's falling-edge launch into the next chain segment
                              +18.343    a tap port's ``b_addr[6]``
===========  ===============  =========  =============================================================  ============================================================

The four-lane grade lost 0.355 ns of setup slack against run 66 (+0.530
ns), where its worst path was the combiner's multiplier. The spare groups
moved the placement, and the worst path is now the read of ``u_tapm3``,
whose capture register the placer took away from the macro's pin edge
toward its loads. The six-lane grade gained 0.041 ns (+0.271 ns in run 66).

4 Power
=======

The sign-off's workload power at the typical corner was 34.28 mW in
``lanes4`` and 35.96 mW in ``lanes6``, against the goals of 37.4 and 39.0 mW
and the 34.56 and 36.03 mW of run 66. The clock network took 30.2% and 28.3%
of it, with 0.246 and 0.240 tree cells a sink. The shift power of the own
check was 28.14 and 30.28 mW. The spare cells add about 138 nW of leakage
by the kit's tables.

5 Not checked
=============

No change was mapped onto the spares and timed. The change cases of the
specification's Section 12.1 rest on estimates from the kit's tables and on
the slacks of run 67, which release 1.5 replaces with the timing of its own
change. The four-lane clock tree meets the insertion limit with 8 ps to
spare, on registers whose leaves the ECO stage does not touch. Capture and
MBIST power were not measured, and no power figure was measured at the slow
or the fast corner.

6 Rebuild on a replaced machine
===============================

The machine of runs 67 to 70 was replaced after commit 6c8a0d6, and its
build folders were lost. Commit 6c8a0d6 differs from 01f5173 in documents,
run records and two refusal cases of the checks alone, with the RTL, the
flow, the constraints and the sign-off configuration unchanged. Run 71 is a
fresh clone of commit 6c8a0d6 on the
new machine, with an empty build folder, which ran ``make signoff`` without
``--record``, so that the sign-off's record check compared each grade's
figures with ``runs/signoff.csv`` of run 70. It rebuilt both grades from
synthesis to GDS on 8 threads of the layout tool in 39 min 53 s, and the
figures of run 70 came back unchanged: the same setup and hold slack, cell
area, power, insertion, skew, hold cells and IR drop in both grades. The end
of its log:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.992 ns (limit 3.0), worst skew 0.429 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1847 hold buffers of 17978.9 um2 are 1.73% of 1037683 um2 of cells (limit under 8%)
   own checks: 6 passed, 0 failed
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.882 ns (limit 3.0), worst skew 0.402 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1453 hold buffers of 14809.1 um2 are 1.29% of 1146372 um2 of cells (limit under 8%)
   own checks: 6 passed, 0 failed
   compare grades: 896 spare cells at the same places in both
   compare grades: outline 1938.72 BY 1496.88, 149 signal pins, supplies VDD and VSS with 20 sign-off taps equal in both
   compare grades: 0 differences

The figures that the sign-off printed for each grade:

.. code-block:: text

   lanes4: synth_cells=49548 cell_area_um2=1.0377e+06 wire_length_um=3.4144e+06 power_mw=34.281
           setup_slack_ns=0.17519 hold_slack_ns=0.11555 bench_mbist_cycles=5127 bench_cycles_per_symbol=36
   lanes6: synth_cells=58081 cell_area_um2=1.1464e+06 wire_length_um=3.8151e+06 power_mw=35.956
           setup_slack_ns=0.31234 hold_slack_ns=0.11589 bench_mbist_cycles=5127 bench_cycles_per_symbol=26

The GDS of run 70 was lost with its machine, so the two GDS files were not
compared byte by byte; their MD5 sums in run 71 are
``f531bf3c54e794dd54c3c5a0330631b7`` (``lanes4``) and
``935cd7f060b3c940a465c562def6be61`` (``lanes6``), for a later rebuild to
compare with. ``signoff run signoff/ganga_eq.toml -D grade=GRADE --release``
then ran on the build of run 71 for each grade, each into its own output
folder (704 s and 750 s), and ``make extra-drc`` for each grade beside
them (1,736 s and 1,706 s). The ``PASS`` lines are from their logs, each
prefixed with its grade, and the deck lines from the deck item of each
report with a count of the items in its marker databases:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults

   lanes4  PASS  drc          3 of 3 items passed, 1734 s
           deck: ran 862 KLayout rules; 0 items in each of the 9 marker databases
   lanes6  PASS  drc          3 of 3 items passed, 1702 s
           deck: ran 862 KLayout rules; 0 items in each of the 9 marker databases

The CI (``.ci/run`` with an empty home folder) passed on
a fresh clone of 6c8a0d6 on the new machine, 12 steps passed and none
failed.
