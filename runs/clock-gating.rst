.. ============================================================================
.. clock-gating.rst      Clock gating runs towards release 1.2
.. ============================================================================

============
Clock gating
============

1 Change
========

The enable census (Ganga-EQ specification, Section 10.1) found 80 banks of
8 or more flops worth gating in each grade, 3,004 flops with an expected
clock-pin saving of 8.3 mW at four lanes. The RTL now places 83 new gates
through the clock-gate wrapper, 88 in all, each with the bank's old load
condition as its enable and the scan enable on SCE, and the MBIST
controller is gated as a whole. Arrays whose entries sit behind different
gates are packed, since synthesis read the unpacked ones as memories with
several write clocks, which the sign-off RTL check could not map. Table 1
compares the four-lane netlists.

Table 1. Four-lane synthesis before and after the gates

==========================  ================  ================
Figure                      Release 1.1       Gated RTL
==========================  ================  ================
Cells                       61,115            54,080
Clock gates                 5                 88
Flops behind a gate         2,657 of 7,923    5,356 of 7,923
Starting utilization        53.1%             51.1%
==========================  ================  ================

The locked bench passed on the RTL of both grades (36 and 26 cycles a
symbol, 5,127 MBIST cycles), and so did the unit benches in both
simulators. Coverage and mutants passed at six lanes with 96.7% of mutants
killed, against 100% before. Mutant 28 (``mrc_train.sv``, bit 0 of
``reference_odd`` held at 0) is a new survivor in a register block that the
change split, and it stays listed in "Mutation survivors". The placed
netlists of both grades were proved equal to the RTL.

2 Clock tree
============

The tree of release 1.1 retaps each gate, like a test multiplexer, to the
point of the tree whose latency meets the mean arrival. Table 2 gives the
runs that worked out a tree for 88 gates, each judged at the tree stage or
at global route.

Table 2. Clock-tree runs with the gates

===  ======  ============================================  ============  =========  ===============  ==============
Run  Grade   Tree                                          Stage         Mean (ns)  Insertion, skew  Capture setup
===  ======  ============================================  ============  =========  ===============  ==============
48   lanes4  Every gate retapped                           routed        2.69       3.203, 1.239     +0.059 ns
49   lanes4  Gates as sinks, subtrees built first          routed        2.73       2.542, 0.312     +0.110 ns
50   lanes6  As run 49                                     global route  2.86       2.806, 0.277     -0.261 ns
51   lanes6  One tree with gate copies                     tree          2.18       3.387, 1.442     -0.127 ns
52   lanes6  As run 50, looser skew bound in either step   tree          2.86       --               --
53   lanes6  As run 50, gates over 200 registers retapped  global route  2.76       2.738, 0.329     -0.341 ns
54   lanes6  As run 50, gates over 60 registers retapped   tree          2.90       --               --
55   lanes4  As run 53, port buffers kept                  routed        2.69       2.521, 0.454     +0.241 ns
===  ======  ============================================  ============  =========  ===============  ==============

The mean is the main tree's register mean at the tree stage. Insertion and
skew are the flow's own figures after the ECO stage for routed runs and at
the tree stage for the others, and capture setup is that of the last stage
of the run. In run 48 the retapping did not settle: 88 gates and 30 macro pins
competed for the few tree nets with room under the fanout limit of 8, and
the buffers that the long wires to far candidates needed moved the main
tree by 0.65 ns between rounds. Run 49 builds each gate's subtree first and
then the tree from the trunk's end with the gates as sinks, which balances
them with the delay behind each gate. Run 51 left the gates' subtrees to the
main tree in one call, where gate copies have no effect because the flow
keeps the logic for the equivalence proof, and the gated banks came 1.4 ns
late. Runs 52 and 54 did not lower the mean, and run 54 retapped 25 gates,
which crowded the tree again.

3 Power
=======

The four-lane layout of run 55 draws 41.81 mW in the workload at the
typical corner, 27.8% below release 1.1. Table 3 gives the split.

Table 3. Four-lane workload power at the typical corner

=========================  =============  =============
Group (mW)                 Run 47 (1.1)   Run 55
=========================  =============  =============
Sequential                 34.67          22.78
Clock                      15.37          11.31
Combinational              6.38           6.00
Macros                     1.72           1.72
Total                      58.14          41.81
Shift                      25.14          27.63
=========================  =============  =============

The clock network takes 27.0% of the workload power, with 1,703 tree cells
for 8,137 sinks (0.209 a sink), and the four-lane goal of 49.2 mW is met.
Shift rises by 2.5 mW, since every gate is open in shift and the chains now
hold 96 lockup latches in place of 14, but it stays under the workload, so
the IR limit at the workload stays 1.6%. The static drop is 0.513%.

The six-lane grade is measured in Section 6.

4 Sign-off of run 55
====================

