.. ============================================================================
.. six-lanes.rst         Layout runs of the six-lane grade
.. ============================================================================

=================
Six-lane layout
=================

1 Starting point
================

Run 22 took the six-lane netlist (68,407 cells, 972,132 um2 of standard
cells) through the flow of release 1.0 unchanged, in the shared outline.
It routed with setup met, but the clock tree broke the skew limit in every
mode at the flow's own timing of the final layout::

    timing: func     setup slow   0.125 ns, ... hold fast   0.096 ns
    clock: func_slow      clk insertion 1.895 to 2.613 ns, skew 0.718 ns, 8278 pins, over 3.0 ns or 0.6 ns

The arrivals of the tree stage were read pin by pin. The registers alone
spread from 2.198 to 2.708 ns, against 2.232 to 2.546 ns in release 1.0,
and the macro pins from 2.003 to 2.581 ns. The main tree's own skew was
202 ps of the 250 ps that the tree builder was allowed, and its path to
the late registers of ``u_tap_port`` ran from the root at (685, 658) down to
(753, 216) and back up to (689, 631). The retapping of the macro pins and
subtrees ended 0.492 ns off its aim in its last round.

2 Clock tree
============

Run 23 bounded the tree builder's skew at 0.12 ns in place of 0.25 ns, and
took the macro lead from 0.3 ns to 0.2 ns, as the closure record of release
1.0 proposed. The main tree's skew fell to 80 ps, the retapping ended within
0.217 ns, and the skew at the tree stage fell from 0.705 to 0.351 ns in
``func`` and 0.406 ns in ``capture``, with hold repair down from 8,831 to
5,688 um2.

The route stage then stopped at its gate, with -0.186 ns of setup and 20
overflowing edges after the last incremental route. The late path ran from
``u_scheduler.issue_base[5]`` to ``u_scheduler.symbol_last`` through 45
cells, which lay on both sides of the ``u_tapm2`` row, with a 0.20 pF net
across it. At a density of 0.60 the placer had to fill the whole core,
south band included, and 15 scheduler, 77 ``u_seq_control`` and 30
``u_seq_input`` registers were placed south of the row. The overflow was a
column of 20 gcells over ``u_tapm2`` at x = 43 um, where a main-tree net
and a repair net that cross the row met on TopMetal1.

3 Placement density
===================

The lane band between the tap rows holds 1.77 mm2 of rows. The six-lane
netlist with scan, tree and repair takes about 1.2 mm2, which fills the band
to 68%, and the whole core to 60%. Run 24 set the placement density to
0.68, so that the lanes, the scheduler and the sequencer fit the band and
the south band is left to its own units. No scheduler or ``u_seq_input``
register was then placed south of the row, and ``u_seq_control`` kept 46 of
its 104 there. Setup at global route came to +0.052 ns, but 4 edges still
overflowed, two of them at the ``u_tapm2`` row.

Run 25 added routability to the placement. The placement's trial route
was then clean and setup at global route rose to +0.232 ns, but the route
stage's first global route overflowed on 22 edges and its last on 8. Six of
these lay where the product buses of the six lanes meet the branch
accumulators, near (1134, 1015), and two at the bottom edge of ``u_tapm3``,
where nets that cross the row climb to TopMetal1.

4 Router and congestion attempts
================================

Three attempts at the remaining overflow followed, each judged at global
route.

- Run 26 gave the global router 150 rounds without an early end. The
  route was the same, with 8 edges at the end, so the setting was dropped.
- Run 27 set the TopMetal1 adjustment to 0, because TopMetal1 is the only
  layer over a macro row. The first global route fell from 22 to 4
  overflowing edges, and the two edges at ``u_tapm3`` went. The run also
  padded the cells around each overflowing gcell and legalized them again,
  in up to three rounds, which made it worse (8, 10 and 16 edges), since the
  cells that moved crowded their neighbours. The padding was dropped.
- Run 28, the TopMetal1 setting alone, ended with 3 horizontal edges at x =
  1134 um, all at the product buses.

Run 29 kept the routability of the placement and aimed it at 90% of each
gcell's tracks in place of 100%, which leaves room for the tree and repair
cells that land among the product buses afterwards. Its global route
overflowed on 1 edge first and on none after the last incremental route,
with setup at +0.092 ns, and it routed with no router violation. The flow's
timing of the final layout read +0.231 ns of setup (``capture``), +0.124 ns
of hold and 0.476 ns of skew.

5 Sign-off of run 29
====================

