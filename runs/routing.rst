.. ============================================================================
.. routing.rst           Clock tree, routing and sign-off of the layout
.. ============================================================================

=======================
Routing and sign-off
=======================

1 Result
========

Runs 8 to 15 took the placed ``ganga_eq`` through the clock trees, hold
repair, global and detailed routing, antenna repair, fill, the ECO stage and
the GDS. A whole run took about 7 minutes on 8 threads from synthesis to GDS,
with under a minute of detailed routing. The router's checker left no
violation in any run, and the antenna check found none. Run 15 is the layout
that ``make signoff`` rebuilds from a clean checkout, and its sign-off and the
project's own checks passed every check. Table 1 gives the figures of each run
after its ECO stage, timed on the flow's own extraction at nominal RC, with
the worst of the four modes.

Table 1. Routed runs

===  =====================  ========  ========  =========  ==============  ===  ===============  ========  ==================
Run  RTL                    WNS (ns)  TNS (ns)  Hold (ns)  Overflow        DRC  Cell area (um2)  Time      Sign-off
===  =====================  ========  ========  =========  ==============  ===  ===============  ========  ==================
8    766994b                -2.228    -163.3    -0.003     15 on 13 edges  8    1,084,363        7 min     FAIL, 13 checks
9    after 766994b          +0.403    0.000     +0.114     7 on 6 edges    --   1,077,084        9 min     not run
10   b98c0a2                +0.329    0.000     +0.129     10 on 9 edges   --   1,105,944        7 min     not run
11   b98c0a2                +0.329    0.000     +0.129     10 on 9 edges   0    1,105,944        3 min     FAIL, rtl alone
12   b98c0a2                +0.329    0.000     +0.129     10 on 9 edges   0    1,105,944        6 min     PASS
13   b98c0a2                +0.329    0.000     +0.129     10 on 9 edges   0    1,105,944        7 min     PASS
14   b98c0a2                +0.329    0.000     +0.129     10 on 9 edges   0    1,105,944        6 min     PASS
15   b98c0a2                +0.167    0.000     +0.133     5 on 5 edges    0    1,086,698        7 min     PASS
===  =====================  ========  ========  =========  ==============  ===  ===============  ========  ==================

The timing of run 8 is that of its sign-off, since its ECO stage timed the
layout without wires (Section 3). Run 9 read the checkout's RTL while
``derot_unit.sv`` and ``lane_pool.sv`` were being edited, before commit
b98c0a2. Run 11 is run 10 routed again by ``make signoff`` after a change of
the route script's text alone, run 12 is the same flow rebuilt from synthesis
after a change of the tool layer, run 13 rebuilt it from the floorplan after
changes of comments, reports and the layout hook, and run 14 after design
repair's options moved into the hook. All five gave the same layout, and runs
12 to 14 the same GDS of 108,044,358 bytes. Run 15 took the scan stitching
that ends every chain on a flop with a reset, which places 14 lockup latches
in place of 7. Overflow is that of the first global route, in tracks over the
adjusted capacity, and every such edge still had free tracks. DRC counts the
markers of the kit's deck in the sign-off.

Figure 1 shows the routed layout of run 15, with the tap rows at the north
and south, the history pairs at the west and the training and soft-symbol
macros in the southeast.

.. figure:: routed_layout.png

   Figure 1. Routed layout of run 15

2 Clock tree
============

2.1 Design
----------

The clk tree follows the floorplan. Nine ``sg13g2_buf_16`` form a trunk
from the clk pin at the southwest corner (29.5, 0.4) east along the clock
channel below the south tap row, and north through the 513 um gap between
``u_tapm2`` and ``u_tapm3`` to the middle of the lane pool (969.4, 856.9).
Every sink of clk moves to the trunk's end, where the tree builder makes a
balanced tree down to clusters of at most 8 sinks. The five clock gates and
the two test clock multiplexers drive trees of their own, built from their
outputs.

Each gate and each multiplexer then takes clk from the tree net whose arrival
at the slow corner, with its own subtree behind it, meets the mean arrival
of the main tree. The multiplexers are timed in capture mode, where clk
passes their A1 input. Each macro clock pin is moved in the same way to a
net that arrives 0.30 ns before that mean, so that the macros lead their
interface registers. Three rounds settle the moved loads. Long wires from a
trunk buffer cost little delay, so a miss of 0.1 ns weighs as much as 1 mm
of wire in the choice. The ring and TAP subtrees carry the functional
``ring_clk`` and ``tck`` as well.

2.2 Insertion and skew
----------------------

