.. ============================================================================
.. power-modes.rst       Power of every part, mode and corner
.. ============================================================================

=====================
Power in every mode
=====================

1 Eight lanes below six
=======================

The sign-off's power check gives 35.30 mW for ``lanes8`` (run 79) and
35.96 mW for ``lanes6`` (the six-lane sign-off folder of release 1.4) at
the typical corner in ``func``. Both take their activity from the bench's
``test=workload`` run on the final netlist, averaged from reset to the end of
the run, with ``clk`` at 7.04 ns. The bench finds its own symbol period from
the calibration burst, so the two runs differ in length and in the share
that the burst takes:

.. code-block:: text

   lanes6: symbol period T = 26 cycles, from the calibration burst
           FIGURE workload_from_ns 103425   FIGURE workload_to_ns 204780
           SIGNOFF clock clk 7.040000 42694
   lanes8: symbol period T = 20 cycles, from the calibration burst
           FIGURE workload_from_ns 103150   FIGURE workload_to_ns 181569
           SIGNOFF clock clk 7.040000 39915

The same 523 words take 101.36 us of a 300.57 us run at six lanes (33.7%)
and 78.42 us of 281.00 us at eight (27.9%). The rest of each run is reset,
calibration and drain, about 200 us in both.

``make power-breakdown`` sorts every instance of the sign-off's own
``instances.tsv`` by class and unit. The classes follow the sign-off's own
groups (``clocks.log``), and their sums equal the report's figures to 0.01 mW.
Cells that synthesis and the router named by number take the unit of the
cells they drive. Table 1 gives the classes.

Table 1. Sign-off workload power by class, typical corner (mW)

==================  ======  ========  ======  ========  ======
Class               ``lanes6``        ``lanes8``        Change
------------------  ----------------  ----------------  ------
\                   Cells   Dynamic   Cells   Dynamic
==================  ======  ========  ======  ========  ======
Clock network       2,131   10.187    2,320   10.512    +0.324
Registers           8,156   17.499    8,614   17.244    -0.255
Combinational       60,599  6.153     67,879  5.191     -0.961
Macros              10      2.099     10      2.333     +0.233
Leakage, all                0.017             0.018     +0.002
Total                       35.956            35.298    -0.658
==================  ======  ========  ======  ========  ======

Table 2 gives the units whose power moved. Toggles are the mean output
toggles of a register in each clock cycle of the run.

Table 2. Sign-off workload power by unit, typical corner

============================  ======  ======  =======  ======  ======  =======  ======
Unit                          ``lanes6``               ``lanes8``               Change
----------------------------  -----------------------  -----------------------  ------
\                             Flops   mW      Toggles  Flops   mW      Toggles  mW
============================  ======  ======  =======  ======  ======  =======  ======
``u_lanes*``                  4,217   16.097  0.0710   4,654   14.643  0.0558   -1.454
Clock tree cells              0       9.851   --       0       10.179  --       +0.329
``u_derot*``                  1,154   2.869   0.0355   1,154   2.971   0.0378   +0.102
Macros                        0       2.099   --       0       2.333   --       +0.233
``u_combiner*``               917     1.064   0.0109   910     1.117   0.0117   +0.053
``u_seq*``                    473     0.648   0.0004   479     0.729   0.0004   +0.081
Memory wrappers               402     2.484   0.0410   403     2.471   0.0438   -0.013
``u_regfile``, ``u_ring*``    507     0.542   0.0052   509     0.546   0.0055   +0.003
``u_fifo``                    257     0.193   0.0031   257     0.196   0.0033   +0.004
``u_tap``, ``u_mbist*``       173     0.093   0.0017   173     0.094   0.0017   +0.002
============================  ======  ======  =======  ======  ======  =======  ======

