.. ============================================================================
.. release-1.5.rst       Release runs of the grade register change
.. ============================================================================

===========
Release 1.5
===========

1 Result
========

A release 1.5 part is the release 1.4 base layers of its grade with new
metal and via layers, which add the read-only register ``GRADE`` at ring
address 0x000F ("Ganga-EQ specification", Section 12.7). Run 73 is the
clean-checkout build of commit 2ab3b24: a fresh clone of that commit beside
the locked limits ran ``make signoff SIGNOFF_ARGS=--record``, which rebuilt
the release 1.4 layouts of ``lanes4`` and ``lanes6`` from synthesis to GDS,
patched the RTL and synthesized it again, ran the change's flow stage on
each released database, wrote the hand-off of each change with its views
read back, its spare list, mask list and change list, ran the ECO sign-off
and the project's own checks of each grade, wrote the figures to
``runs/signoff.csv``, and compared the two grades' abstracts and spare
places. Commit cf4a9d8 adds those figures to 2ab3b24, whose later commits
change documents only, and the clone was moved to it for ``signoff run
signoff/ganga_eq_eco.toml -D grade=GRADE --release``. Table 1 gives the
steps.

Table 1. Release runs of run 73

=============================================  ===============================  ===============================
Step                                           ``lanes4``                       ``lanes6``
=============================================  ===============================  ===============================
Release 1.4 base from the clean checkout       same DEF, same GDS shapes as     same DEF as released
                                               released
Patched netlist against the release netlist    5 points differ, all driven by   7 points differ, all driven by
                                               the change                       the change
Change's stage                                 16 spares, 0 cells added,        23 spares, 0 cells added,
                                               removed, moved or resized        removed, moved or resized
Hand-off                                       14 of 14 views read back         14 of 14 views read back
ECO sign-off with ``--record``                 SIGNOFF OPEN, 29 passed, equiv   SIGNOFF PASS, 30 passed
                                               open as listed
Own checks                                     9 passed, 0 failed               9 passed, 0 failed
Abstracts and spare places against the other   0 differences                    0 differences
grade
``signoff run ... --release`` at cf4a9d8       SIGNOFF FAIL, 30 passed, equiv   SIGNOFF PASS, 31 passed
                                               failed
DRC with the kit's extra rules                 PASS, 862 rules, 0 markers       PASS, 862 rules, 0 markers
=============================================  ===============================  ===============================

``make signoff`` took 51 min 11 s for both grades on 8 threads, the release
1.4 layouts included. The change's stage took about 3 minutes a grade, of
which detailed routing of the changed nets took under a minute with every
other net held. The end of the sign-off and the own checks of each grade:

.. code-block:: text

   SIGNOFF OPEN ganga_eq_eco-lanes4 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record
   spares used: 16 cells in 3 groups, 5 sg13g2_a21o_1, 1 sg13g2_inv_2, 5 sg13g2_nand2_1, 5 sg13g2_nor2_1
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 928 to 929 flops shift 2803 cycles at 40 ns intact
   reset simulation: PASS, none of 265 control outputs, clock-gate and macro enables is unknown after reset, and no macro is selected while the resets are held
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.992 ns (limit 3.0), worst skew 0.429 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1847 hold buffers of 17978.9 um2 are 1.73% of 1037683 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.557%, shift drop VDD 0.60%, VSS 0.55%
   clock nets: 2076 compared, 2076 equal
   compare wiring: PASS, 0 warnings, in 23 s
   Verdict: PASS, 9 of 34 layers changed, all of them metal or via, and the 35 base layers unchanged.
   own checks: 9 passed, 0 failed

   SIGNOFF PASS ganga_eq_eco-lanes6: 30 passed; not applicable: rebuilt, levels, faults, record
   spares used: 23 cells in 3 groups, 3 sg13g2_a21o_1, 1 sg13g2_buf_4, 4 sg13g2_inv_2, 2 sg13g2_mux2_1, 6 sg13g2_nand2_1, 5 sg13g2_nor2_1, 2 sg13g2_xor2_1
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 983 to 984 flops shift 2968 cycles at 40 ns intact
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.882 ns (limit 3.0), worst skew 0.402 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1453 hold buffers of 14809.1 um2 are 1.29% of 1146372 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.750%, shift drop VDD 0.50%, VSS 0.48%
   clock nets: 2134 compared, 2134 equal
   Verdict: PASS, 9 of 33 layers changed, all of them metal or via, and the 35 base layers unchanged.
   own checks: 9 passed, 0 failed
   compare grades: 896 spare cells at the same places in both
   compare grades: 0 differences

