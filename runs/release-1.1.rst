.. ============================================================================
.. release-1.1.rst       Release runs of the two grades
.. ============================================================================

===========
Release 1.1
===========

1 Result
========

Release 1.1 is commit ccf936f. Run 47 is its clean-checkout build: a fresh
clone of that commit beside the locked limits ran ``make signoff``, which
rebuilt every stage of ``lanes4`` and then of ``lanes6`` from synthesis to
GDS, the ECO stage and the hand-off views with their read-back, ran the
whole sign-off and the project's own checks of each grade, and compared the
two grades' abstracts. ``signoff run signoff/ganga_eq.toml -D grade=GRADE
--release`` followed for each grade in turn. Table 1 gives the steps.

Table 1. Release runs of commit ccf936f

=============================================  ===============================  ===============================
Step                                           ``lanes4``                       ``lanes6``
=============================================  ===============================  ===============================
``make signoff``, flow to GDS and views        14 of 14 views read back         14 of 14 views read back
``make signoff``, sign-off                     SIGNOFF PASS, 30 passed          SIGNOFF PASS, 30 passed
``make signoff``, own checks                   6 passed, 0 failed               6 passed, 0 failed
``make signoff``, abstracts compared           0 differences                    0 differences
``signoff run ... --release``                  SIGNOFF PASS, 30 passed          SIGNOFF PASS, 30 passed
``make extra-drc`` (run 46)                    PASS, 862 rules, 0 markers       PASS, 862 rules, 0 markers
=============================================  ===============================  ===============================

``make signoff`` took 47 min 36 s for both grades on 8 threads, and the
release runs 14 min 57 s (``lanes4``) and 17 min 3 s (``lanes6``). Its
sign-off compared the main figures with ``runs/signoff.csv`` and passed the
record check for both grades.

Commit 17c360a, the change of the rail vias ("Rail vias and the overflow"),
was built the same way first (run 46). Both grades passed every check but
one: the six-lane record check failed because the setup slack had moved
further than 2% of the period from the figure recorded in run 44::

    FAIL  record       22 of 23 items passed, 0 s
            fail setup_slack_ns: 0.26875, recorded as 0.097647 (within 0.141)
    SIGNOFF FAIL ganga_eq-lanes6 (not signed off): 29 passed; failed: record