The figure that moved is the lanes': 1.45 mW less, of which 1.08 mW is their
combinational logic (4.848 to 3.768 mW) and 0.37 mW their registers, although
``lanes8`` has 437 more lane flops. The lane schedule spends T cycles on a
symbol, so a lane register toggles 0.2075 times a cycle in the six-lane
burst and 0.1993 in the eight-lane one, 5.40 and 3.99 times a symbol. Each
lane register thus toggles about a quarter less for a symbol at T = 20, all
lane registers together a fifth less, and the burst is a smaller share of
the averaging window. Against this the clock
tree grew from 1,987 to 2,176 cells for 8,549 ``clk`` sinks instead of 8,110
(+0.33 mW), and the macros and the derotator, which work faster at T = 20,
add 0.23 and 0.10 mW.

2 The average hides the burst
=============================

The sign-off's figure is the power of the whole run's average activity. The
timer weighs a pin's toggles by the probability of its state conditions,
both averaged over the run, so a macro whose enable and clock are active
together in the burst is undercounted when 70% of the run is idle. To see
the size of this, ``make power-windows`` runs the bench's workload test on
the final netlist three times, counting activity from reset, from the start
of the burst and from its end, and takes the differences as three windows.
The first run repeats the sign-off's T, window and cycle count exactly
(``FIGURE cycles 42695`` at six lanes), and its whole-run activity gives
35.78 mW against 35.85 mW from the sign-off's activity in the same analysis.
Table 3 gives the windows.

Table 3. Workload power by window, typical corner (mW)

==========================  ==========  ==========  ==========
Window                      ``lanes4``  ``lanes6``  ``lanes8``
==========================  ==========  ==========  ==========
Before the burst            16.07       16.33       16.91
Burst                       64.95       84.03       100.59
After the burst             15.31       15.63       16.27
Burst length (us)           139.58      101.36      78.42
Time-weighted mean          35.96       38.94       40.04
Macros, time-weighted mean  3.56        5.36        7.26
Sign-off figure             34.28       35.96       35.30
==========================  ==========  ==========  ==========

Clock network, registers and combinational logic weighted by window equal
the sign-off's figures within 0.25 mW. The macros do not: 5.36 and 7.26 mW
against 2.10 and 2.33 mW. With the windows ``lanes8`` draws 1.10 mW more
than ``lanes6``, and in the burst it draws 100.59 mW against 84.03 mW
(macros +10.14, registers +3.68, clock network +2.26 and combinational logic
+0.49 mW). The burst's energy for the 523 words is still lower at eight lanes,
7.89 against 8.52 uJ.

3 Every mode
============

``make power-table`` (``scripts/power.mk``) analyses each part in each mode
at each corner, on the final DEF, the sign-off's SPEF of that corner and the
kit's Liberty of that corner for the cells and both SRAM macros. It runs in
OpenROAD, as the sign-off's power check does, with no clock defined so that
every pin keeps its simulated activity. The own checks' analysis shell gave
29.52 mW for the six-lane workload on the same inputs, 6.4 mW of it in the
flops' internal power, and was not used. Table 4 gives each mode's activity.

Table 4. Activity of each mode

========  ===========================  ==================================================
Mode      Clocks                       Activity
========  ===========================  ==================================================
Workload  7.04, 40 and 50 ns           The sign-off's pin activity of ``test=workload``,
                                       from reset to the end: 339.29 us (T = 36),
                                       300.57 us (T = 26) and 281.00 us (T = 20)
Shift     ``clk`` 40 ns                The own shift simulation's random part: 37.50 us
                                       (four lanes), 39.70 us (six) and 41.86 us (eight)
Capture   ``clk`` 7.04 ns              A random scan load shifted in, then two pulses with
                                       ``scan_en`` low and random held inputs, 14.08 ns
                                       counted. Of eight loads (seeds 1 to 8) the one of
                                       highest typical power stands for the mode
MBIST     7.04, 40 and 50 ns           The March test from the TAP request to 5,127 core
                                       cycles later, 36.09 us; a check run of the same
                                       bench reads MBIST_STATUS 14070016 (done, pass)
========  ===========================  ==================================================

Table 5 gives dynamic and leakage power. Slow and fast figures are marked e,
because their SPEF is the typical extraction with the capacitance scaled by
1.12 and 0.88. No corner takes a typical-only Liberty file. The fast SRAM
Liberty is characterized at -55 C, the cells' at -40 C.

