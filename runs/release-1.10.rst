.. ============================================================================
.. release-1.10.rst      CACHE_VALID answer, lockup latches, save review
.. ============================================================================

============
Release 1.10
============

1 Result
========

Release 1.10 builds a new layout of every part from RTL at commit 4af58fc,
and ``make signoff`` ran in a fresh clone of that commit beside the lock
(run 92). Table 0 gives its verdicts.

Table 0. Sign-off of run 92, commit 4af58fc

============  ==================================  ==========================
Part          Sign-off                            Own checks
============  ==================================  ==========================
``lanes4``    SIGNOFF PASS, 29 passed             8 of 8
``lanes6``    SIGNOFF PASS, 29 passed             7 of 8 (clock tree,
                                                  Section 6)
``lanes8``    SIGNOFF PASS, 29 passed             8 of 8
============  ==================================  ==========================

The abstracts of the two grades compared equal and the derivative's shares
what it must with the six-lane grade. The run took 176 minutes beside the
CI, and its last lines per part were:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes4: 35.83 mW, macros 1.69 mW, 98.7% of the pins annotated, at most 37.4 mW
   own checks: 8 passed, 0 failed
   SIGNOFF PASS ganga_eq-lanes6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes6: 37.18 mW, macros 2.07 mW, 98.8% of the pins annotated, at most 39.0 mW
   own checks: 7 passed, 1 failed
   compare grades: 0 differences
   SIGNOFF PASS ganga_eq-lanes8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   workload power of lanes8: 36.84 mW, macros 2.32 mW, 98.8% of the pins annotated, at most 38.4 mW
   own checks: 8 passed, 0 failed
   compare derivative: 149 signal pins, 0 differences in what must be shared

``signoff run ... --release`` was not run. The CI of a fresh clone of
commit 4af58fc with an empty home folder ran beside the sign-off and passed
all 39 of its steps in 121 minutes, the three steps of the CACHE_VALID
bench included.

2 CACHE_VALID answer at the end of a write-back
===============================================

``seq_control`` performed a CACHE_VALID write when ``cache_valid_write``
and ``cache_open`` held, and answered it with ``cache_open`` registered one
cycle earlier. A write taken in the first idle cycle after a write-back was
therefore performed and answered not done, against interface Section 4.1,
and a write taken as MBIST started was answered done and not performed.
The answer is now ``cache_open`` of the write's own cycle (commit 17c9cf8).
The register file's other answers were read for the same fault. A register
write is answered in its own cycle, and a tap-memory answer carries whether
its access reached the memory. A training-memory access that an MBIST
start overtakes is answered not done, as before, since the March test then
overwrites the word.

The bench ``tests/cache_valid/cache_valid_tb.sv`` sends 200 frames a part,
a write of 0 aimed 12 cycles before to 12 cycles after T + 58 from a
burst's last beat with the ring clock restarted at a random phase, and
checks CACHE_VALID against each answer at the ports.

Table 1. CACHE_VALID bench, seed 1, every part

================================  =========================================
RTL                               Result
================================  =========================================
Commit 4807d01 (before)           200 frames, 85 done, 115 not done, 7 in
                                  the first idle cycle, 7 failures, each
                                  "answered not done, CACHE_VALID read 000"
Commit 17c9cf8 (after)            200 frames, 92 done, 108 not done, 7 in
                                  the first idle cycle, 0 failures
================================  =========================================

Seeds 101 to 120 failed all 60 runs on the old RTL (5 to 12 frames in the
first idle cycle, each failing) and passed all 60 on the new one. Verilator
gives the same verdicts. ``make cache-valid``, ``cache-valid-verilator``
and ``cache-valid-refuses`` are in CI.

3 Lockup latches after every distant pair
=========================================

The clock-tree stage of release 1.9 left two kinds of distant pair without
a latch: a pair whose second flop took its D from the first, and a pair
behind any flop whose name ends in ``.meta``. Without those exceptions the
floorplan check fails the run 90 layouts on the pairs of Table 2. All but
one are ordinary shift-register pairs. The one synchronizer pair is the
link reset's first stage followed by an unrelated flop: placement had
buffered that reset net, so the stitcher did not know the flop as a first
stage and the chain cut split it from its second stage.

Table 2. Distant pairs without a latch in the run 90 layouts

============  =====  =======================================================
Part          Pairs  Kind
============  =====  =======================================================
``lanes4``    7      u_ring_node.u_link_reset.meta ahead of req_level; the
                     return pipe of the training port; a filter stage; four
                     tap delay and read-tap pairs
``lanes6``    6      a history port's kind pipe; five tap delay pairs
``lanes8``    3      a rotator table stage; a read-tap pair; a tap delay
                     pair
============  =====  =======================================================

The stitcher now knows every wrapper's first stage by its name and keeps it
right ahead of its own second stage through the chain cut, the move of a
chain's end and the swap with another chain, and it reports any pair that
it splits. The tree stage puts a latch on every distant pair but a first
stage and its own second stage, which it reports, and the floorplan check
fails every distant pair without a latch, with no exception but a
falling-edge flop ahead of a rising-edge one.

Table 3. Lockup latches of run 92

============  ================  ======================  ======================
Part          Latches in all    Added on the built      Synchronizer pairs
                                tree                    kept together
============  ================  ======================  ======================
``lanes4``    556               323                     53, none split
``lanes6``    565               339                     49, none split
``lanes8``    665               423                     56, none split
============  ================  ======================  ======================

The floorplan check of every part reads 0 distant pairs without a latch:

.. code-block:: text

   lockup latches: 556 on the chains, 0 flop pairs on distant clock branches without one
   lockup latches: 565 on the chains, 0 flop pairs on distant clock branches without one
   lockup latches: 665 on the chains, 0 flop pairs on distant clock branches without one

4 Eight-lane route limit
========================

With the new RTL and stitching the eight-lane layout stopped after its
global route in run 91 at -0.122 ns (TNS -0.233 ns), below the route
stage's limit of -0.10 ns. The worst path is the scheduler's enable into
the lanes' clock gate, whose clock arrives 0.95 ns before its flops; it
had +0.26 ns after the clock tree.

.. code-block:: text

   route: global route overflow 0 tracks first, 0 tracks last, worst setup -0.12174377441406249 ns
   route: global route outside its limits, no detailed route

The global route's parasitics read 0.2 to 0.33 ns below the extracted
routes of the same layout: run 90's eight-lane layout read 0.209 ns at the
global route and 0.410 ns in the ECO stage, and the four- and six-lane
layouts of run 91 read 0.139 against 0.327 ns and 0.189 against 0.401 ns.
The eight-lane settings start detailed routing from -0.15 ns. Routed, the
same layout reads +0.208 ns in the ECO stage.

5 Review of the save of a quiet run
===================================

The save of a quiet run was reviewed by three reviews that had no part in
it, from the requirements and the plan, and each reported case was run on
the release 1.9 RTL at every part ("Ganga-EQ design review", Section 13).
The high finding of all three, a strobe at G\ :sub:`I` held by the save and
a lost beat, did not occur: the RTL starts the early updates at the quiet
decision, and the save's last cycle came 131, 116 and 101 cycles after the
last beat against G\ :sub:`I` of 132, 117 and 102. The specification now
says so, with the order of a beat and a strobe and what the restore
returns. Three findings stay open: a strobe refused while disabled leaves a
saved run open, as an open run did before the save; STATUS cannot show a
strobe held in SAVE; and in ``lanes8`` a strobe at G, not G\ :sub:`I`,
after a paced cut burst is held 1 to 7 cycles with no beat lost.

6 Clock insertion of lanes6 in the test modes
=============================================

The own check of the clock tree fails ``lanes6`` in shift and capture at the
slow corner, at 3.038 ns against the specification's 3.0 ns. Its 46 late
pins are the held ring word's byte banks and four lockup latches of the
ring branch, all behind the ring test multiplexer, which passes ``clk`` in
the test modes. The functional modes reach 2.967 ns.

.. code-block:: text

   FAIL shift at slow: insertion 3.038 ns at u_ring_node.bus_addr[1]$_DFF_P_/CLK, over 3.0
   FAIL capture at slow: insertion 3.038 ns at u_ring_node.bus_addr[1]$_DFF_P_/CLK, over 3.0
   clock tree: FAIL, 12 of 12 mode and corner runs, worst insertion 3.038 ns (limit 3.0), worst skew 0.461 ns (limit 0.6), extracted parasitics

The tree stage taps the multiplexer's input so that the subtree's own
registers meet the mean of the tree, 2.923 ns in this layout against 2.860
ns in run 90, and the banks behind the subtree's byte gates sit about
0.17 ns deeper than the median of the ring registers. The layouts of this
release place differently from run 90's, with the new netlist and
stitching, and the tree's mean rose. Three ECO trials on the routed layout
of run 91, which is the layout of run 92, were measured with the same
script on the flow's own extraction. Each made it worse, and none was kept:

Table 4. ECO trials on the six-lane layout, test modes, slow corner

====================================================  ============  ============
Trial                                                 Insertion     Skew
====================================================  ============  ============
Routed layout as released (run 92, hand-off SPEF)     3.038 ns      0.461 ns
Multiplexer input on an earlier tree net, nearest     3.053 ns      0.475 ns
Same, with 0.1 ns counted for each 250 um of wire     3.046 ns      0.674 ns
Single-load root buffers of the subtree bypassed      3.159 ns      0.575 ns
====================================================  ============  ============

The first two hung the multiplexer on a net high in the tree over a long
wire, and the third left the weak gate and multiplexer outputs to drive the
next buffer's wire. A fourth trial, run 93 in a scratch working tree, made
the tree stage tap each test multiplexer so that the latest pin behind it,
through its gates, meets the latest pin of the tree, where that is earlier
than the mean's tap. It left the layout unchanged at 3.038 ns: on the
placement's parasitics of the tree stage the banks were not late, and they
fall behind only on the routed wires. The row ``insertion-test-lanes6`` of
the pending list holds the figure.

7 Not run or open
=================

- The clock insertion of ``lanes6`` in shift and capture (Section 6).
- The starting utilization of ``lanes6`` (53.68%) and ``lanes8`` (53.57%),
  as in release 1.9.
- The review findings left open: a strobe refused while disabled leaves a
  saved run open, STATUS cannot show a strobe held in SAVE, and a strobe at
  G after a paced cut burst in ``lanes8`` is held 1 to 7 cycles. The review
  cases run outside CI.
- The protocol models, which do not have the save states.
- The sequencer and review cases on the netlists: the sign-off bench holds
  its twelve runs, so they ran on the RTL alone.
- The capture peak of ``lanes8``, 1.62% on VSS at the fast corner, which
  the IR check reports against 1.6% outside the allowance's basis.
- The CACHE_VALID answer in the cycle in which MBIST starts: mended with the
  write-back case, but the bench drives no MBIST start, and MBIST clears
  every flag when it ends, so the ports cannot show it.
- Timing simulation of the reset crossings at gate level, and mutants 90
  and 91, argued as in release 1.8.