The slack check alone with ``--record`` then wrote the new setup and hold
figures of that layout to ``runs/signoff.csv``, and commit ccf936f carries
them with this record. Run 47 rebuilt exactly the layouts of run 46: every
figure of both sign-off reports is equal but the simulation's run time, the
final DEF files are equal, and the GDS files are equal in every cell and
shape (KLayout's layout comparison), differing only in their time stamps.
The DRC runs with the kit's extra rules were therefore made once, on the
GDS of run 46, in 30 min 36 s and 29 min 33 s.

Table 2 gives the figures of run 47 against those of run 44.

Table 2. Release 1.1 against run 44

=====================================  ===================  ===================  ===================  ===================
Figure                                 ``lanes4``, run 44   ``lanes4``, run 47   ``lanes6``, run 44   ``lanes6``, run 47
=====================================  ===================  ===================  ===================  ===================
Setup slack, sign-off                  +0.262 ns            +0.367 ns            +0.098 ns            +0.269 ns
Hold slack, sign-off                   +0.121 ns            +0.121 ns            +0.108 ns            +0.121 ns
Own insertion and skew                 2.522, 0.410 ns      2.465, 0.309 ns      2.502, 0.337 ns      2.509, 0.408 ns
Hold cells                             1.04%                0.96%                0.89%                0.96%
Overflow, first and last global route  0 and 2 tracks       0 and 0              1 and 1 track        0 and 0
Static IR drop                         0.486%               0.653%               0.482%               0.647%
Workload power                         57.89 mW             58.14 mW             59.86 mW             59.93 mW
Cell area                              1,097,785 um2        1,098,782 um2        1,201,164 um2        1,209,858 um2
=====================================  ===================  ===================  ===================  ===================

The four-lane grade is signed off at every target of the specification. The
six-lane grade is signed off at every target but its starting utilization
of 56.4% in the shared slot, which the slot rule of the specification keeps
open.

The end of ``make signoff`` in run 47, for each grade and the comparison:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 990 to 991 flops shift 2989 cycles at 40 ns intact
   reset simulation: PASS, none of 24 control outputs and clock-gate enables is unknown after reset
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.465 ns (limit 3.0), worst skew 0.309 ns (limit 0.6), extracted parasitics
   hold area: PASS, 910 hold buffers of 10505.4 um2 are 0.96% of 1098777 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.653%
   own checks: 6 passed, 0 failed

   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   floorplan check: 0 failures, 1 open
   shift simulation: PASS, 8 chains of 1061 to 1062 flops shift 3202 cycles at 40 ns intact
   reset simulation: PASS, none of 24 control outputs and clock-gate enables is unknown after reset
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.509 ns (limit 3.0), worst skew 0.408 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1071 hold buffers of 11672.0 um2 are 0.96% of 1209826 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.647%
   own checks: 6 passed, 0 failed
   compare grades: 0 differences

The release runs, whose report.json holds release true and no check left
out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 647 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 840 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra-rule DRC runs on the GDS of run 46:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1833 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   PASS  drc          3 of 3 items passed, 1770 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
2 Run 44
========


Run 44 is the clean-checkout build of commit 1235e0e for both grades. A
fresh clone of that commit beside the locked limits ran ``make signoff``,
which rebuilt every stage of ``lanes4`` and then of ``lanes6`` from
synthesis to GDS, the ECO stage and the hand-off views with their
read-back, ran the whole sign-off and the project's own checks of each
grade, and compared the two grades' abstracts. ``signoff run
signoff/ganga_eq.toml -D grade=GRADE --release`` followed for each grade in
turn, and the DRC check alone with the kit's extra rules ran on each grade's
final GDS, each with its own output folder. Table 3 gives the steps.

Table 3. Release runs of commit 1235e0e

=============================================  ===============================  ===============================
Step                                           ``lanes4``                       ``lanes6``
=============================================  ===============================  ===============================
``make signoff``, flow to GDS and views        14 of 14 views read back         14 of 14 views read back
``make signoff``, sign-off                     SIGNOFF PASS, 29 passed          SIGNOFF PASS, 29 passed
``make signoff``, own checks                   6 passed, 0 failed               6 passed, 0 failed
``make signoff``, abstracts compared           0 differences                    0 differences
``signoff run ... --release``                  SIGNOFF PASS, 30 passed
``make extra-drc``                             PASS, 862 rules, 0 markers       PASS, 862 rules, 0 markers
=============================================  ===============================  ===============================

``make signoff`` took 53 min 10 s for both grades on 8 threads. The release
runs took 14 min 12 s (``lanes4``) and 16 min 45 s (``lanes6``), and the
extra-rule DRC runs 30 min 38 s and 31 min 50 s. The main sign-off runs the
kit's deck with 590 rules, and the extra rules bring it to 862.

The sign-off of ``make signoff`` reports its record check as not applicable,
because ``--record`` writes the figures to ``runs/signoff.csv`` in place of
comparing them. The release runs compared them and passed the record check.

3 Pins of the slot
==================

The sign-off of commit 291b56c (run 43) had passed for both grades, but the
two abstracts differed in 134 pins, since each grade's floorplan placed the
pins for its own netlist. The pins are now read from one table,
``flow/pins.tsv``, which ``make pin-table`` wrote from the four-lane
floorplan with the pins placed by region. That floorplan is equal to the one
of run 43, and its abstract equals that of run 20 (release 1.0) with 0
differences. The floorplan check holds every placed pin to the table. Given
the six-lane placement of run 43, it failed::

    FAIL pin ring_clk is Metal2 614.06 0 614.26 0.72, not Metal2 729.74 0 729.94 0.72 as in flow/pins.tsv
    floorplan check: 134 failures, 1 open

The four-lane layout of run 44 is the layout of run 43 again, with equal
abstracts. The six-lane layout changed with its pins. Table 4 compares the
six-lane figures.

Table 4. Six-lane grade before and after the pin table

=====================================  =========================  =========================
Figure                                 Run 43 (own pins)          Run 44 (pin table)
=====================================  =========================  =========================
Setup slack, sign-off                  +0.270 ns                  +0.098 ns
Register-to-register setup, sign-off   +0.579 ns                  +0.297 ns
Hold slack, sign-off                   +0.130 ns                  +0.108 ns
Own skew and insertion                 0.330 ns, 2.458 ns         0.337 ns, 2.502 ns
Global route overflow, first and last  2 and 2 tracks, 2 full     1 and 1 track, none full
Cell area                              1,204,499 um2              1,201,164 um2
Workload power                         60.10 mW                   59.86 mW
Abstract against ``lanes4``            134 differences            0 differences
=====================================  =========================  =========================

In both runs the worst setup path is the recovery check from ``ring_rst_n``
to the ring node's registers in ``capture`` (+0.270 ns in run 43). In run
44::

    recovery/capture/slow_1p08V_125C 0.097647 ns (at least 0), ring_rst_n to u_ring_node.pipe[2][2]$_DFF_PN0_/RESET_B

The budget of ``ring_rst_n`` in ``capture`` is 3.168 ns of the 7.04 ns
``clk`` period, and the pin now lies at x = 713.04 um, where release 1.0 has
it, in place of the 474.00 um that the six-lane floorplan had chosen. The
flow's timing report of the same layout runs it through two input buffers,
the reset bypass multiplexer and four buffers to the ring node's flops. It
is met, and no change was made for it. The register-to-register paths lost
0.28 ns as well, with the placement that the new pin places led to.

4 Report lines of run 44
========================

The end of ``make signoff`` for the six-lane grade and the comparison:

.. code-block:: text

   read views: 14 read, 0 failed, details in build/lanes6/read_views/read_views.txt
   SIGNOFF PASS ganga_eq-lanes6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan check: 0 failures, 1 open
   shift simulation: PASS, 8 chains of 1061 to 1062 flops shift 3202 cycles at 40 ns intact
   reset simulation: PASS, none of 24 control outputs and clock-gate enables is unknown after reset
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.502 ns (limit 3.0), worst skew 0.337 ns (limit 0.6), extracted parasitics
   hold area: PASS, 955 hold buffers of 10726.7 um2 are 0.89% of 1201126 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.482%
   own checks: 6 passed, 0 failed
   clock network of lanes6: 1525 tree cells for 8545 sinks, 0.178 a sink; clock power 15.47 mW of 59.86 mW (25.8%) at the workload
   compare grades: outline 1938.72 BY 1496.88, 149 signal pins, supplies VDD and VSS with 20 sign-off taps equal in both
   compare grades: 0 differences

The four-lane grade:

.. code-block:: text

   SIGNOFF PASS ganga_eq-lanes4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   floorplan check: 0 failures, 0 open
   shift simulation: PASS, 8 chains of 990 to 991 flops shift 2989 cycles at 40 ns intact
   clock tree: PASS, 12 of 12 mode and corner runs, worst insertion 2.522 ns (limit 3.0), worst skew 0.410 ns (limit 0.6), extracted parasitics
   hold area: PASS, 1027 hold buffers of 11381.7 um2 are 1.04% of 1097774 um2 of cells (limit under 8%)
   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.486%
   own checks: 6 passed, 0 failed

The release runs, whose report.json holds release true and no check left
out:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 667 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes4: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 996 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ganga_eq-lanes6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra-rule DRC runs:

.. code-block:: text

   signoff 1.6d: ganga_eq-lanes4 (block, ihp-sg13g2); logs in .../lanes4/extra_drc/signoff
   PASS  drc          3 of 3 items passed, 1834 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   signoff 1.6d: ganga_eq-lanes6 (block, ihp-sg13g2); logs in .../lanes6/extra_drc/signoff
   PASS  drc          3 of 3 items passed, 1906 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Each marker database of the extra-rule runs (front, back, wells and the six
parts of the extra rules) holds no item.

5 Left out and open
===================

- At run 44 the items of ``signoff/pending`` were the six-lane starting
  utilization of 56.4% against 53% and the overflow into detailed routing
  (2 tracks on 2 full edges at four lanes, 1 track on one layer at six
  lanes) against none, so release 1.1 was not declared then. Run 47 closed
  the overflow in both grades. The six-lane starting utilization stays open.
- The density rules were not run, and the SRAM macros are black boxes to
  DRC and LVS, as the kit's.
- Nothing at the ports or registers tells the grades apart (review finding
  R6-01 in "Ganga-EQ design review").
- Power and IR drop are at the typical corner, with ideal supplies at the
  ten taps of each rail, and capture and MBIST power were not measured.