Table 5. Power by part, mode and corner (mW)

==============  ========  ========  ========  ========  ========  ========  ========
Part            Mode      Slow                Typical             Fast
--------------  --------  ------------------  ------------------  ------------------
\               \         Dynamic   Leakage   Dynamic   Leakage   Dynamic   Leakage
==============  ========  ========  ========  ========  ========  ========  ========
``eco_lanes4``  Workload  28.07 e   0.071 e   34.18     0.015     41.85 e   0.034 e
``eco_lanes4``  Shift     27.44 e   0.071 e   33.20     0.015     41.06 e   0.034 e
``eco_lanes4``  Capture   89.88 e   0.071 e   107.81    0.015     133.14 e  0.034 e
``eco_lanes4``  MBIST     49.53 e   0.068 e   60.45     0.015     75.14 e   0.034 e
``eco_lanes6``  Workload  29.48 e   0.077 e   35.83     0.017     43.86 e   0.037 e
``eco_lanes6``  Shift     29.48 e   0.077 e   35.63     0.017     44.02 e   0.037 e
``eco_lanes6``  Capture   118.96 e  0.077 e   142.92    0.017     176.06 e  0.037 e
``eco_lanes6``  MBIST     49.83 e   0.074 e   60.84     0.016     75.63 e   0.037 e
``lanes8``      Workload  28.94 e   0.084 e   35.20     0.018     43.06 e   0.041 e
``lanes8``      Shift     31.91 e   0.084 e   38.50     0.018     47.49 e   0.040 e
``lanes8``      Capture   104.69 e  0.084 e   125.28    0.018     154.19 e  0.041 e
``lanes8``      MBIST     50.36 e   0.080 e   61.49     0.018     76.39 e   0.040 e
``lanes4``      Workload  28.06 e   0.071 e   34.17     0.015     41.85 e   0.034 e
``lanes4``      Shift     27.44 e   0.071 e   33.19     0.015     41.06 e   0.034 e
``lanes4``      Capture   89.87 e   0.071 e   107.80    0.015     133.13 e  0.034 e
``lanes4``      MBIST     49.52 e   0.068 e   60.45     0.015     75.14 e   0.034 e
``lanes6``      Workload  29.48 e   0.077 e   35.83     0.017     43.86 e   0.037 e
``lanes6``      Shift     29.48 e   0.077 e   35.62     0.017     44.02 e   0.037 e
``lanes6``      Capture   118.95 e  0.077 e   142.91    0.017     176.04 e  0.037 e
``lanes6``      MBIST     49.83 e   0.074 e   60.84     0.016     75.63 e   0.037 e
==============  ========  ========  ========  ========  ========  ========  ========

The typical workload figures lie 0.08 to 0.11 mW under the sign-off's. The
analysis reads the kit's SRAM Liberty, whose read-data arcs differ from
those of the sign-off's own copy, and puts no switching power on the macros'
outputs. The rest of the difference was not traced. The capture figure
depends on the load: the eight loads gave 72.4 to 107.8 mW at four lanes,
74.4 to 142.9 mW at six and 95.2 to 125.3 mW at eight (typical), the
spread being mostly the macros (0.8 to 53.0 mW), which a random load
enables or not. The pin tables annotate 98.6% to 98.8% of the pins in the test modes
and all of them at the workload.

4 IR drop at the highest power
==============================

``make ir-scale`` now also finds the mode and corner of highest power among
the part's twelve power reports and analyses both rails at that load, fed at
the sign-off's taps and held at the corner's supply. With that load taken
as the one whose 1.25 times must stay within 2%, the allowance is 1.6%.
The specification's allowance names the training load and scan shift
alone, so the check fails on the peak only in those modes, and reports a
peak in capture or MBIST against 1.6% without failing. Table 6 gives the
results.

Table 6. Static drop at the highest power

