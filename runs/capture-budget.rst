.. ============================================================================
.. capture-budget.rst    Capture budget of every released part
.. ============================================================================

================
Capture budget
================

1 Method
========

The IR check at the highest power found capture at the fast corner over the
1.6% allowance with the random scan loads of the power table: 1.69% and
1.66% at six lanes, 1.74% and 2.18% at eight. ``make capture-budget``
(``scripts/capture.mk``) measures the drop against the share of scan flops
that change at a capture pulse, so that the test program can be given a
budget.

The capture simulation now reads the state of every scan flop before the
first pulse, between the pulses and after the second, and counts the flops
that changed. The reads fall half a nanosecond before a ``clk`` edge, so
the activity window keeps its 14.08 ns. The last falling edge is not read,
which leaves out the falling-edge ``tdo`` flop at the second pulse. The
activity of seed 2 at six lanes is identical to that of release 1.7, and the
three random points below repeat the release's figures to the last digit.

``scripts/capture_loads.py`` makes a load of a set share from the random
load of highest typical power of the part. A random draw per chain place
decides whether the place takes that load's bit or the fill (0), and the care
fraction is searched until the simulated share is within one point of the
asked one. The 43 flops whose state reaches an enable of a macro
(``[AB]_MEN``, ``_REN``, ``_WEN``, ``_BIST_EN`` and their BIST forms) always
keep the random load's bits. Each trial checks that every scan flop holds its
load bit after the shift. Each point then has its own pin table and its own
grid analysis, through the same function as the IR check at the highest
power (``ir_scale.py``), at the fast corner with the sign-off's SPEF and taps.
That function was split out of the check's peak analysis, and ``make
ir-scale`` on ``eco_lanes4`` still ends with the release's line:

.. code-block:: text

   ir scale: PASS, limit 1.600% at the workload (2% at 1.25 times the training workload), sign-off drop 0.557%, shift drop VDD 0.60%, VSS 0.55%, peak drop VDD 1.33%, VSS 1.36% in capture at fast

2 Results
=========

Table 1 gives every point. Pulse 1 and 2 are the shares that changed at each
pulse, and the busier one is the measured share.

Table 1. Capture drop at the fast corner

==============  ======  ========  =============  =======  ======  =====  =====  ======
Part            Asked   Measured  Pulse 1 and 2  Power    Macros  VDD    VSS    Result
                (%)     (%)       (%)            (mW)     (mW)    (%)    (%)
==============  ======  ========  =============  =======  ======  =====  =====  ======
``eco_lanes4``  10      9.50      9.50, 2.96     57.47    24.85   0.65   0.66   Within
``eco_lanes4``  20      20.61     20.61, 18.06   103.37   25.84   1.00   1.01   Within
``eco_lanes4``  30      30.87     30.87, 23.03   128.97   25.73   1.28   1.33   Within
``eco_lanes4``  Random  32.83     32.83, 24.54   133.18   25.80   1.33   1.36   Within
``eco_lanes6``  10      10.35     10.35, 7.45    94.67    48.77   0.91   0.79   Within
``eco_lanes6``  20      20.95     20.95, 13.54   119.17   51.95   1.08   0.94   Within
``eco_lanes6``  30      30.35     30.35, 21.41   150.13   53.09   1.41   1.29   Within
``eco_lanes6``  32      32.02     32.02, 24.17   163.39   53.91   1.53   1.38   Within
``eco_lanes6``  Random  33.90     33.90, 27.76   176.09   53.37   1.69   1.66   Over
``lanes8``      10      9.65      9.65, 3.83     76.76    29.23   0.87   0.96   Within
``lanes8``      15      15.49     15.49, 9.82    106.19   32.98   1.09   1.45   Within
``lanes8``      17      16.71     16.71, 10.65   109.78   33.01   1.17   1.54   Within
``lanes8``      18      18.49     18.49, 12.61   119.44   33.07   1.38   1.72   Over
``lanes8``      20      20.66     20.66, 13.25   121.32   33.12   1.40   1.76   Over
``lanes8``      30      30.73     30.73, 19.74   138.89   31.92   1.61   2.03   Over
``lanes8``      Random  33.75     33.75, 21.88   154.23   34.47   1.74   2.18   Over
==============  ======  ========  =============  =======  ======  =====  =====  ======

The points at 32% (six lanes) and at 15%, 17% and 18% (eight lanes) were
added after the first pass, where the parts crossed 1.6% between 30% and the
random load and between 10% and 20%. Table 2 gives the budgets and the
shares of the eight random loads.

Table 2. Budget per part

==============  ======  ===============  =====================  ================
Part            Budget  Next point over  Crossing (interp.)     Random loads
==============  ======  ===============  =====================  ================
``eco_lanes4``  32.83%  None             Not bracketed          27.45% to 33.57%
``eco_lanes6``  32.02%  33.90%           32.84%                 25.45% to 33.90%
``lanes8``      16.71%  18.49%           17.30%                 28.94% to 34.92%
==============  ======  ===============  =====================  ================

Lines from the reports (paths given with the default output folder):