The whole sign-off of run 55 (``make signoff-grade GRADE=lanes4`` in the
working tree of the change) passed 26 checks and failed four::

    FAIL  routing      5 of 6 items passed, 415 s
            fail rules/NS_Metal/Metal1: 2 in .../routing/violations.txt: _043790_ at 1361.648 568.950 um, ...
    FAIL  antenna      0 of 1 items passed, 80 s
            fail nets: 156 nets break an antenna rule: scan_in[4] on Metal5 at rebuffer10053/A (ratio 933.04, at most 200.00), ...
    FAIL  drc          3 of 4 items passed, 595 s
            fail rule/M1.a: 2 of '5.16. M1.a: Min. Metal1 width: 0.16 um.' at (1361.65, 568.96) in ganga_eq, ...
    FAIL  record       18 of 23 items passed, 0 s
    SIGNOFF FAIL ganga_eq-lanes4 (not signed off): 26 passed; failed: routing, antenna, drc, record

Setup (+0.246 ns), hold (+0.124 ns), clocks, crossings, equivalence, the
RTL check, the gate-level bench and the power goal passed. The detailed
router left one Metal1 spot at (1,361.6, 569.0) um that it could not
close, and it then skipped its antenna rounds, so the 156 antenna faults
are those that its rounds clear in a closed route (132 of them in run 47).
The record check failed because power, cell area and cell count moved with
the change, as expected. The own checks passed five of six: the floorplan
check still held every netlist to 53% and failed the lighter gated netlist
at 51.1%. It now follows the slot rule (at most 53.5%, a lighter netlist
reported) and passes that netlist:

.. code-block:: text

   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.649 ns (limit 3.0), worst skew 0.453 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1333 hold buffers of 13836.6 um2 are 1.29% of 1068685 um2 of cells (limit under 8%)
   reset simulation: PASS, none of 107 control outputs and clock-gate enables is unknown after reset
   shift simulation: PASS, 8 chains of 990 to 991 flops shift 2989 cycles at 40 ns intact
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.513%

5 Last route faults
===================

The ECO stage now clears what the route leaves. The cells under each fault
in its router report get a site of room on each side and are legalized
again, their nets are destroyed and routed again, and antenna repair runs on
the detailed routes, followed by one more detailed route where it added a
diode. On the layout of run 55 (run 56) it moved the two cells under the
Metal1 fault, inserted one diode, and left no fault and no antenna
violation::

    eco: 1 route faults, cells moved: _089845_ _090902_
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.

The sign-off's routing, antenna, DRC, LVS, slack, electrical and power
checks then passed on run 56, with setup +0.246 ns, hold +0.124 ns and
41.81 mW.

Run 57 is a clean checkout of commit 2787147, in which ``make signoff
GRADES=lanes4 SIGNOFF_ARGS=--record`` rebuilt the four-lane grade from
synthesis and signed it off, with the record check writing the new figures
to ``runs/signoff.csv``::

    read views: 14 read, 0 failed, details in build/lanes4/read_views/read_views.txt
    SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    floorplan check: 0 failures, 0 open
    clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.649 ns (limit 3.0), worst skew 0.453 ns (limit 0.6), extracted parasitics
    own checks: 6 passed, 0 failed
    clock network of lanes4: 1703 tree cells for 8137 sinks, 0.209 a sink; clock power 11.31 mW of 41.81 mW (27.0%) at the workload

Its first attempt stopped when the disk filled during the sign-off's
layout export, and the sign-off was run again on the same build.

6 Six lanes
===========

The failing path of runs 50 and 53 was timed with a budget that no other
reset has. Each reset is bounded by a maximum delay of one period that
leaves out the clock latency, and ``rst_n`` counts its input delay from the
clock pin for that reason. In ``capture`` and ``shift`` the ring and TAP
resets are timed by ``clk`` as well and have no budget in the
specification, yet they counted theirs from the mean arrival, which added
the tree's latency to the launch alone. They now count from the clock pin,
as ``rst_n`` does, and their functional budgets are unchanged. The sign-off
configuration no longer lists them among the 45% ports of the test modes.

Run 58 built the six-lane grade with this constraint. It met setup at
global route with +0.159 ns, but the route gate stopped it on one track of
overflow at the gcell (1,130.4, 964.8) um under the VDD strap at
1,135.08 um, where two product bits of lane 0 cross. The first global route
of the same tree database without the timing constraints left no overflow,
so the timing-driven pass pushed the critical nets onto an edge that the
rail via stacks had narrowed. Run 59 keeps a stack at every third strap of
a net in place of every second, and built both grades.

Table 4. Six-lane runs with the reset budgets counted from the clock pin

=========================  =============  =============  =============
Figure                     Run 58         Run 59         Run 59
                           ``lanes6``     ``lanes6``     ``lanes4``
=========================  =============  =============  =============
Rail via stride            2              3              3
Overflow, first and last   1 and 1        0 and 0        0 and 0
Setup at global route      +0.159 ns      +0.273 ns      +0.121 ns
Setup after the ECO stage  --             +0.467 ns      +0.197 ns
Hold after the ECO stage   --             +0.116 ns      +0.121 ns
=========================  =============  =============  =============