Table 2 gives the insertion delay and skew of clk at every register and
macro clock pin, as the own clock-tree check measured them on run 15 with
extracted parasitics. The limits are 3.0 ns and 0.6 ns. Runs 11 to 14 read
up to 2.508 ns and 0.528 ns.

Table 2. Insertion and skew of clk, run 15

========  =======  =========  ======  ===============  =================  =========
Mode      Corner   Registers  Macros  Earliest (ns)    Insertion (ns)     Skew (ns)
========  =======  =========  ======  ===============  =================  =========
func      slow     7,689      30      1.798            2.460              0.451
func      fast     7,689      30      0.785            1.087              0.209
shift     slow     7,952      30      1.798            2.460              0.451
shift     fast     7,952      30      0.785            1.087              0.209
capture   slow     7,952      30      1.798            2.460              0.451
capture   fast     7,952      30      0.785            1.087              0.209
mbist     slow     7,689      30      1.798            2.460              0.451
mbist     fast     7,689      30      0.785            1.087              0.209
========  =======  =========  ======  ===============  =================  =========

On run 12 at nominal RC, the 30 macro clock pins arrive 0.269 ns before the
mean of the registers at the slow corner and 0.117 ns before it at the fast
corner. The macros are the earliest pins of the tree. Every clock net has at
most 8 loads, Liberty's fanout limit.

2.3 Hold
--------

Hold repair keeps a margin of 0.10 ns at the tree and at global route, and
the ECO stage restores it on the extracted wires. In run 15 the own
hold-area check counted 706 hold cells of 7,495 um2, 0.69% of the cell area
against the limit of 8% (804 cells and 0.71% in runs 11 to 14). The tree
stage adds no lockup latch to the 14 of placement. Shift mode met hold at both corners in the sign-off, so the
chains need no more where the tree split their branches.

3 First sign-off, run 8
=======================

The first sign-off failed 13 checks::

    ERROR rtl          0 of 1 items passed, 22 s
            error run: yosys exited with 1: ... ERROR: Cannot add cell `\clk_trunk_0' because
            a signal with the same name was already created ...
    FAIL  parasitics   0 of 3 items passed, 216 s
            fail slow_1p08V_125C: 9 of 71074 loaded nets have no or partial parasitics
            (unrouted or open?): clk_trunk_0, clk_trunk_1, clk_trunk_2, clk_trunk_3, clk_trunk_4 and 4 more
    FAIL  electrical   28 of 37 items passed, 216 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tapm2.u_macro/A_ADDR[7] 0.8364 ns (at most 0.5952)
            fail port_buffers: 10 ports meet logic with no buffer or pad between: ring_in[2], ring_in[3],
            rst_n, scan_in[0], scan_out[3] and 5 more
    FAIL  slack        71 of 78 items passed, 217 s
            fail setup/func/slow_1p08V_125C: -2.2278 ns (at least 0), u_seq_control.burst_dmax[1]$_DFFE_PN0P_/Q
            to u_lanes.u_scheduler.symbol[5]$_DFFE_PN0P_/D; 307 of 16815 endpoints miss, by 163.3 ns in all
    FAIL  drc          3 of 4 items passed, 654 s
            fail rule/M1.e: 8 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than
            0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (955.04, 130.23) in ganga_eq ...

The trunk's buffers and their nets shared the names ``clk_trunk_N``, which
Verilog cannot hold, so every check that reads the netlist stopped (rtl,
structure, crossings, equiv, gatesim, power, ir), and the trunk's nets lost
their parasitics. The nets are now named ``clk_trunk_wire_N``.

The ECO stage had extracted the wires but timed without them, because the
timer takes an extraction only through a SPEF. Its setup repair then took
out buffers and shrank cells as though no wire had any load, which left
nets of 170 fF on ``sg13g2_xnor2_1`` and the setup miss of 2.23 ns. Every
stage now writes the SPEF and reads it back before timing. The slew at
``A_ADDR[7]`` had the same cause.

Ten ports met logic without a buffer. The tree stage now puts a buffer on
every input and output with ``buffer_ports``, clock ports and those under
case analysis aside.

The eight M1.e markers lay along the top edge of ``u_train``, where routed
Metal1 ran 0.21 um from the SRAM's edge. The SRAM's LEF gives its Metal1
only as an obstruction over the whole macro, while its GDS draws wide
Metal1 up to the edge. Routing now places a Metal1 obstruction 1 um around
every macro, inside the halo where no cell stands.

The mutation check failed too, on RTL that was being edited in the checkout
during the run, and the record check had no ``runs/signoff.csv`` yet.

4 Sign-off of runs 11 to 15
===========================

The sign-off of run 11, by ``make signoff``, failed one check::

    FAIL  rtl          5 of 6 items passed, 382 s
            fail registers: 521 of 7923 registers' next states differ from the RTL:
            u_lanes.g_branch[0].u_branch.acc_i[0], u_lanes.g_branch[0].u_branch.acc_i[10], ... and 516 more
    SIGNOFF FAIL ganga_eq (not signed off): 28 passed; failed: rtl

The registers are the accumulators, ``z``, ``delta`` and ``delta_tap`` of the
four lane branches, with ``s1_valid`` and ``z_valid``. The equivalence check
proves the placed netlist of the same RTL equal to the RTL from reset, with
registers unpaired, in 80 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

These registers are therefore listed under ``[[retimed]]``, and the rtl check
alone, started on run 11, then passed 7 of 7 items, with 1,104 of 25,793
compare points resting on random cycles.

The whole sign-off of run 12, again by ``make signoff``, passed every
check in 10 minutes::

    PASS  slack        78 of 78 items passed, 169 s
    PASS  lvs          11 of 11 items passed, 559 s
    PASS  drc          3 of 3 items passed, 580 s
    PASS  rtl          7 of 7 items passed, 594 s
    SIGNOFF PASS ganga_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` with ``--record``. The