.. code-block:: text

   capture: pulse 1 changes 2666 of 7865 scan flops (33.90%)
   capture: pulse 2 changes 2183 of 7865 scan flops (27.76%)
   capture share 33.90% of scan flops at the busier pulse, random load of seed 2
   trial 7: care 41.70% of places, share 16.71%
   capture load: share asked 17%, measured 16.71%, care 41.70% of places, in build/capture/lanes8/share_17/load.txt
   capture drop on VDD 1.17% (15.40 mV of 1.32 V) at fast, 109.778 mW, share 16.71%, limit 1.60%
   capture drop on VSS 1.54% (20.30 mV of 1.32 V) at fast, 109.778 mW, share 16.71%, limit 1.60%
   budget lanes8: 16.71% measured within 1.60%, next point 18.49% over, crossing interpolated at 17.30%
   budget eco_lanes6: 32.02% measured within 1.60%, next point 33.90% over, crossing interpolated at 32.84%
   budget eco_lanes4: 32.83% (every measured share within 1.60%)

The share does not follow the care fraction smoothly. At eight lanes 41.70%
and 43.58% of the places gave 16.71% and 18.40%, so the search accepts one
point of difference. Power does not follow the share closely either: at
eight lanes 18.49% drew 119.44 mW and 20.66% drew 121.32 mW.

Three further points were run by hand on other random loads, with the same
scripts (``capture_loads.py load`` and ``drop``). Table 3 gives them.

Table 3. Points on other random loads

==============  ====  ========  =============  =======  ======  =====  =====  ======
Part            Seed  Measured  Pulse 1 and 2  Power    Macros  VDD    VSS    Result
                      (%)       (%)            (mW)     (mW)    (%)    (%)
==============  ====  ========  =============  =======  ======  =====  =====  ======
``eco_lanes4``  6     33.57     33.57, 24.73   128.90   28.19   1.34   1.35   Within
``lanes8``      8     14.38     14.38, 7.89    99.66    42.08   1.00   1.05   Within
``lanes8``      8     18.00     18.00, 11.77   111.06   42.19   1.08   1.21   Within
==============  ====  ========  =============  =======  ======  =====  =====  ======

Seed 6 is the random load of highest share at four lanes, and it stays
within 1.6%. Seed 8 at eight lanes has the higher macro load, yet at 18.00%
its VSS drop is 1.21% against 1.72% for seed 4 at 18.49%. The drop thus
depends on where the changing flops lie and not on their share alone, and
the budget holds for loads like the random load of highest power, not for
every pattern. The two seed 8 points are trials of a search for 16.7% that
did not converge. A search for 33% at six lanes ended between 32.09%
(99.39% of the places) and 33.92% (99.49%), so no load of this kind lies
between those shares.

3 Bad inputs
============

``make capture-budget-refuse`` holds the 30% load of four lanes to an asked
share of 10%, and gives the table a four-lane part whose random point has
no report. Both were refused:

.. code-block:: text

   FAIL measured share 30.87% of build/capture/eco_lanes4/share_30/load.txt is not the asked 10% within 1
   capture_share_bad: refused as expected
   FAIL eco_lanes4: no report build/capture/bad_table/eco_lanes4/random/drop.json
   capture_table_bad: refused as expected

The same load held to 30% passed with 30.87%. The load search refuses a
share that it cannot reach within its tolerance, as in the runs of Table 3:

.. code-block:: text

   FAIL measured share 32.13% is not the asked 33% within 0.4 after 8 trials
   FAIL measured share 18.00% is not the asked 16.7% within 0.5 after 8 trials

An earlier form of the search, with fresh random care bits and a tolerance
of half a point, failed at six lanes, where 47.90% and 48.20% of the places
gave 19.24% and 21.35%:
``FAIL measured share 19.24% is not the asked 20% within 0.5 after 8 trials``.

The first runs at four and eight lanes failed on the check of the shifted
state:
``FAIL 2 scan flops do not hold their load bit after the shift, first
u_regfile.tap_ring_word[2]$_DFF_PN0_``. The capture bench gives as many
rising edges as the longest chain has flops, so the last flop of a full
chain without the falling-edge ``tdo`` flop keeps the 0 that ``scan_in``
starts at. These are chains 1 to 4 at four and eight lanes, four flops in
each part, and the random loads of the power table never set them either.
The check now expects that 0. At eight lanes one of them is a macro enable
(``u_lanes.g_branch[2].u_tap_port.b_men``), which is 0 in every capture
load.

4 Not measured
==============

- Shares above 33.57% at four lanes: a load of every place random gives the
  random load again, so the four-lane limit was not bracketed.
- The crossings themselves (32.84% and 17.30% are interpolated).
- Other macro loads and other placements of the changing flops: every
  point of Table 1 keeps the macro enables and care bits of one random load.
  Among the eight random loads the macros drew 0.8 to 53.0 mW (typical),
  and Table 3 shows that another load of the same share can drop less. A
  pattern that changes flops in the same regions with more macros enabled
  can exceed 1.6% at a lower share.
- Patterns of a test generator, other fills than 0, and more than one draw
  of care places per share.
- The slow and typical corners in capture.
- The ``tdo`` flop at the second pulse's falling edge (one flop).
