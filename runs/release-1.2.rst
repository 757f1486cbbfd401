.. ============================================================================
.. release-1.2.rst       Release runs of the clock-gated grades
.. ============================================================================

===========
Release 1.2
===========

1 Result
========

Release 1.2 is commit 4c643cf. Run 63 is the clean-checkout build of commit
de9e3e8: a fresh clone of that commit beside the locked limits ran ``make
signoff SIGNOFF_ARGS=--record``, which rebuilt every stage of ``lanes4`` and
then of ``lanes6`` from synthesis to GDS, the ECO stage and the hand-off
views with their read-back, ran the whole sign-off and the project's own
checks of each grade, wrote the figures of both grades to
``runs/signoff.csv``, and compared the two grades' abstracts. Commit 4c643cf
adds those figures and the records to de9e3e8 and changes no input of any
stage, so the clone was moved to it and ``signoff run signoff/ganga_eq.toml
-D grade=GRADE --release`` ran on the build of run 63 for each grade in
turn, followed by the DRC check alone with the kit's extra rules. Table 1
gives the steps.

Table 1. Release runs of run 63

=============================================  ===============================  ===============================
Step                                           ``lanes4``                       ``lanes6``
=============================================  ===============================  ===============================
``make signoff``, flow to GDS and views        14 of 14 views read back         14 of 14 views read back
``make signoff``, sign-off with ``--record``   SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
``make signoff``, own checks                   6 passed, 0 failed               6 passed, 0 failed
``make signoff``, abstracts compared           0 differences                    0 differences
``signoff run ... --release`` at 4c643cf       SIGNOFF PASS, 30 passed          SIGNOFF PASS, 30 passed
``make extra-drc``                             PASS, 862 rules, 0 markers       PASS, 862 rules, 0 markers
=============================================  ===============================  ===============================

``make signoff`` took 44 min 54 s for both grades on 8 threads, the release
runs 14 min 24 s (``lanes4``) and 16 min 3 s (``lanes6``) on 8 cores, and the
DRC runs with the kit's extra rules 29 min 39 s and 31 min 37 s. The record
check is not applicable in a run that writes the record, so the release
runs are the ones that compare the figures with ``runs/signoff.csv``, and
both passed it with 23 of 23 figures. Their report.json holds release true
and no check left out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 779 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 804 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC runs with the kit's extra rules, each with its own output folder:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1779 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 1894 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The end of ``make signoff`` in run 63, for each grade and the comparison:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 990 to 991 flops shift 2989 cycles at 40 ns intact
   reset simulation: PASS, none of 164 control outputs and clock-gate enables is unknown after reset
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.865 ns (limit 3.0), worst skew 0.400 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1843 hold buffers of 17799.3 um2 are 1.63% of 1094297 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.647%
   own checks: 6 passed, 0 failed

   SIGNOFF PASS ganga_eq-lanes6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL starting utilization 54.9% against at most 53.5% in the outline of lanes4 (open: utilization-lanes6 in the pending list)
   shift simulation: PASS, 8 chains of 1061 to 1062 flops shift 3202 cycles at 40 ns intact
   reset simulation: PASS, none of 164 control outputs and clock-gate enables is unknown after reset
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.926 ns (limit 3.0), worst skew 0.536 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1595 hold buffers of 16099.2 um2 are 1.32% of 1219522 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.539%
   own checks: 6 passed, 0 failed
   compare grades: 0 differences

The floorplan check of ``lanes6`` counts as passed, because its one failure
is the open row of the pending list. The four-lane grade is signed off at
every target of the specification. The six-lane grade is signed off at
every target but its starting utilization of 54.9% in the shared slot.

2 Power
=======

Table 2 gives the workload power at the typical corner before and after the
gating, release 1.1 as run 44 measured it and release 1.2 as the sign-off's
power check of run 63 measured it, with the shift power of the own check.

Table 2. Workload power at the typical corner (mW)

=========================  =============  =============  =============  =============
Group                      ``lanes4``     ``lanes4``     ``lanes6``     ``lanes6``
                           1.1, run 44    1.2, run 63    1.1, run 44    1.2, run 63
=========================  =============  =============  =============  =============
Sequential                 34.67          18.00          35.51          19.07
Clock                      15.09          10.75          15.47          10.59
Combinational              6.42           6.18           6.78           6.46
Macros                     1.72           1.72           2.10           2.10
Total                      57.89          36.64          59.86          38.23
Below release 1.1          --             36.7%          --             36.1%
Goal                       --             49.2 at most   --             50.9 at most
Shift                      --             29.72          --             32.09
=========================  =============  =============  =============  =============

Leakage (0.016 and 0.018 mW) is part of the groups. Table 3 gives the clock
network and the gates.

Table 3. Clock network and gates, run 63

==============================  ==================  ==================
Figure                          ``lanes4``          ``lanes6``
==============================  ==================  ==================
Clock share of the workload     29.3%               27.7%
Tree cells for sinks            2,058 for 8,347     2,124 for 8,903
Tree cells a sink               0.247               0.239
Clock gates                     145                 145
Flops behind a gate (census)    6,281 of 7,881      6,805 of 8,453
Lockup latches in the chains    249                 233
==============================  ==================  ==================

Release 1.1 had 1,380 tree cells for 7,972 sinks at four lanes and 1,525 for
8,545 at six. The gates add sinks of their own and deeper subtrees, so the
tree has more cells a sink, but the clock power fell by 29% and 32%, since
the gated subtrees are idle in most cycles. The census counts the flops of
the elaborated RTL, of which synthesis keeps 7,923 and 8,495 as scan flops.

Shift power rose from 25.14 mW (run 47, four lanes) to 29.72 mW, since every
gate is open in shift, but it stays below the workload in both grades, so
the workload still sets the IR limit of 1.6%. The static drop of the
sign-off at the workload is 0.647% and 0.539%. The drop in shift was not
analysed on its own. Scaled by the power ratio (0.811 and 0.839) it is
about 0.52% and 0.45%.

3 Notes
=======

The mutation check passed in both grades with seven survivors in each,
three of them new in the code that gated the remaining banks ("Mutation
survivors"). The synthesis log of the gated RTL reports that in runs from
power-up without reset the cells may give an unknown at the inputs of the
training memory where the RTL has a value, because both arms of a choice
agree and its select has no value yet. The sign-off's gate-level simulation
passed in both grades, and this was not looked into further.

The routed six-lane layout of run 63 is shown in the README, and the
four-lane layout below. Both pictures were drawn by ``make route-picture``
from the final DEF of each grade.

.. image:: routed_layout_lanes4.png
   :width: 480
