.. ============================================================================
.. spares.rst            Runs 67 to 69, spare cells in the layout
.. ============================================================================

===========
Spare cells
===========

1 Result
========

Runs 67 and 68 took the spare-cell groups of Section 12 of "Ganga-EQ
specification" through the flow in the working tree of the change, both
grades to GDS. Run 67 placed 50 groups and found that the tie nets could not
share their tie cells' names. Run 68 placed the 56 groups of the reviewed
plan with renamed tie nets, and its six-lane sign-off gave SIGNOFF PASS with
the project's own checks six of six. Table 1 gives the figures of both runs.

Table 1. Runs 67 and 68

==================================  ===============  ===============  ===============  ===============
Figure                              Run 67           Run 67           Run 68           Run 68
                                    ``lanes4``       ``lanes6``       ``lanes4``       ``lanes6``
==================================  ===============  ===============  ===============  ===============
Groups, cells                       50, 800          50, 800          56, 896          56, 896
Spare area                          9,888 um2        9,888 um2        11,075 um2       11,075 um2
Starting utilization                49.40%           52.85%           49.44%           52.89%
Farthest placed cell from a group   not read         198 um           198 um           198 um
Setup, flow's own timing            +0.442 ns        +0.438 ns        +0.177 ns        +0.311 ns
Hold, flow's own timing             +0.116 ns        +0.115 ns        +0.116 ns        +0.116 ns
Overflow into detailed routing      0                0                0                0
Sign-off                            not run          stopped          not run          SIGNOFF PASS
==================================  ===============  ===============  ===============  ===============

2 Run 67
========

The first placement with spares stopped the flow's constraint check, which
fails on any gap that ``check_setup`` finds::

    check: FAIL func check_setup: Warning: There are 50 unclocked register/latch pins.
    check: FAIL func check_setup:   spare_0_0_flop_0/CLK

The spare flops have their clock pins tied by design. The check now accepts
exactly the clock pins of the spare flops in that list, and fails on any
other unclocked pin or on a count that differs from the spare flops. The
project's clock-tree check counts the spare flops apart in the same way.

The routed six-lane layout then failed twice. The view read-back found the
typical, slow and fast SPEF files naming pins that do not exist::

    view ganga_eq_slow.spef: FAIL [WARNING STA-1652] build/lanes6/handoff/ganga_eq_slow.spef line 245146, pin spare_2_2_tie_0:49 not found. (and 1005 more)

and the sign-off's gate-level simulation stopped reading the netlist::

    ERROR: Cannot add cell `\spare_0_0_tie_0' because a signal with the same name was already created

Each tie net had taken the name of its tie cell, so the netlist declared a
net and an instance of one name, and a parasitics reader took the net's
nodes for pins of the instance. The review of the plan found the same fault
(finding SP-01 of "Ganga-EQ design review"). The tie nets are now named
``spare_COLUMN_ROW_high_INDEX``, the floorplan check fails on any net named
like an instance, and a copy of the placed layout with one tie net renamed
to its cell is among its refusal cases. The sign-off of run 67 was stopped.

The review also found that free core along the east and west edges lay up
to 245 um from a group (SP-06), and that the history channels were measured
straight across the SRAMs (SP-07). Run 68 therefore adds a group at every
row of the two edge columns and measures the channels through their mouths.

3 Run 68
========

Of the 58 points of the grid, 16 groups moved off a keep-out and two, in the
corners beside the north tap macros, found no place farther than 60 um from
another group, so 56 groups were placed in both grades at the same places.
The floorplan check of the placed six-lane layout reports::

    spares: farthest cell _096118_ at 198 um from a group and farthest free point (1125, 576) at 196 um, against 200 um
    spares: in the history channels through their mouths and in the gaps between side-by-side macros, farthest cell u_lanes.g_branch[1].u_hist_port.din[0]$_DFF_P_ at 402 um and free point (15, 1106) at 413 um, against 420 um
    core 1918.56 x 1474.20 um, cells 873986 um2 with 11075 um2 of spares, macros 621969 um2, starting utilization 52.89% (lanes6), aspect 1.301

The view read-back then failed on the open spare outputs, which the
parasitics report lists as 728 unannotated drivers on no net. The read-back
took every driver without a load for a failure, so it now accepts the
outputs of spare cells on no net and no other. With that change the
six-lane hand-off read back 14 of 14 views, and its sign-off gave::

    SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

with setup +0.312 ns and hold +0.116 ns, 35.96 mW at the workload, the
clock tree at 2.882 ns of insertion and 0.402 ns of skew and hold cells at
1.29%. The four-lane grade of run 68 was routed with the flow's own timing
only. Its worst setup path, +0.177 ns, is the read of ``u_tapm3`` into
``a_dout[20]``, whose capture register the placer put 600 um west of the
macro pin, beside its loads.

4 Run 69
========

Run 69 was a clean checkout of commit 9972348, which holds the layout
scripts of run 68, with ``make signoff SIGNOFF_ARGS=--record``. It rebuilt
the four-lane layout of run 68 from the same stage keys, and its sign-off
passed, but the project's clock-tree check failed by 3 ps::

    SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL func at slow: insertion 3.003 ns at scan_lockup_5_178/GATE_N, over 3.0
    own checks: 5 passed, 1 failed

The check reads the late arrival at the slow corner with the 5% derate,
where the tree stage balances the arrival without it. The flow's own report
of the four-lane tree of run 68 gave 2.860 ns before the derate, and the
check 3.003 ns with it, against 2.904 ns in run 66.
The lockup latch was the only load of a leaf buffer behind a clock gate. The
run was stopped in the six-lane sign-off.

The ECO stage now moves a clock pin that arrives within 5 ps of the limit,
and is the only load of its leaf buffer, to that buffer's input net, where
the net stays within the tree's fanout of 8, and removes the buffer. On the
four-lane layout it moved the latch to ``clknet_4_0__f__000454_`` (6 loads),
and the clock-tree check then read::

    clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.992 ns (limit 3.0), worst skew 0.429 ns (limit 0.6), extracted parasitics

The worst pins are now the operand registers of lane 1, 8 ps under the
limit, on leaves of several loads that the stage does not touch. On the
six-lane layout the stage found no pin to move. Table 2 gives the figures
before and after.

Table 2. Four-lane clock tree before and after the ECO step

==================================  =============  =============
Figure                              Run 68         After the step
==================================  =============  =============
Worst insertion, own check          3.003 ns       2.992 ns
Worst skew, own check               0.438 ns       0.429 ns
Setup, flow's own timing            +0.177 ns      +0.175 ns
Hold, flow's own timing             +0.116 ns      +0.116 ns
==================================  =============  =============

5 Not checked
=============

The four-lane grade of run 68 had no sign-off of its own, and neither grade
of run 67 was signed off. Run 69 signed off only the four-lane grade. The
release run of commit 01f5173 signs off both grades ("Release 1.4").