The own checks of a change are the floorplan check with the used spares
held to the change's list, the equivalence checker's proof of the changed
layout against the resynthesized reference, the shift and reset
simulations of the changed netlist, the clock-tree, hold-area and IR checks,
the wiring comparison with the release layout and the mask list. The
sign-off's gate-level simulation passed 22 of 22 items in each grade, on
the resynthesized and the changed netlist, the MBIST run, the ``u_soft``
fault run and the grade's own case among them, and MBIST ran 5,127 cycles
in both. The floorplan check refused a copy of each changed layout with one
used input put back on its tie net (``FAIL input A of spare_3_1_nand_0 is
used by the change but still tied``), and the netlist comparison refused the
release netlist against itself, both run by ``make eco-own-checks-refuse``
on the same layouts in the working build.

The four-lane grade is not signed off: its equivalence item leaves 287 of
7,429 next states undecided, the combiner's multiplier products, and the
item stays on the pending list as a tool row. Synthesis rebuilds the
four-lane multipliers in another form after the change of the RTL, which
its solver does not decide against the release layout's. Three attempts
left the same: a plain resynthesis (288 undecided in 15 minutes), a
resynthesis built like the release run (284 and 287), and four times the
time (288 after 42 minutes). A one-bit change of the ID constant alone, with
every operator built as the release built it, also changed the product
cones (401 cells against 395), so the cause is the synthesis of any change
and not this one. At six lanes the built-like resynthesis keeps all 197
operators and the item passes in 119 s. The project's equivalence checker
proves both changed layouts equal to their resynthesized references with a
checked certificate, and the sign-off's RTL check matches each to the
patched RTL, with 724 compare points of the four-lane multipliers on random
cycles as at release 1.4.

2 The change
============

The patch of the RTL, the gate list of the change and its note are in
``eco/``. The patched netlist differs from the release netlist of its grade
in exactly the answer registers that the change drives, with the same
registers on both sides:

.. code-block:: text

   netlist delta: 24751 compare points, 7570 registers, 5 differ: u_regfile.bus_ok$_DFF_PN0_:data, u_regfile.bus_rdata[2]$_DFF_PN0_:data, u_regfile.bus_rdata[10]$_DFF_PN0_:data, u_regfile.bus_rdata[13]$_DFF_PN0_:data, u_regfile.bus_rdata[16]$_DFF_PN0_:data
   netlist delta: 26059 compare points, 8006 registers, 7 differ: u_regfile.bus_ok$_DFF_PN0_:data, u_regfile.bus_rdata[1]$_DFF_PN0_:data, u_regfile.bus_rdata[2]$_DFF_PN0_:data, u_regfile.bus_rdata[9]$_DFF_PN0_:data, u_regfile.bus_rdata[11]$_DFF_PN0_:data, u_regfile.bus_rdata[12]$_DFF_PN0_:data, u_regfile.bus_rdata[16]$_DFF_PN0_:data

Table 2 gives the spares that each grade used, from the change list of its
hand-off. No flop was used, so no clock net changed. The pictures
``metal_change_lanes4.png`` and ``metal_change_lanes6.png`` show the routed
layout around the change with the new nets, the reconnected nets and the
used spares highlighted.

Table 2. Spare cells used

==========  =====  ==========================================  =========================  ==========================
Grade       Cells  Types                                       Groups                     Nets
==========  =====  ==========================================  =========================  ==========================
``lanes4``  16     5 NAND2, 5 NOR2, 1 INV, 5 AND-OR            (3,1) 4, (4,0) 6, (5,1) 6  16 added, 16 reconnected,
                                                                                          7 tie nets left
``lanes6``  23     6 NAND2, 5 NOR2, 4 INV, 3 AND-OR, 2 MUX2,   (3,1) 10, (2,0) 8,         23 added, 18 reconnected,
                   2 XOR2, 1 BUF                               (4,0) 5                    10 tie nets left
==========  =====  ==========================================  =========================  ==========================

The first layouts of the change, built in the working tree before run 73,
decided the map. Table 3 lists them. Each was routed with no fault and no
antenna violation, and each changed no cell.

Table 3. Layouts of the change before run 73

=====  ==========  ======================================  =========================================================
Step   Grade       Worst changed register, capture         Cause and what followed
=====  ==========  ======================================  =========================================================
1      ``lanes4``  old path +0.353 ns                      First map by wire length, one AND-OR per bit
1      ``lanes6``  old path -0.300 ns (``bus_rdata[9]``)   Three AND-OR gates in groups 400 to 600 um round trip
                                                           from their registers, behind NAND3 and NAND4 drivers of
                                                           drive 1. Each bit's OR2 may take any form a group
                                                           offers, and far old D nets a buffer or inverter pair
2      ``lanes6``  new path -0.979 ns                      The map by wire length spread the decode over five
                                                           groups. The decode keeps to (3,1), (2,0) and (4,0) by
                                                           placements in the gate list
