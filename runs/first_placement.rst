.. ============================================================================
.. first_placement.rst   First placement of the full RTL
.. ============================================================================

=================
First placement
=================

1 Result
========

Run 1 took the RTL from the checkout just after the top level landed (commit
af5aa7f and the units' uncommitted edits of that hour) through synthesis,
floorplan, scan insertion and placement with design repair, in 1 min 30 s
for the layout stages on 8 threads. Setup met in every mode at the slow
corner, so no RTL fix was needed to reach placement. Table 1 gives the
figures against the plan.

Table 1. Run 1 against the plan

===============================  ==================  ==================
Figure                           Plan                Run 1
===============================  ==================  ==================
Synthesized instances            31,000              68,636
Registers                        --                  8,494
Cell area after synthesis        650,000 um2         972,810 um2
Core                             1,760 x 1,360 um    1,978.08 x 1,523.34 um
Starting utilization             53%                 52.9%
Instances after placement        --                  76,105
Cell area after repair           --                  1,150,048 um2
Setup WNS at placement           -0.35 ns or better  +0.429 ns
Hold WNS, fast corner            --                  -0.245 ns
Global route overflow            --                  56 tracks on 54 edges
===============================  ==================  ==================

2 Findings
==========

The synthesized design has 2.2 times the planned instances and 1.5 times the
planned cell area, with the flops alone at 416,000 um2. The core grew with it,
and the floorplan rules still fit: the derotator gap between the history
pairs came out at 277 um against the 40 um minimum. The limit of 62,000 cells
allows 93,000 logic cells in the synthesized netlist, so this is not a
sign-off fault, but the instance count of the plan is an RTL matter.

The worst setup paths were the combiner's sum into its multiplier outputs and
the macro reads into their capture registers::

    Startpoint: u_combiner.g_branch[1].u_branch.u_mult_q.low_product[10]$_DFFE_PP0P_
    Endpoint: u_combiner.sum_q[18]$_DFFE_PP0P_
                                      0.43   slack (MET)
    Startpoint: u_tapm3.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_tapm3.a_dout[18]$_DFF_P_
                                      0.45   slack (MET)

Hold misses by 0.25 ns at the macros' BIST data inputs at the fast corner,
because the macros' hold time is not covered by the ideal clocks of
placement. It is left to the clock tree stage, where the macro clocks may
lead their interface registers.

The first early sign-off on a run of this RTL failed one item::

    FAIL  sdc          39 of 40 items passed, 62 s
            fail output_delay/capture: tdo: [0, 0] ns as written at slow_1p08V_125C (max above 0)

tdo carried no output delay in capture, and sign-off takes a budget only with
a delay above zero. tdo now has 45% of the period in capture, counted from
one falling edge to the next, like the other ports in the test modes.

3 Not checked
=============

No clock tree, routing, DRC, LVS, IR drop or full sign-off was run. The
timing figures rest on ideal clocks and placement estimates of the wires.
The RTL of this run was not a commit, so the run cannot be repeated exactly.