==============  ==================  =========  ==========  ==========  ======
Part            Highest power       mW         VDD         VSS         Result
==============  ==================  =========  ==========  ==========  ======
``lanes4``      Capture, fast       133.17     1.33%       1.36%       Within
``eco_lanes4``  Capture, fast       133.18     1.33%       1.36%       Within
``lanes6``      Capture, fast       176.08     1.69%       1.66%       Over
``eco_lanes6``  Capture, fast       176.09     1.69%       1.66%       Over
``lanes8``      Capture, fast       154.23     1.74%       2.18%       Over
==============  ==================  =========  ==========  ==========  ======

The check's last lines for ``lanes8``, from the run before it reported a
capture peak without failing:

.. code-block:: text

   highest power 154.231 mW in capture at the fast corner, of 12 reports
   peak drop on VDD 1.74% (23.00 mV of 1.32 V) in capture at fast, 154.231 mW, limit 1.60% (2% at 1.25 times this load)
   peak drop on VSS 2.18% (28.80 mV of 1.32 V) in capture at fast, 154.231 mW, limit 1.60% (2% at 1.25 times this load)
   ir scale: FAIL, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.759%, shift drop VDD 0.69%, VSS 0.79%, peak drop VDD 1.74%, VSS 2.18% in capture at fast

The six- and eight-lane captures exceed 1.6% on the worst of eight random
loads, and the eight-lane VSS rail exceeds 2% itself. The specification's
allowance names the training load and scan shift alone, and neither comes
near it, so capture is reported and listed open, and whether it is held to
the allowance is for the specification to decide. Low-power fill of the test patterns or a
capture at a lower rate would bring the load down.

The check used to take the taps of ``signoff/ganga_eq.toml`` for every
grade, so run 79's shift drop of ``lanes8`` (0.75% and 0.78%) was analysed
at the six-lane taps. It now takes the grade's sign-off configuration, and
at the eight-lane taps the shift drop is 0.69% on VDD and 0.79% on VSS.

The check's own shift power (28.14, 30.28 and 32.84 mW) comes from the
analysis shell and is compared with the sign-off's workload figure, which
comes from OpenROAD. In OpenROAD the shift load is 33.20, 35.62 and
38.50 mW, so in ``lanes8`` shift draws more than the workload (35.20 mW),
and the limit at the workload would be 2% x 35.20 / (1.25 x 38.50) = 1.46%.
The sign-off drop of 0.759% is within both. The check's comparison was left
as it was.

5 Bad inputs
============

Each new check was seen to fail once on a bad input. ``make
power-table-refuse`` gives the table a set of reports in which one line of
the capture report's power table is damaged, and a set with the MBIST report
removed failed as well:

.. code-block:: text

   FAIL tests/cases/power_table_bad/lanes6/capture_typ.log:8: unparsed line in the power table: 'Combinational        7.728160e-03 8.146517#-03 8.943281e-06 1.588362e-02  46.5%'
   power_table_bad: refused as expected
   FAIL no report /tmp/ptmiss/lanes6/mbist_typ.log

The IR check's new refusal (``ir_peak_bad`` of ``make own-checks-refuse``)
feeds each rail at a single tap, as the shift-drop case does, and must fail
on the drop at the highest power, with every mode counted in the
allowance's basis. At four lanes it gave
``FAIL peak drop on VDD 13.84% in capture at fast is over the limit of
1.60%``, and the two older IR refusals were refused as before.

6 Not measured
==============

- Glitch power: every activity comes from simulations without cell delays.
- Capture beyond eight random loads, and capture with the patterns of a
  test generator.
- Windows of the workload for the metal-only changes; their workload
  figures equal those of their bases within 0.01 mW.
- The tap currents of Section 4 of the integration notes in the test modes.
- Metal resistance at the slow and fast corners: the grid analysis takes
  the technology LEF's values at every corner.
- Activity at the slow and fast corners: every corner takes the same
  zero-delay activity.
- The rest of ``make own-checks-refuse`` at four lanes: its reset case
  stopped the run on an import error of the reset simulation, which still
  takes the kit's models from the shift simulation, where they no longer
  are. The IR refusals above were run on their own.