3      ``lanes4``  old path -0.736 ns (``bus_rdata[2]``)   The decode's tap on the NOR4 of ``bus_addr[11:8]`` went
                                                           to (4,0), 255 um away, and bit 2's OR2 to (3,1). Both
                                                           are placed in the gate list
4      ``lanes6``  sign-off: fanout 10 on the read hit     The AND-OR and multiplexer forms take the hit's two
                                                           terms, and the map refuses a net over 8 pins
=====  ==========  ======================================  =========================================================

3 Slack of the changed paths
============================

Table 4 gives the setup slack of every register that the change drives, at
the slow corner from the change's own timing on the extracted layouts of
run 73 (``metal_paths.txt`` of the stage). The new paths run from the
address, request, write and state registers through the new decode, and
the old paths are those that were there before, now through the spare
gate. Section 12.1 of the specification estimated 1.3 to 2.3 ns left on the
new path and about 1.0 ns added to the old ones. Hold at the fast corner is
0.28 ns or more on every one of them.

Table 4. Setup slack of the changed registers, slow corner (ns)

==========  ====================  ==========  ==========  ==========  ==========  ================
Grade       Register              New,        New,        Old,        Old,        Old before,
                                  ``func``    capture     ``func``    capture     capture
==========  ====================  ==========  ==========  ==========  ==========  ================
``lanes4``  ``bus_ok``            2.926       2.640       2.102       1.816       2.856
``lanes4``  ``bus_rdata[2]``      2.818       2.530       0.606       0.332       1.560
``lanes4``  ``bus_rdata[10]``     2.945       2.656       1.176       0.901       1.965
``lanes4``  ``bus_rdata[13]``     2.888       2.600       1.291       1.017       2.214
``lanes4``  ``bus_rdata[16]``     3.027       2.739       1.148       0.873       1.844
``lanes6``  ``bus_ok``            3.590       3.137       2.521       2.065       2.595
``lanes6``  ``bus_rdata[1]``      2.863       2.392       1.759       1.304       2.119
``lanes6``  ``bus_rdata[2]``      2.249       1.778       2.142       1.687       2.076
``lanes6``  ``bus_rdata[9]``      2.287       1.816       1.465       1.010       1.876
``lanes6``  ``bus_rdata[11]``     2.259       1.788       1.793       1.338       2.122
``lanes6``  ``bus_rdata[12]``     2.966       2.495       2.031       1.576       2.196
``lanes6``  ``bus_rdata[16]``     2.198       1.727       1.306       0.850       1.981
==========  ====================  ==========  ==========  ==========  ==========  ================

The new paths keep 1.73 ns or more, above the estimate, since the decode
taps the register file's own partial decodes. The old paths lost 1.0 to
1.2 ns in capture at ``lanes4``, as estimated, and 0.4 to 1.1 ns at
``lanes6``. The taps also load the existing decode, so the answer registers
that the change does not drive lost slack too: the worst of them,
``bus_rdata[24]`` at ``lanes4``, has +0.734 ns in ``func`` against 1.387 ns
before.

4 Masks
=======

The mask list of each grade compares the changed GDS with the released one
layer by layer, every cell's shapes and the top's instances at exact
coordinates. Table 5 gives the layers that changed. Every other layer of the
kit's map, and every base layer among them (Activ, GatPoly, Cont, the wells
and implants and ThickGateOx), is unchanged in both grades, and no cell of
the kit or the SRAMs differs. TopMetal1 and TopMetal2 do not change.

Table 5. Layers changed, shapes added and removed

==========  ======  ===================  ===================
Layer       GDS     ``lanes4``           ``lanes6``
==========  ======  ===================  ===================
Metal1      8/0     89 added, 68 gone    126 added, 94 gone
Via1        19/0    62 added, 41 gone    89 added, 64 gone
Metal2      10/0    374 added, 260 gone  503 added, 327 gone
Via2        29/0    115 added, 60 gone   139 added, 68 gone
Metal3      30/0    386 added, 150 gone  441 added, 177 gone
Via3        49/0    64 added, 25 gone    87 added, 24 gone
Metal4      50/0    121 added, 39 gone   173 added, 40 gone
Via4        66/0    8 added, 0 gone      12 added, 3 gone
Metal5      67/0    12 added, 0 gone     19 added, 5 gone
==========  ======  ===================  ===================

The masks to make for a release 1.5 part are therefore Metal1 to Metal5 and
Via1 to Via4 in both grades. The wiring comparison shows every net outside
the change list with the release layout's wiring, clock nets included.

