.. ============================================================================
.. release-1.6.rst       Layout and release runs of the eight-lane derivative
.. ============================================================================

===========
Release 1.6
===========

1 Result
========

Release 1.6 adds the eight-lane derivative ``lanes8`` ("Ganga-EQ
specification", Section 13) and keeps the released parts as they were.
Run 79 is the clean-checkout build of commit cfe20c5: a fresh clone of that
commit beside the locked limits ran ``make signoff SIGNOFF_ARGS=--record``,
which rebuilt the release 1.4 layouts of ``lanes4`` and ``lanes6`` and their
release 1.5 metal changes, signed off each change with its own checks,
compared the two grades' changed abstracts, then built the derivative from
its patched RTL to GDS, signed it off with its own checks and compared its
abstract with the six-lane grade's. Table 1 gives the steps.

Table 1. Release runs of run 79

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
``signoff run ... --release``                  --                   --                   PASS, 30 passed,
                                                                                         record 23 of 23
DRC with the kit's extra rules                 --                   --                   PASS, 862 rules, 0
                                                                                         markers
=============================================  ===================  ===================  ===================

``make signoff`` took 75 min 35 s on 8 threads for all three parts, the
release 1.4 layouts and the release 1.5 changes included. The check of
the released parts compared the digests of the release 1.4 and 1.5
netlists and DEF files with those of the build on which the extra DRC runs
of release 1.5 were made, and found all eight equal::

   build/lanes4/synth/ganga_eq.v: OK
   build/lanes6/synth/ganga_eq.v: OK
   build/lanes4/flow/final.def: OK
   build/lanes6/flow/final.def: OK
   build/eco_lanes4/synth/ganga_eq.v: OK
   build/eco_lanes6/synth/ganga_eq.v: OK
   build/eco_lanes4/metal/final.def: OK
   build/eco_lanes6/metal/final.def: OK

The figures of both changes equal those of run 73, and the record of
``runs/signoff.csv`` gained the derivative's rows alone. The end of the
derivative's sign-off, its own checks and the comparison::

   SIGNOFF PASS ganga_eq-lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   shift simulation: PASS, 8 chains of 1037 to 1038 flops shift 3130 cycles at 40 ns intact
   reset start: PASS, all 2782 registers at their reset value from 6 starts
   hold area: PASS, 1582 hold buffers of 15701.8 um2 are 1.25% of 1254409 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.759%, shift drop VDD 0.75%, VSS 0.78%
   own checks: 7 passed, 0 failed
   compare derivative: outline 1938.72 BY 1496.88 in the grade, 1990.08 BY 1538.46 in the derivative
   compare derivative: 149 signal pins, 0 differences in what must be shared

Commit 62c5e02 adds the record to cfe20c5, whose later commits change
documents only, and the clone was moved to it for the ``--release`` run,
which took 10 min 46 s::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC run with the kit's extra rules was made on the working build's GDS
of the same layout (its DEF is byte-equal to run 79's) and took 28 min 34 s.
In release 1.7 the same rules ran on the release run's own GDS, the file
that ``--release`` read at 62c5e02 (SHA-256 baff9caa...4bc539), and again
left no marker::

   PASS  drc          3 of 3 items passed, 1542 s
   deck pass ran 862 KLayout rules

The kit's SRAM macros are black boxes there, and density was not checked.
A fresh clone of commit d3d4992, the documents of the release, with an
empty home folder passed the CI, 24 steps of 24 in 12 min 32 s, the
eight-lane lock, bench, flow through global placement, early sign-off and
floorplan check among them. Table 6 gives the derivative's figures against
its targets.

Table 6. ``lanes8`` against its targets, run 79

====================================  ===================  ===================
Target                                Limit or goal        ``lanes8``
====================================  ===================  ===================
Setup slack, every mode, slow corner  met                  +0.342 ns
Hold slack, slow and fast corners     met                  +0.115 ns
Clock insertion, own check            3.0 ns (plan 2.85)   2.723 ns
Clock skew, own check                 0.6 ns (plan 0.5)    0.389 ns
Hold cells                            under 8%             1.25%
Static IR drop, workload              1.6%                 0.759%
Static IR drop, shift (VDD, VSS)      1.6%                 0.75%, 0.78%
Workload power, typical corner        38.4 mW              35.30 mW
Starting utilization                  52.5% to 53.0%       52.89%
Farthest capture register             60 um                23.4 um
MBIST length                          under 6,000 cycles   5,127
Cycles a symbol in the workload       20                   20 (7.10 Msymbol/s)
Cells                                 71,000 at most       64,558 synthesized
====================================  ===================  ===================

2 Outline
=========

The first eight-lane synthesis, the release RTL with the grade-register
patch at ``LANES`` = 8 (commit f3f8e8b), gave 64,244 cells, 8,301
registers and 941,004 um2 of cells, against 862,910 um2 at six lanes. Two
lanes added 78,094 um2, not the 97,000 um2 of the plan, so the plan's
estimated core of 1,980 x 1,523 um would start at 52.20%, under the range of
52.5% to 53.0% (design review finding L8-02). The core was sized for those
cells, an estimate of 60 spare groups and the macros at 52.75%, which gives
1,969.92 x 1,515.78 um on 4,104 sites and 401 rows (specification Section
13.1). The derivative's patch and the denser spare grid of Section 4 then
gave the start that the floorplan check measured on the final layout::

   core 1969.92 x 1515.78 um, cells 957277 um2 with 14833 um2 of spares, macros 621969 um2, starting utilization 52.89% (lanes8), aspect 1.300
   starting utilization 52.89% within 52.5% to 53.0% for lanes8

The check fails outside the range. On a copy of the placed layout with 200
more sites in every row it reported ``FAIL starting utilization ... outside
52.5% to 53.0% for lanes8`` (``make lanes8-check-floorplan-refuses-outline``).

3 Layout runs
=============

Runs 74 to 78 took the derivative from its first floorplan to a signed-off
layout on the working tree, each to the global route or further, all on
the synthesized netlist of the derivative's patched RTL (commit ddc93ac).
Placement runs before run 74 settled the spare grid (Section 4). Table 2
gives what each changed and what it measured. Setup and hold are the flow's
own figures at the global route, or after the ECO stage for runs 77 and 78,
and the tree column is the flow's insertion at the tree stage, or after the
ECO stage for runs 77 and 78, in ``func`` at the slow corner.

Table 2. Eight-lane layout runs

===  ==============================================  =========  ========  =========  ================  =========
Run  Change                                          Stage      Setup     Tree,      Overflow          Detailed
                                                                (ns)      slow (ns)  first, last       route
===  ==============================================  =========  ========  =========  ================  =========
74   First run: trunk buffer every 250 um,           global     +0.410    2.594 to   1, 1              --
     density 0.68, route aim 0.85, stack every                            3.031
     third strap, spare pitch 167 um with full
     edge rows, capture registers at their pins
75   Trunk buffer every 400 um, route aim 0.80       global     +0.240    2.368 to   1, 1              --
                                                                          2.756
76   Via stack at every fourth strap                 global     +0.177    2.271 to   0, 1              --
                                                                          2.601
77   Placement density 0.65                          routed     +0.341    2.204 to   0, 0              0
                                                                          2.593                        violations
78   Sign-off of commit 5ad4ee3 on the working       signed     +0.342    2.204 to   0, 0              0
     build, the layout of run 77                     off                  2.593                        violations
===  ==============================================  =========  ========  =========  ================  =========

3.1 Clock insertion
-------------------

The tree stage of run 74 reported::

   clock: func_slow      clk insertion 2.594 to 3.031 ns, skew 0.437 ns, 8296 pins, over 3.0 ns or 0.6 ns

The arrivals of every clock pin, taken from the tree's database in the
placement's estimates, lay between 2.72 and 3.18 ns over the whole core,
with the latest at the capture registers of ``u_tapm1`` in the northeast
corner. No region stood out: the main tree's mean arrival was 2.963 ns
against 2.791 ns at six lanes, with the trunk of nine ``sg13g2_buf_16`` at
250 um as before. The review had estimated that a buffer every 400 um, six
stages, would save about 0.17 ns (finding L8-04). Run 75 took that spacing
and its tree stage gave 2.368 to 2.756 ns in the test modes, and the final
layout of run 77 2.723 ns by the own check at the slow corner, within the
plan of 2.85 ns.

3.2 Overflow
------------

Run 74 left one gcell edge a track over its adjusted horizontal capacity at
the global route, at (1,210, 1,025) um in the lane band, among the lane
products ``p_i``, the tap ports' ``b_din`` and ``s2_filter``, beside the
column of stacked vias from the rails to the VSS TopMetal1 strap at x =
1,225.08 um. The route gate kept detailed routing from starting. A lower
route aim (run 75) moved the edge 20 um but kept it. Run 76 kept a stack at
every fourth strap of each rail in place of every third, and the first
global route had no overflow, but the repairs on the global routes left one
edge a track over again (``GRT-9010 1 gcell edges exceed the adjusted
capacity by 1 tracks``) at (1,645, 723) um. Run 77 placed at a density of
0.65 in place of 0.68, and both global routes were clean::

   route: global route overflow 0 tracks first, 0 tracks last, worst setup 0.2754170532226562 ns

Detailed routing then ended with no violation in 14 seconds, and 145
antenna violations of the global route were repaired to none.

3.3 The rtl item
----------------

The sign-off of run 78 passed 28 checks and failed ``rtl`` and ``record``.
The record had no eight-lane entry yet. The rtl item read::

   FAIL  rtl          5 of 6 items passed, 512 s
           fail registers: 555 of 7780 registers' next states differ from the RTL: u_lanes.s2_valid[0], ...

Its list of points gave 8 registers that differ, ``u_lanes.s2_valid[0]`` to
``[7]``, and 547 that read them or the listed registers and found no
partner. The check had paired the elements of ``s2_valid`` by bit position,
which the RTL reader stores mirrored ("Retimed lane registers"), and had
read the RTL a second time with its optimizing reader, which it had not
done at four or six lanes. The equivalence item (final netlist against the
synthesized one) and the gate-level runs of the bench on the final netlist
passed. With ``u_lanes.s0_valid`` and ``u_lanes.s2_valid`` added to the
retimed registers of the eight-lane configuration, the rtl item alone
passed, 7 of 7, with 1,020 compare points of the multiplier products left to
random cycles. The project's own compare of next states paired by lane
then found the 525 listed registers and the 224 stage registers equal to
the RTL on the synthesized and the final routed netlist ("Retimed lane
registers", Section 7).

4 Spare grid
============

On the new core the checkerboard of 180 um of the other grades left a
margin of 38 um above its top row, against 17 um, and the floorplan check
failed::

   FAIL free point (995, 1526) lies 219 um from the nearest spare group, over 200 um
   FAIL cell u_hist1.dout[0]$_DFF_P_ in a history channel or a gap between macros lies 423 um from the nearest spare group, over 420 um

Filling the edge rows as the edge columns are filled mended the north edge.
The history channels still fell between two rows of groups, and a pitch of
185 um and then 170 um each left a point just over 200 um beside a macro's
pin edge. The grid was then worked for every pitch from 160 to 185 um with
the check's own keep-outs, and 167 um was the pitch between 165 and 170 um
at which every free point lies within 191 um of a group and every point of
a history channel within 357 um. The final layout has 75 groups of 16
cells::

   spares: farthest cell _068195_ at 193 um from a group and farthest free point (1265, 346) at 191 um, against 200 um
   spares: in the history channels through their mouths and in the gaps between side-by-side macros, farthest cell u_hist2.dout[0]$_DFF_P_ at 351 um and free point (15, 616) at 357 um, against 420 um

5 Capture registers
===================

Every capture register is placed before global placement in the four rows
in front of its macro's DOUT pin and released once the placer has finished
(specification Section 13.3). Table 3 gives the farthest register of each
macro in the final layout, against the bound of 60 um, beside the release
1.4 layouts.

Table 3. Farthest capture register from its DOUT pin (um)

=============  ==========  ============  ============  ============
Macro          Registers   ``lanes8``    ``lanes4``,   ``lanes6``,
                                         release 1.4   release 1.4
=============  ==========  ============  ============  ============
``u_tapm0``    64          18.6          488.0         614.0
``u_tapm1``    64          18.7          653.4         575.2
``u_tapm2``    64          18.2          482.7         763.6
``u_tapm3``    64          23.4          610.3         340.2
``u_hist0``    16          15.0          109.6         73.5
``u_hist1``    16          15.5          147.9         116.6
``u_hist2``    16          17.1          306.4         156.1
``u_hist3``    16          17.7          123.5         250.7
``u_train``    16          17.3          78.6          96.1
``u_soft``     64          21.1          169.9         40.1
=============  ==========  ============  ============  ============

A copy of the placed layout with ``u_tapm1.a_dout[3]`` moved 200 um east
failed the check (``FAIL capture register u_tapm1.a_dout[3]$_DFF_P_ lies
...``). No macro read is among the worst setup paths of Section 7, so
every read keeps more than the +0.342 ns of the worst path at the slow
corner. The release 1.4 figures of Table 3 are those of the release 1.4
layouts, whose DEF run 79 rebuilt byte for byte.

6 Clock tree
============

Table 4 gives the own clock-tree check of the final layout in every mode
and corner against the limits and the plan.

Table 4. Clock tree of ``lanes8`` by the own check, run 79 (ns)

===========  ======  =========  ========  =========  =====  =====================
Mode         Corner  Registers  Earliest  Insertion  Skew   Against the plan
                                                            (2.85 and 0.5 ns)
===========  ======  =========  ========  =========  =====  =====================
``func``     slow    8,268      2.094     2.723      0.389  within by 0.127, 0.111
``func``     typ     8,268      1.335     1.743      0.255  within
``func``     fast    8,268      0.913     1.195      0.177  within
``shift``    slow    8,539      2.094     2.723      0.389  within by 0.127, 0.111
``shift``    typ     8,539      1.335     1.743      0.255  within
``shift``    fast    8,539      0.913     1.195      0.177  within
``capture``  slow    8,539      2.094     2.723      0.389  within by 0.127, 0.111
``capture``  typ     8,539      1.335     1.743      0.255  within
``capture``  fast    8,539      0.913     1.195      0.177  within
``mbist``    slow    8,268      2.094     2.723      0.389  within by 0.127, 0.111
``mbist``    typ     8,268      1.335     1.743      0.255  within
``mbist``    fast    8,268      0.913     1.195      0.177  within
===========  ======  =========  ========  =========  =====  =====================

Each row also counts the 30 macro clock pins. The check's last lines::

   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.723 ns (limit 3.0), worst skew 0.389 ns (limit 0.6), extracted parasitics
   clock tree plan: insertion 2.723 ns against the planned 2.85 ns (within by 0.127 ns), skew 0.389 ns against the planned 0.50 ns (within by 0.111 ns)

The tree has 2,177 cells for 8,710 sinks (0.250 a sink) and takes 10.51 mW,
29.8% of the workload power, against 30.2% in ``lanes4`` and 28.3% in
``lanes6`` (run 70).

7 Worst setup paths
===================

Table 5 gives the worst setup paths of each mode at the slow corner from
the sign-off's reports.

Table 5. Worst setup paths of ``lanes8`` at the slow corner, run 79

============  =========  ===============================================================  ==================================================
Mode          Slack      Path                                                             Cause
============  =========  ===============================================================  ==================================================
``func``,     +0.342,    ``u_regfile.train_reload`` to ``b_din[5]`` and ``b_din[26]`` of  Control from the register file through the
``capture``,  +0.461     the tap ports of branches 0 and 3                                sequencer to the tap write data of the branches,
``mbist``                                                                                 across the lane band
``shift``     +14.901    ``scan_in[0]`` to ``u_tap.tdo``                                  The scan input's budget into the falling-edge
                                                                                          ``tdo`` register, as in the other grades
``shift``     +17.865    ``u_tap.state[3]`` to ``u_tap.tdo``                              As in the other grades
``shift``     +18.084    Lockup latch ``scan_lockup_1_11`` to                             A latch's falling-edge launch into the next chain
                         ``u_seq_control.burst_len[10]``                                  segment
============  =========  ===============================================================  ==================================================

8 Released parts
================

A first rebuild of the four- and six-lane release 1.4 layouts with the
derivative's flow scripts, at commit 5ad4ee3, gave netlists and DEF files
byte-identical to those of run 73, and GDS files whose shapes a KLayout
layout comparison found equal (they differ in the date stamps alone). Run
79 rebuilt them and the changes from the clean checkout. The released-parts
check then compared the synthesized netlists and the final DEF files of the
four released layouts (``lanes4`` and ``lanes6`` of release 1.4 and their
metal changes of release 1.5) with the digests recorded at release 1.5, and
all eight were equal::

   build/lanes4/synth/ganga_eq.v: OK
   build/eco_lanes6/metal/final.def: OK

The six-lane change gave SIGNOFF PASS (30 passed) and the four-lane change
SIGNOFF OPEN (29 passed, the equivalence item open as listed in Section 9).

A first clean-checkout run of commit ce04924 was stopped after the
four-lane base when the hand-off views changed (a Liberty model for every
mode), and is left out of the run table.

9 Not checked
=============

- The four-lane change's equivalence item stays open as listed: run 79
  tried it again with the installed sign-off (version 1.6d), and it left
  287 of 7,429 next states undecided, as before.
- The power of ``lanes8`` at the workload (35.30 mW) is 0.66 mW below the
  six-lane figure. The cause was not traced.
- The rtl item's pass at eight lanes rests on two more retimed registers,
  proved paired by lane by the project's compare, and on 1,020 multiplier
  compare points of random cycles.
- The read-back of the hand-off tells the shift and capture models apart
  by their library names alone, since their arcs are the same.
- The kit's extra DRC rules ran on the working build's GDS, whose DEF is
  byte-equal to run 79's, and not on run 79's GDS itself. Release 1.7 ran
  them on that GDS too (Section 1). Density was not checked.
- Capture and MBIST power, and power at the slow and fast corners, were not
  measured.
- Beats queued behind a strobe held through a write-back at a cold load were
  not simulated in the released grades, which keep the release RTL.
