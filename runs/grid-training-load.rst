.. ============================================================================
.. grid-training-load.rst  Lockup latches on the tree and the drop at training
.. ============================================================================

=================================
Grid at the training load
=================================

1 Cause
=======

The specification sets the static IR allowance at the four-branch training
load (Section 9.3), but the sign-off's power and IR items took the average
over the whole workload run, about two-thirds of it idle. The scan stage
also put a lockup latch only where a chain's clock source changed before the
tree existed, so two consecutive ungated flops never got one, however far
apart the tree put their leaves. Runs 84 to 86 took the eight-lane part, the
part of highest power, through the flow from the RTL of commit 8c4e3de to
measure both, each in a working tree of its own, and the drop was taken by
``signoff run ... --only power,ir`` with the power window over the burst.

2 Runs
======

Run 84 is the flow as it stood. Its drop at the burst's 100.45 mW was 1.79%
on VSS against the 1.6% allowance:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 443 s
           fail drop/VSS: 1.7882 % (at most 1.6), 21.5 mV at clkbuf_leaf_4__000425_ (724.08, 230.19)

The drop of every instance, binned by 100 um, stood at 9 to 12 mV even
beside the supply taps and rose to 14 to 18 mV in the middle of the core, so
most of it lay between the Metal1 rails and the TopMetal1 straps rather than
in the straps. The eight-lane rails had a via stack at every fourth strap of
their net, 240 um apart along a rail, where the other grades had one at
every third. Run 84's chains, traced on its clock-tree database, held 1,133
pairs of consecutive flops whose clock paths met more than two tree cells
above either flop, none with a latch.

Run 85 added the tree-stage lockup latches (specification Section 8.1):
1,112 pairs were given a latch, 1,339 latches in all, with 13
synchronizer pairs left without one. Run 86 then put a stack at every
second strap. Its global route ended with no overflow, and the drop fell
to 1.15% at 104.69 mW, the latches adding about 4 mW. The six-lane part at
every second strap also routed with no overflow (run 87).

Table 1. Eight-lane trials, RTL of commit 8c4e3de (run 87 at commit 60eb615)

===  =================================  ========  =========  ==========  =========  ===============  ==========
Run  Flow                               WNS (ns)  Hold (ns)  Overflow    Latches    Cell area (um2)  VSS drop
===  =================================  ========  =========  ==========  =========  ===============  ==========
84   stack every fourth strap           +0.140    +0.117     0, 0        227        1,242,642        1.79%
85   tree latches                       +0.396    +0.115     0, 0        1,339      1,278,905        --
86   tree latches, every second strap   +0.391    +0.117     0, 0        1,339      1,274,616        1.15%
87   six lanes, every second strap      +0.303    +0.116     0, 0        1,408      1,204,841        --
===  =================================  ========  =========  ==========  =========  ===============  ==========

Slack is the flow's own after the ECO stage, and cell area that of the
standard cells after it, the flow's design area less the 621,969 um2 of the
macros. The drop of run 86 was taken
with the window of the sign-off configuration, which the sign-off now uses
for every part.

3 Whole-run power
=================

With the window, the sign-off's power is that of the burst, so the
whole-run limits of specification Section 10 moved to the own check
``workload-power``. On run 86 it gave 37.60 mW and the sign-off without the
window 37.68 mW.

4 Not run
=========

No DRC, LVS or full sign-off was run on these trials, and the six-lane drop
was not measured on run 87. The release runs give those figures.