The four-lane release 1.4 GDS rebuilt in run 73 has the same shapes as the
released one by the same comparison, and differs from it in the file only
by the library and cell dates that the GDS writer stamps. The changed DEFs
of run 73 are byte-equal to those of the working build on which the DRC
with the kit's extra rules ran, and the changed GDS of the two builds have
the same shapes.

5 Worst setup paths
===================

Table 6 gives the worst setup paths of each mode at the slow corner in each
grade, from the slow-corner reports of the ECO sign-off's timing check in
run 73. ``mbist`` gives the same paths as ``func``. The register file's
answer registers appear in the ``path delay`` group of the ring crossing.

Table 6. Worst setup paths at the slow corner, run 73

===========  ===========  ================  ===============================================================
Grade        Mode         Slack (ns)        Path
===========  ===========  ================  ===============================================================
``lanes4``   func, mbist  +0.176, +0.409    ``u_tapm3`` read to its ``a_dout[20]`` and ``a_dout[14]``
                                            capture registers, as at release 1.4
``lanes4``   func, mbist  +0.313 to +0.369  ``bst_id_q[3]`` to the tap write data of tap ports 0 and 1
``lanes4``   func, mbist  +0.606, +0.734    ``bus_addr[9]`` to ``bus_rdata[2]`` (changed) and
                                            ``bus_rdata[24]``, the ring crossing
``lanes4``   capture      +0.176, +0.313    As in ``func``
``lanes4``   capture      +0.332            ``bus_addr[9]`` to ``bus_rdata[2]`` on ``clk``, the change's
                                            worst path
``lanes4``   shift        +14.656           ``scan_in[0]`` to ``u_tap.tdo``
``lanes4``   shift        +17.654, +18.093  ``u_tap.state[2]`` to ``u_tap.tdo``, a lockup latch into
                                            ``u_ring_node.pipe[0][8]``
``lanes6``   func, mbist  +0.313, +0.324    ``u_derot.op[1]`` to the tap write data of tap port 0, as at
                                            release 1.4
``lanes6``   func, mbist  +0.443            ``u_tapm0`` read to its ``a_dout[24]`` capture register
``lanes6``   func, mbist  +0.450, +0.488    A combiner weight to the I multiplier's ``high_product[20]``
                                            and ``[21]``
``lanes6``   func, mbist  +1.307, +1.467    ``bus_addr[8]`` to ``bus_rdata[16]`` and ``bus_rdata[9]``
                                            (changed), the ring crossing
``lanes6``   capture      +0.313, +0.358    As in ``func``, and ``ring_in[8]`` to
                                            ``u_ring_node.pipe[0][4]``
``lanes6``   shift        +14.663, +17.957  ``scan_in[0]`` to ``u_tap.tdo``, ``u_soft.a_dout[22]`` to a
                                            lockup latch
===========  ===========  ================  ===============================================================

6 Release runs
==============

``signoff run signoff/ganga_eq_eco.toml -D grade=GRADE --release`` ran at
commit cf4a9d8 on the build of run 73, one grade after the other, each into
its own output folder. The six-lane change passes every release bar with the
record check 23 of 23 against the figures that run 73 wrote. The four-lane
change passes the record check and every other item, and fails on its
equivalence item, which the release bars do not let stand open:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  frozen       4 of 4 items passed, 251 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq_eco-lanes6: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 241 s
   PASS  drc          3 of 3 items passed, 537 s
   ERROR equiv        5 of 6 items passed, 824 s
           error registers: 287 of 7429 registers' next states are undecided: u_combiner.g_branch[0].u_branch.u_mult_i.high_product[10], ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL ganga_eq_eco-lanes4 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The release runs took 13 min 51 s (``lanes4``) and 10 min 16 s
(``lanes6``). The DRC check alone with the kit's extra rules ran on the
changed GDS of the working build, whose layouts are byte-equal to those of
run 73 in DEF and shape-equal in GDS, and took 24 min 9 s and 25 min 27 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1449 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 1527 s

Each ran 862 of the kit's rules and reported 0 markers. A fresh clone of
cf4a9d8 with an empty home folder passed the CI, 18 steps of 18, the
change's bench on both grades, its netlist difference and refusal and the
grade cases on the wrong design among them.

7 Open base-layer items
=======================

These wait for the next full respin, since a metal-only change cannot mend
them:

- In the four-lane grade the placer took the capture registers of
  ``u_tapm3`` 600 um from the macro's pin edge, and that read is the
  grade's worst path at +0.176 ns.
- The four-lane clock insertion is 2.992 ns, 8 ps under its limit of 3.0 ns.
- The answer registers of the register file lie in a gap of the spare
  checkerboard at four lanes (130 to 250 um from the four nearest groups)
  and beside a single group at six lanes. A later change there pays the
  detours of Section 3 again.