The whole sign-off of the six-lane layout of run 59 (``make signoff-grade
GRADE=lanes6`` in the working tree) passed every check but the record,
whose power, setup slack and cell count moved with the change::

    PASS  slack        78 of 78 items passed, 397 s
    PASS  power        5 of 5 items passed, 814 s
    PASS  ir           2 of 2 items passed, 1063 s
    FAIL  record       20 of 23 items passed, 0 s
            fail power_mw: 44.716, recorded as 59.863 (within 1.2)
    SIGNOFF FAIL ganga_eq-lanes6 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.797 ns (limit 3.0), worst skew 0.400 ns (limit 0.6), extracted parasitics
    hold area: PASS, 1670 hold buffers of 16146.3 um2 are 1.35% of 1193638 um2 of cells (limit under 8%)
    workload power 44.716 mW, shift power 30.951 mW, ratio 0.692, the training workload sets the load
    ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.694%
    own checks: 6 passed, 0 failed

The six-lane grade draws 44.72 mW at the workload, 25.3% below the
59.86 mW of release 1.1 and under its goal of 50.9 mW. The clock network
takes 12.18 mW of it (27.2%), with 1,914 tree cells for 8,711 sinks. The
floorplan check reports a starting utilization of 54.7%, still over the
53.5% of the slot and listed as open.

7 Remaining banks
=================

The remaining banks of review finding CG-01 took gates of their own: 49
gates over 736 flops outside the soft-symbol queue, and 8 gates over its
189 flops in a change of their own, since the slot gates take ``pop`` and
so ``sym_ready``. The census then finds no bank of 8 or more flops behind a
hold multiplexer in either grade, with 6,281 flops behind a gate at four
lanes and 6,805 at six. The locked bench passed at both grades, and the
unit benches in both simulators.

Run 60 built both grades from this RTL. The four-lane grade routed with
+0.079 ns of setup. The six-lane grade stopped at the route gate with
-0.154 ns of setup and -0.510 ns of hold in ``mbist``, on ``sym_ready`` into
the gated slots::

    Startpoint: sym_ready (input port clocked by clk)
    Endpoint: u_fifo.slot_data[103]$_DFF_PN0_
                              0.00    0.00   clock network delay (propagated)
                             -0.51   slack (VIOLATED)

The launch counted from no clock latency in ``mbist`` alone. The flow reads
every mode into one session, and the port budgets take as reference the
register nearest the mean arrival, measured over every scene defined so
far. When the ``mbist`` constraints were read, the test modes' scenes stood
already, and the register taken was ``u_ring_node.pipe[1][5]``, which
``clk`` reaches in the test modes alone. Its ``clk`` arrival in ``mbist``
is none, so the ports of that mode counted from the clock pin, and repair
spent the route stage on a false hold that fought the slots' enable setup.
The sign-off reads one mode a session and was not affected. Modes and
their scenes are now made first from an empty file, and while a mode's
constraints are read, arrivals are reported in its own scenes alone. On
the stopped database of run 60, the ``mbist`` launch of ``sym_ready`` went
from 0.000 to 0.778 ns, as in the other modes, and its hold from -0.338 to
+0.440 ns. The hand-off SDCs are written the same way, and in those of run
63 the ``mbist`` budgets of both grades take the same reference registers
as the ``func`` budgets (``u_fifo.slot_data[51]``, ``u_ring_node.pipe[1][2]``
and ``u_tap.status_copy[15]`` at four lanes).

Run 61 then routed both grades, but in ``capture`` and ``shift`` the clock
reached 3.402 ns with 1.261 ns of skew at six lanes (3.226 and 1.012 ns at
four), over the limits of 3.0 and 0.6 ns. The latest registers were the
TAP's gated shift register, 3.572 ns at the slow corner. The test
multiplexers' trees were built in one call with the gates behind them, so
they took those gates as plain sinks without the delay of their subtrees.
They are now built after the gates' subtrees, as the tree from the trunk's
end is. Table 5 gives runs 60 to 62.

Table 5. Runs of the remaining banks

==========================  =============  =============  =============  =============
Figure                      Run 61         Run 62         Run 61         Run 62
                            ``lanes4``     ``lanes4``     ``lanes6``     ``lanes6``
==========================  =============  =============  =============  =============
Setup at global route       +0.362 ns      +0.211 ns      +0.390 ns      +0.170 ns
Setup after the ECO stage   +0.479 ns      +0.434 ns      +0.507 ns      +0.160 ns
Hold after the ECO stage    +0.114 ns      +0.116 ns      +0.101 ns      +0.115 ns
Capture insertion, slow     3.226 ns       2.729 ns       3.402 ns       2.787 ns
Capture skew, slow          1.012 ns       0.400 ns       1.261 ns       0.536 ns
==========================  =============  =============  =============  =============

The figures are the flow's own after the ECO stage. Run 63, the clean
checkout of run 62, is recorded in "Release 1.2".

8 Open
======

- The six-lane netlist of the gated RTL starts at 54.9% in the shared
  outline, over the 53.5% of the slot rule, and stays listed.