sign-off of run 13, the last ``make signoff``, passed all 30 checks, the
record among them::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ganga_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 14 passed in the same way. Run 15, the last ``make signoff``, passed
all 30 checks too, and the own checks with it. Table 4 gives the main
figures of runs 12 to 14, which were the same, and of run 15.

Table 4. Sign-off figures

==============================  ==========================  ==========================
Figure                          Runs 12 to 14               Run 15
==============================  ==========================  ==========================
Worst setup slack               +0.267 ns (capture, slow)   +0.120 ns (capture, slow)
Worst hold slack                +0.100 ns (shift, fast)     +0.108 ns (fast)
Clock latency                   2.264 ns                    2.313 ns
Clock skew                      0.515 ns                    0.241 ns
Port skew                       0.307 ns                    0.107 ns
Clock slew                      55 ps                       54 ps
Cell area                       1,105,944 um2               1,086,699 um2
Wire length                     3,967,180 um                3,956,993 um
Power                           58.47 mW                    57.96 mW
IR drop                         0.34%                       0.33%
==============================  ==========================  ==========================

The project's own checks, which ``make signoff`` runs after the sign-off,
passed four of six on run 13 and all six on run 15. On runs 12 to 14 the
floorplan check misread the routed DEF, tracing 0 flops of chains 1, 2 and 4
and counting 14 loads on ``scan_en``, where the DEF gives the port net one
load (its port buffer) and 13 points of wire, and the reset simulation found
``scan_out[3]``, ``[5]``, ``[6]`` and ``[7]`` unknown after reset. Both were
mended before run 15, the first in the check and the second in the scan
stitching. On run 12 the IR allowance script had stopped with a
``TypeError`` while it read the sign-off report, and it was mended before
run 13.

5 Review findings
=================

Table 3 gives the state of the layout and timing findings of the design
review after run 15.

Table 3. Review findings

=====  ======================================================================  ======
ID     Outcome                                                                 State
=====  ======================================================================  ======
DR-10  Ring and TAP registers lie within the skew and insertion limits in      closed
       shift and capture (Table 2), with the test multiplexers fed from
       matched points of the clk tree
DR-11  Hold is met at both corners in every mode, with the macro clocks        closed
       leading by 0.27 ns at the slow corner (run 12) and 0.69% of the cell
       area in hold cells
DR-13  tdo is timed against the falling edge in capture, and the               closed
       sign-off's slack and sdc checks pass in that mode
=====  ======================================================================  ======

6 Not checked
=============

The kit's extra DRC rules and its density rules were not run, as at a
release of a block over 10,000 cells. Global routing was started with 5 to 15
tracks of overflow over the adjusted capacity at the corners of the tap
macros, not with none, and every such edge had free tracks. The flow's
extraction has nominal RC only, so the hand-off SPEF of each corner holds the
same wires, and the hand-off timing models leave out exceptions with
``-through`` or ``-to``. The reset bounds of ``ring_rst_n`` and ``trst_n``
in the test modes count the tree's latency at the launch alone, as ``rst_n``
did before its fix. Both met after repair at global route, and they are left
as they are because the specification gives them port budgets.