The whole sign-off of run 29 passed 28 checks and failed two. The record
check had no rows of the new grade yet. The crossing check failed on one
synchronizer, whose first stage also drove a lockup latch of its scan
chain::

    fail synchroniser/u_tap.start_req: u_tap.start_seen to u_tap.u_start_ack_sync.meta: stage 1 of 2
    (u_tap.u_start_ack_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds
    scan_lockup_4_7, u_tap.u_start_ack_sync.q

The chain order followed the placement within each clock branch, and
``meta`` was the last flop of its branch, so the latch into the next branch
hung on its output. The stitching now puts every synchronizer's second stage
right behind its first stage, so that the first stage drives its second
stage alone, on D and SCD. The project's own checks all passed on run 29:

.. code-block:: text

   floorplan check: 0 failures, 1 open
   shift simulation: PASS, 8 chains of 1061 to 1062 flops shift 3202 cycles at 40 ns intact
   reset simulation: PASS, none of 24 control outputs and clock-gate enables is unknown after reset
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.628 ns (limit 3.0), worst skew 0.476 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1074 hold buffers of 11615.8 um2 are 0.97% of 1203060 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.478%

6 Four-lane grade on the new flow
=================================

Run 30 took the four-lane grade through the flow of run 29. Its global route
ended with one overflowing horizontal edge at (1163, 1048), again where the
product buses cross a TopMetal1 strap, with 21 tracks against 22 nets. The
strap's gcells lose horizontal tracks on Metal3 to the pads of the stacked
rail vias. Run 31 made those stacks one cut wide in place of two, and its
global route ended with no overflow at +0.223 ns of setup. It was stopped in
detailed routing once the scan change above was made, and both grades were
built again with both changes (runs 32 and 33).

7 Both grades on one flow
=========================

The runs that followed took both grades through the same flow, each change
judged at the tree stage or at global route.

- Run 32 (six lanes) with the scan change and one-cut vias ended global
  routing with 2 overflowing edges. Runs 34 and 35 aimed the placement's
  routability at 85% of the tracks. The four-lane grade then routed with no
  overflow, the six-lane grade kept one edge that held 8 nets on 27 tracks,
  and the gate from then on counts an edge as full only where its nets
  outnumber its tracks over all layers.
- Run 36 routed the six-lane grade at +0.210 ns of setup and 0.311 ns of
  skew, but the crossing check still found the TAP's ``start_ack``
  synchronizer feeding a lockup latch, because in test mode its clock traces
  to ``clk`` through the TAP's multiplexer and the stitching had not taken
  it for a synchronizer. Its router also left two Metal2 spacing faults
  beside one-cut rail vias (x = 1285.1 and 1585.1 um, both under a
  TopMetal1 strap), and the four-lane run 35 had the same kind. The vias went
  back to two cuts, and the stitching now knows a synchronizer's first stage
  by its name as well.
- Runs 38 and 40 (four lanes) came out of the tree with 0.82 ns of skew in
  ``capture`` and ``shift``. The ring multiplexer had been tapped from a
  main-tree net 1.5 mm away, and the buffer that the clock-net repair put on
  that wire after the last retap round made its subtree 0.4 ns late. The
  repair now runs inside each round, and a far candidate pays 0.1 ns of miss
  for every 250 um in place of every 1 mm. Runs 41 and 42 then left the tree
  with 0.298 ns (six lanes) and 0.485 ns (four lanes) of skew.
- Runs 41 and 42 ended global routing with 2 full edges each, one track
  over, at the product buses. The target of no overflow into detailed routing
  is missed at both grades after the attempts above, and stands open in the
  pending list. The gate lets detailed routing start from two such edges.

8 Figures
=========

Table 1 gives the figures of each run at its last stage, the six-lane grade
unless the change names the four-lane one. Runs 33, 37, 39 and 40 were
stopped or repeated another run's stages and are left out. Setup is the worst
of the four modes at the slow corner, and hold the worst at the fast corner.
Hold at global route is the flow's hold margin of 0.1 ns wherever repair met
it.
Skew is that of the flow's report at the tree stage, macro pins included,
and for a routed run that of the final layout.
Cell area is that of the standard cells at the last stage.

Table 1. Six-lane runs

===  ====================================  ============  ========  =========  ==========  ===============  ===============
Run  Change                                Stage         WNS (ns)  Hold (ns)  Skew (ns)   Overflow         Cell area (um2)
===  ====================================  ============  ========  =========  ==========  ===============  ===============
22   Flow of release 1.0                   routed        +0.125    +0.096     0.705       7 first, 0 last  1,207,701
23   Tree skew 0.12 ns, macro lead 0.2 ns  global route  -0.186    +0.100     0.406       6 first, 20 last 1,215,969
24   Placement density 0.68                global route  +0.052    +0.100     0.346       4 first, 4 last  1,200,425
25   Routability in placement              global route  +0.232    +0.100     0.373       22 first, 8 last 1,215,738
26   150 router rounds                     global route  +0.232    +0.100     0.373       22 first, 8 last 1,215,738
27   TopMetal1 adjustment 0, padding       global route  +0.277    +0.100     0.373       4 first, 16 last 1,214,006
28   TopMetal1 adjustment 0                global route  +0.277    +0.100     0.373       4 first, 3 last  1,214,006
29   Placement aim 0.9 of the tracks       routed        +0.231    +0.124     0.476       1 first, 0 last  1,203,060
30   Four lanes on the flow of run 29      global route  +0.069    +0.100     0.384       0 first, 1 last  1,099,317
31   Four lanes, one-cut rail vias         global route  +0.223    +0.100     0.574       0 first, 0 last  1,092,640
32   Scan change, one-cut vias             global route  +0.078    +0.100     --          2 first, 2 last  1,199,391
34   Placement aim 0.85                    global route  -0.064    +0.100     --          1 first, 1 last  1,201,963
35   Four lanes, aim 0.85                  routed        +0.352    +0.100     0.514       0 first, 0 last  1,099,825
36   Full edges counted                    routed        +0.210    +0.125     0.311       1 first, 1 last  1,201,963
38   Four lanes, two-cut vias, scan names  global route  --        --         0.820       0 first, 0 last  1,097,332
41   Clock repair in each retap round      global route  +0.142    +0.100     0.298       2 first, 2 last  1,201,343
42   Four lanes, as run 41                 global route  +0.127    +0.100     0.485       0 first, 2 last  1,094,633
===  ====================================  ============  ========  =========  ==========  ===============  ===============
