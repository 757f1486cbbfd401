.. ============================================================================
.. integration.rst       Ganga-EQ integration notes for the chip
.. ============================================================================

====================
Ganga-EQ integration
====================

1 Design
========

Ganga-EQ is delivered as one flat hard block, ``ganga_eq``, in IHP SG13G2.
It holds ten SRAM macros and runs on three clocks, ``clk`` at 142 MHz,
``ring_clk`` at 25 MHz and ``tck`` at 20 MHz. The chip takes it as a GDS, an
abstract LEF, a netlist, a SPEF for each of the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, an SDC for each of
the modes ``func``, ``shift``, ``capture`` and ``mbist``, a Liberty timing
model for each corner and mode (``ganga_eq_CORNER.lib`` for ``func``,
``ganga_eq_MODE_CORNER.lib`` for the others, from release 1.6), and the
scan chain definition in STIL.

The block is built in two grades, ``lanes4`` with four lanes and ``lanes6``
with six, and each grade is delivered as its own set of these views. The
grades have the same outline, pins, supply taps and clock entry, so that
either fits the same slot, and they differ in the input rate of Section 9
(Ganga-EQ specification, Section 1). From release 1.6 the eight-lane
derivative ``lanes8`` is delivered in the same views with an outline of its
own (Section 14).

The outline, the pins and the supply taps are frozen and are the same in
both grades. Currents, clock arrivals and power come from a layout run and
change with the next one, so each such figure names its run and grade. The
figures here are those of run 70, the clean-checkout build of both grades
from commit 01f5173, which ``make signoff`` built and signed off, unless
another run is named.

2 Outline
=========

The core is a 1.3:1 rectangle sized so that the synthesized cells and the ten
macros fill 53% of it at the start of placement, and it is put on whole sites
of 0.48 um and rows of 3.78 um with a margin of at least 10 um to the die
edge. The size is derived in the Ganga-EQ specification, Section 9.1. The
origin is the southwest corner of the die. Table 1 gives the outline.

Table 1. Outline

==============================  ==================================================
Item                            Value
==============================  ==================================================
Die                             1,938.72 x 1,496.88 um (2,902,031 um2)
Core                            1,918.56 x 1,474.20 um, from (10.08, 11.34) to
                                (1,928.64, 1,485.54)
Core aspect                     1.301
Margin to the die edge          10.08 um west and east, 11.34 um south and north
Area the core is sized for      878,337 um2 of cells and 621,969 um2 of macros
                                at 53%
Starting utilization            49.44% with the 776,483 um2 of ``lanes4``,
                                52.89% with the 873,986 um2 of ``lanes6``,
                                spare cells included, run 70
Utilization after routing       58.7% with 1,037,704 um2 of cells and the
                                macros (``lanes4``), 62.5% with 1,146,372 um2
                                (``lanes6``), run 70
==============================  ==================================================

3 Pins
======

Every signal pin is a shape of 0.20 by 0.72 um that reaches the die edge, on
Metal2 at the south edge (centre at y = 0.36 um) and on Metal3 at the west
(x = 0.36 um) and east (x = 1,938.36 um) edges. The north edge carries supply
taps only. The core clock enters at the southwest corner beside ``rst_n``.

Both grades place every signal pin from one table, ``flow/pins.tsv``, which
gives its layer, centre and size. The table was read from the four-lane
floorplan, whose pins are those of release 1.0. The floorplan check holds
every placed pin to the table, and the pins are fixed in the DEF once they
are placed, so no later step of the flow moves them. The hand-off of run 70
compared the two grades' LEF abstracts pin by pin (name, edge, layer and
shape), with the outline and the supply taps, and found no difference. The
four-lane abstract of run 43 also equals that of run 20 in the same
comparison.

Table 2 gives the centre of each pin along its edge, x on the south edge and y
on the west and east edges, as in both grades. A bus is given by its first
and last pin along the edge. The bits of ``smp_data``, ``sym_data``,
``ring_in`` and ``ring_out`` lie in no bit order within their span, and the
LEF gives each one. The other buses are in bit order.

Table 2. Pins

=====  ==================  ===  ======  =====================  =====================
Edge   Port                Dir  Layer   First (um)             Last (um)
=====  ==================  ===  ======  =====================  =====================
South  ``clk``             in   Metal2  29.52
South  ``rst_n``           in   Metal2  30.00
South  ``scan_in[7:0]``    in   Metal2  30.48, bit 0           33.84, bit 7
South  ``test_mode``       in   Metal2  500.40
South  ``ring_in[8:0]``    in   Metal2  644.40, bit 8          715.92, bit 1
South  ``ring_out[8:0]``   out  Metal2  654.96, bit 2          687.60, bit 0
South  ``ring_rst_n``      in   Metal2  713.04
South  ``ring_clk``        in   Metal2  729.84
South  ``trst_n``          in   Metal2  730.80
South  ``tck``             in   Metal2  732.24
South  ``tdi``             in   Metal2  765.36
South  ``tms``             in   Metal2  765.84
South  ``tdo``             out  Metal2  794.64
South  ``scan_out[7:0]``   out  Metal2  881.04, bit 0          894.48, bit 7
South  ``scan_en``         in   Metal2  885.36
West   ``bst_id[3:0]``     in   Metal3  748.23, bit 0          749.49, bit 3
West   ``bst_start``       in   Metal3  749.91
West   ``smp_valid``       in   Metal3  750.33
West   ``smp_data[63:0]``  in   Metal3  754.95, bit 41         936.39, bit 35
East   ``sym_data[31:0]``  out  Metal3  166.53, bit 19         219.87, bit 7
East   ``sym_valid``       out  Metal3  206.43
East   ``sym_ready``       in   Metal3  207.69
=====  ==================  ===  ======  =====================  =====================

4 Supply taps
=============

Each rail is fed through ten taps, the two ends of five of its TopMetal1
straps. A tap is a TopMetal1 pin of 5 by 10 um at the north or south die
edge, and its centre is one of the feed points of the sign-off's static IR
analysis, which holds the rail at its ideal voltage there.

The analysis writes the current of every resistive segment of the rail's
grid. Each feed point is a single node of that grid, and the 5 um source box
around it holds no other node. One segment, the first piece of TopMetal1
strap from the tap inward, has an end at the node, so the tap current is the
current of that segment. In run 70 the ten taps of each rail sum to
28.57 mA in ``lanes4`` and 29.96 mA in ``lanes6``, the workload power of
34.28 mW and 35.96 mW at 1.2 V.

The project's IR allowance check gives a shift power of 28.14 mW against the
workload's 34.28 mW in ``lanes4``, a ratio of 0.821, and 30.28 mW against
35.96 mW in ``lanes6``, a ratio of 0.842. From release 1.3 the check also
analyses the static drop of each rail at the shift load, fed at the same
taps, but it reports no current for a tap. The shift columns of Table 3 are
therefore estimates, each workload current times the grade's ratio, which
assumes that shift current divides between the taps as the workload current
does.

Table 3 gives the taps with their TopMetal1 centres and their currents in mA
in run 70.

Table 3. Supply taps

====  ===  ========  ========  =====  ==========  ==========  ==========  ==========
                                      ``lanes4``              ``lanes6``
                                      ----------------------  ----------------------
Net   Tap  x (um)    y (um)    Edge   Workload    Shift       Workload    Shift
====  ===  ========  ========  =====  ==========  ==========  ==========  ==========
VDD   1    175.08    5.00      South  2.16        1.78        2.31        1.95
VDD   2    175.08    1,491.88  North  4.68        3.84        4.83        4.06
VDD   3    595.08    5.00      South  2.31        1.90        2.45        2.07
VDD   4    595.08    1,491.88  North  4.72        3.88        4.86        4.10
VDD   5    955.08    5.00      South  3.44        2.82        3.71        3.12
VDD   6    955.08    1,491.88  North  1.40        1.15        1.41        1.19
VDD   7    1,375.08  5.00      South  2.32        1.90        2.47        2.08
VDD   8    1,375.08  1,491.88  North  2.74        2.25        2.87        2.42
VDD   9    1,735.08  5.00      South  2.26        1.85        2.40        2.02
VDD   10   1,735.08  1,491.88  North  2.53        2.07        2.65        2.23
VDD   all                             28.57       23.45       29.96       25.23
VSS   1    205.08    5.00      South  2.23        1.83        2.39        2.01
VSS   2    205.08    1,491.88  North  4.43        3.64        4.59        3.87
VSS   3    565.08    5.00      South  2.42        1.98        2.56        2.16
VSS   4    565.08    1,491.88  North  4.47        3.67        4.62        3.89
VSS   5    985.08    5.00      South  3.50        2.87        3.75        3.16
VSS   6    985.08    1,491.88  North  1.38        1.13        1.35        1.14
VSS   7    1,345.08  5.00      South  2.50        2.06        2.67        2.25
VSS   8    1,345.08  1,491.88  North  2.67        2.19        2.77        2.34
VSS   9    1,765.08  5.00      South  2.46        2.02        2.62        2.21
VSS   10   1,765.08  1,491.88  North  2.51        2.06        2.63        2.21
VSS   all                             28.57       23.45       29.96       25.23
====  ===  ========  ========  =====  ==========  ==========  ==========  ==========

With these feeds the static drop at the workload in run 70 was 6.68 mV
(0.557%) on VDD and 6.31 mV (0.526%) on VSS in ``lanes4``, and 9.00 mV
(0.750%) on VDD and 7.74 mV (0.645%) on VSS in ``lanes6``, against the limit
of 1.6% of the Ganga-EQ specification, Section 9.3. Shift draws less than
the workload, so the workload sets the load and the limit stays at 1.6%.
At the shift load the IR allowance check of run 70 found a drop of 7.17 mV
(0.60%) on VDD and 6.58 mV (0.55%) on VSS in ``lanes4``, and 6.03 mV (0.50%)
on VDD and 5.72 mV (0.48%) on VSS in ``lanes6``, which it also holds to
1.6%.

The highest power of every part is that of capture at the fast corner
(Table 14). The IR allowance check also analyses both rails at that load,
fed at the same taps and held at 1.32 V, and reports the drop against
1.6%, as if that load set the allowance. Table 4 gives the result. The
four-lane parts stay within it. The six- and eight-lane parts exceed it on
the worst of eight random scan loads, and the eight-lane VSS rail exceeds
2%. The specification's allowance (Ganga-EQ specification, Section 9.3)
names the training load and scan shift alone, so the check does not fail
on capture, and the chip's test plan should use low-power fill or a lower
capture rate until the specification sets a capture allowance.

Table 4. Static drop at the highest power, capture at the fast corner

==============  ==========  ==========  ==========
Part            Power (mW)  VDD         VSS
==============  ==========  ==========  ==========
``lanes4``      133.17      1.33%       1.36%
``eco_lanes4``  133.18      1.33%       1.36%
``lanes6``      176.08      1.69%       1.66%
``eco_lanes6``  176.09      1.69%       1.66%
``lanes8``      154.23      1.74%       2.18%
==============  ==========  ==========  ==========

The Metal1 rails rise to the TopMetal1 straps through via stacks two cuts
wide (``rail_via_columns`` of the flow settings). Each rail has a stack at
every second strap of its net, shifted by one strap from one rail of the net
to the next (``rail_via_stride``). A stack takes Metal5 tracks where the
lane buses cross the straps. The rails between stacks carry most of the
static drop at the training load, which at every fourth strap reached 1.79%
on the eight-lane VSS rail ("Grid at the training load" in the run records).

5 Top layers and the chip grid
==============================

The block routes on Metal1 to TopMetal1 and has no shape on TopMetal2, which
is left to the chip. TopMetal1 carries signal wires as well as the supply
straps, and the LEF obstructs Metal1 to TopMetal1 over the whole outline.
Table 5 gives the block's TopMetal1 supply shapes, all 5.0 um wide, which
are the same in both grades (the TopMetal1 special wiring of the two final
DEFs of run 70 is equal).

Table 5. TopMetal1 supply shapes

===========  ===  ============================================  ================================
Shape        Net  Centre x (um)                                 Extent in y (um)
===========  ===  ============================================  ================================
32 straps    VSS  25.08 + 60 k, k = 0 to 31                     0 to 1,496.88
32 straps    VDD  55.08 + 60 k, k = 0 to 31                     0 to 1,496.88
Short strap  VSS  1,205.40, between ``u_train`` and ``u_soft``  10.71 to 140.49
Taps         VDD  175.08, 595.08, 955.08, 1,375.08, 1,735.08    0 to 10 and 1,486.88 to 1,496.88
Taps         VSS  205.08, 565.08, 985.08, 1,345.08, 1,765.08    0 to 10 and 1,486.88 to 1,496.88
===========  ===  ============================================  ================================

The chip grid keeps to the following:

- The chip places no TopMetal1 over the outline, because all TopMetal1
  inside it belongs to the block.
- TopMetal2 may cross the block anywhere. A TopVia2 over the block lands on
  the block's TopMetal1, so one is placed only on a tap.
- Each tap is fed by a chip TopMetal1 wire that meets it at the die edge from
  outside, or by TopVia2 from a chip TopMetal2 strap above it. The block is
  fed nowhere else.

6 Clocks
========

``clk`` enters on Metal2 at (29.52, 0.36) um. A trunk of nine
``sg13g2_buf_16`` carries it east along the clock channel below the south tap
row and north between ``u_tapm2`` and ``u_tapm3`` to the middle of the lane
pool, where a balanced tree to clusters of at most 8 sinks begins ("Routing
and sign-off", Section 2.1). ``ring_clk`` and ``tck`` enter on the south edge
and drive trees of their own. In ``shift`` and ``capture`` the ring and TAP
domains take ``clk`` through the test clock multiplexers, and ``ring_clk`` and
``tck`` are held low.

Table 6 gives the arrival of the rising edge at the register and latch clock
pins, counted from the clock pin, as the sign-off timing of run 70 lists it
at each corner on its own extraction. The ``mbist`` figures equal those of
``func``, and the ``capture`` figures those of ``shift``, in both grades.
The port budgets of Section 10 count from the mean, and the chip balances
its registers at the block's ports to it.

Table 6. Clock arrival at the registers, sign-off, run 70

==========  ==============  ======  ============  =====  ========  ========  =========
Grade       Modes           Corner  Clock         Sinks  Min (ns)  Max (ns)  Mean (ns)
==========  ==============  ======  ============  =====  ========  ========  =========
``lanes4``  func, mbist     slow    ``clk``       7,401  2.554     2.849     2.691
``lanes4``  func, mbist     slow    ``ring_clk``  187    1.035     1.172     1.070
``lanes4``  func, mbist     slow    ``tck``       84     1.222     1.298     1.253
``lanes4``  func, mbist     typ     ``clk``       7,401  1.630     1.828     1.725
``lanes4``  func, mbist     typ     ``ring_clk``  187    0.660     0.751     0.684
``lanes4``  func, mbist     typ     ``tck``       84     0.779     0.838     0.804
``lanes4``  func, mbist     fast    ``clk``       7,401  1.125     1.256     1.190
``lanes4``  func, mbist     fast    ``ring_clk``  187    0.454     0.503     0.469
``lanes4``  func, mbist     fast    ``tck``       84     0.535     0.566     0.548
``lanes4``  shift, capture  slow    ``clk``       7,672  2.554     2.849     2.689
``lanes4``  shift, capture  typ     ``clk``       7,672  1.630     1.828     1.724
``lanes4``  shift, capture  fast    ``clk``       7,672  1.125     1.256     1.189
``lanes6``  func, mbist     slow    ``clk``       7,829  2.400     2.672     2.541
``lanes6``  func, mbist     slow    ``ring_clk``  187    0.958     1.062     0.991
``lanes6``  func, mbist     slow    ``tck``       84     1.181     1.313     1.212
``lanes6``  func, mbist     typ     ``clk``       7,829  1.556     1.723     1.634
``lanes6``  func, mbist     typ     ``ring_clk``  187    0.612     0.680     0.634
``lanes6``  func, mbist     typ     ``tck``       84     0.754     0.840     0.775
``lanes6``  func, mbist     fast    ``clk``       7,829  1.083     1.185     1.131
``lanes6``  func, mbist     fast    ``ring_clk``  187    0.420     0.456     0.433
``lanes6``  func, mbist     fast    ``tck``       84     0.511     0.562     0.523
``lanes6``  shift, capture  slow    ``clk``       8,100  2.400     2.800     2.544
``lanes6``  shift, capture  typ     ``clk``       8,100  1.556     1.827     1.636
``lanes6``  shift, capture  fast    ``clk``       8,100  1.083     1.257     1.133
==========  ==============  ======  ============  =====  ========  ========  =========

The project's own clock-tree check times ``clk`` on the hand-off SPEF with
the 5% derates and counts the 30 macro clock pins as well, which arrive
first. Table 7 gives its earliest early arrival, its latest late arrival,
which is the insertion delay held to 3.0 ns, and its skew for run 70. Its
registers are the ``clk`` sinks of Table 6, pin for pin.

Table 7. Insertion and skew of clk, own check, run 70

==========  ==============  ======  =========  ======  =============  ===========  =========
Grade       Modes           Corner  Registers  Macros  Earliest (ns)  Latest (ns)  Skew (ns)
==========  ==============  ======  =========  ======  =============  ===========  =========
``lanes4``  func, mbist     slow    7,401      30      2.299          2.992        0.429
``lanes4``  func, mbist     typ     7,401      30      1.478          1.915        0.267
``lanes4``  func, mbist     fast    7,401      30      1.027          1.319        0.175
``lanes4``  shift, capture  slow    7,672      30      2.299          2.992        0.429
``lanes4``  shift, capture  typ     7,672      30      1.478          1.915        0.267
``lanes4``  shift, capture  fast    7,672      30      1.027          1.319        0.175
``lanes6``  func, mbist     slow    7,829      30      2.226          2.806        0.330
``lanes6``  func, mbist     typ     7,829      30      1.429          1.796        0.207
``lanes6``  func, mbist     fast    7,829      30      0.994          1.239        0.134
``lanes6``  shift, capture  slow    8,100      30      2.226          2.882        0.402
``lanes6``  shift, capture  typ     8,100      30      1.429          1.858        0.265
``lanes6``  shift, capture  fast    8,100      30      0.994          1.292        0.184
==========  ==============  ======  =========  ======  =============  ===========  =========

7 Resets
========

Each clock domain has its own asynchronous reset, active low. Assertion acts
at once, and release passes through a two-flop synchronizer of the domain and
takes effect after two edges of its clock. In test mode each pin drives its
reset directly. Table 8 gives the minimum length of each reset with its clock
running and what it does alone, from the Ganga-EQ specification,
Section 7.2.

Table 8. Resets

================  ===================  ===========================================================
Reset             Minimum length       Effect when asserted alone
================  ===================  ===========================================================
``rst_n``         4 ``clk`` cycles     Clears the core. The sequencer is idle, the cache valid
                  (28.16 ns)           flags are clear, train_reload is set, the registers are at
                                       their defaults with CONTROL.enable clear, the queues are
                                       empty, ``sym_valid`` is low and MBIST is stopped. Beats
                                       are dropped and ring accesses are answered not done. The
                                       ring node and the TAP keep running.
``ring_rst_n``    4 ``ring_clk``       Clears the ring node. Frames inside it are lost, and
                  cycles (160 ns)      ``ring_out`` is idle until frames arrive again. An access
                                       already handed to the core completes there. The core keeps
                                       running.
``trst_n``        2 ``tck`` cycles     Puts the TAP in Test-Logic-Reset with IDCODE selected. A
                  (100 ns)             running MBIST continues, and a start request that the core
                                       has not yet seen is lost.
================  ===================  ===========================================================

The specification sets no order between the three resets. The sequence of
Table 9 takes the block from power-up to accepting bursts.

Table 9. Reset sequence

====  ============================================================================
Step  Action
====  ============================================================================
1     Start ``clk``, ``ring_clk`` and ``tck`` with ``test_mode`` and ``scan_en``
      at 0 and the three resets low.
2     Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low for at least their
      minimum lengths, ``ring_rst_n`` on every node of the ring together.
3     Release the resets in any order. Each domain leaves reset two edges of its
      clock later.
4     Write the training references at 0x8000 to 0x80FF over the ring, then
      write 1 to CONTROL.train_loaded, which clears STATUS.train_reload.
5     Write BURST, LOOP and DESKEW, then CONTROL with enable set. Strobes are
      accepted from then on.
====  ============================================================================

8 Test modes
============

The chip's test controller sets the four modes of the Ganga-EQ specification,
Section 7.3, as Table 10 shows. ``test_mode`` and ``scan_en`` are static within
a mode. In ``shift`` and ``capture`` every domain runs on ``clk``, and the
three resets are held high because their pins reach the flops directly. The
own shift simulations of both grades in run 70 ran with the levels of the
shift column.

Table 10. Test controller by mode

============================  ============  ============  ============  ===============
Signal                        func          shift         capture       mbist
============================  ============  ============  ============  ===============
``test_mode``                 0             1             1             0
``scan_en``                   0             1             0             0
``clk``                       7.04 ns       40 ns         7.04 ns       7.04 ns
``ring_clk``                  40 ns         low           low           40 ns
``tck``                       50 ns         low           low           50 ns
``rst_n``, ``ring_rst_n``     high          high          high          high
``trst_n``                    high          high          high          high
``scan_in[7:0]``              fixed level   chain data    fixed level   fixed level
``scan_out[7:0]``             not observed  strobed       not observed  not observed
``tms``, ``tdi``              TAP, idle     pattern data  pattern data  MBIST procedure
``tdo``                       TAP, idle     strobed       not observed  MBIST_STATUS
============================  ============  ============  ============  ===============

The timing of each port in these modes is given in Section 10. An MBIST
start is accepted only with CONTROL.enable clear, the sequencer idle, the
combiner and the soft-symbol queue empty and the core out of reset
(Ganga-EQ specification, Section 8.2). The procedure of "Ganga-EQ test and
infrastructure", Section 3.2, takes 789 ``tck`` cycles (39.5 us at 20 MHz),
of which the run itself is 5,127 ``clk`` cycles in either grade. The end of a run clears the
cache valid flags and sets train_reload, so steps 4 and 5 of Table 9 are
repeated before the next burst.

9 Front end and ring
====================

The sample port has no ready signal. The front end keeps to a token bucket
that gains one token every T/2 cycles and holds two at most, where
T = ceil(128 / ``LANES``) + 4 is the symbol period of the Ganga-EQ
specification, Section 2.1. T is 36 cycles in the four-lane grade and 26 in
the six-lane grade. From release 1.5 the read-only register GRADE at ring
address 0x000F gives ``LANES`` and T of the part (Ganga-EQ interface
document, Section 4), so the hub's software can read the grade. The pins do
not tell the grades apart, and the chip must pace the front end for the
grade that it instantiates. A four-lane block fed at the six-lane rate overruns its
raw-beat queue. A beat that finds the four-entry queue full is dropped and
sets STATUS.input_overrun. Table 11 gives the rule of each grade in ``clk``
cycles.

Table 11. Input rate

==================================  =======================  =======================
Quantity                            ``lanes4``               ``lanes6``
==================================  =======================  =======================
``LANES``                           4                        6
Symbol period T                     36 cycles                26 cycles
Token interval                      18 cycles (126.72 ns)    13 cycles (91.52 ns)
Bucket depth                        2 beats                  2 beats
Long-term mean beat spacing         18 cycles or more        13 cycles or more
Beats in any window of W cycles     3 + floor((W - 2) / 18)  3 + floor((W - 2) / 13)
Beats in consecutive cycles         two, within the bucket   two, within the bucket
Guard after the last beat           132 cycles (929.28 ns)   117 cycles (823.68 ns)
==================================  =======================  =======================

The bucket, with at most two beats in consecutive cycles, is the rule. The
other rows follow from it and do not suffice alone. The window row holds for
W of 4 cycles or more. The guard is the time from
the last beat of a burst to the next strobe, and the front end must keep it
(Ganga-EQ interface, Section 2.2). With it the strobe finds the sequencer
idle, or the burst that it ends already written back, after any burst that
keeps the rate, and no beat is lost. Up to release
1.6 these notes gave T + 58 (94 and 84 cycles), which holds only for a burst
whose periods keep pace with its beats. A strobe there after a burst sent
at the rate's highest burstiness is held while that burst drains and is
written back, and two beats (``lanes4``) or three (``lanes6``) of the new
burst are lost with STATUS.input_overrun set (Ganga-EQ specification,
Section 2.5). A strobe earlier than the guard is still served and sets
strobe_in_run or strobe_in_writeback, and its symbols are the same as long
as no beat is lost. The eight-lane derivative's guard is 102 cycles
(718.08 ns).

9.1 Correction to the guard
---------------------------

Up to release 1.6 these notes and the interface gave a guard of T + 58
cycles from the last beat of a burst to the next strobe. That rule is
replaced by the guard of the Ganga-EQ interface, Section 2.2 (Table 2a),
T + 45 + P0 + T/2, for every part released so far. No base-layer revision
is planned for it, so the chip's front end must keep the new guard. It adds
24 to 38 cycles, under 0.27 us, to the gap between bursts. Table 11a gives
the parts, the old and new guard, and the beats that a strobe at exactly the
old guard loses after a burst sent at the rate's highest burstiness
(Ganga-EQ specification, Section 2.5, Table 1g). Each lost beat sets
STATUS.input_overrun, and the held strobe sets STATUS.strobe_in_writeback.

Table 11a. Guard by part

===========================  =============  ===========  ===========  ===============================
Part                         GRADE          Old guard    New guard    Beats lost at the old guard
===========================  =============  ===========  ===========  ===============================
``lanes4``, release 1.5      0x0001_2404    94 cycles    132 cycles   Beats 4 and 5 (cold after cold),
                                                                      beat 4 otherwise
``lanes6``, release 1.5      0x0001_1A06    84 cycles    117 cycles   Beats 4 to 6 (cold after cold),
                                                                      beats 4 and 5 or beat 4 otherwise
``lanes8``, release 1.6      0x0001_1408    78 cycles    102 cycles   Beats 4 and 5 (warm after warm),
                                                                      beat 4 otherwise
``lanes4``, release 1.4      none           94 cycles    132 cycles   As ``lanes4`` of release 1.5
``lanes6``, release 1.4      none           84 cycles    117 cycles   As ``lanes6`` of release 1.5
``hold_lanes4``, release     0x0002_2404    94 cycles    132 cycles   As ``lanes4`` of release 1.5
1.8
``hold_lanes6``, release     0x0002_1A06    84 cycles    117 cycles   As ``lanes6`` of release 1.5
1.8
``hold_lanes8``, release     0x0002_1408    78 cycles    102 cycles   As ``lanes8`` of release 1.6
1.8
===========================  =============  ===========  ===========  ===============================

The parts of release 1.4 have no GRADE register, and a read of 0x000F is
answered not done. In a train of bursts each strobed at the old guard the
hold grows from burst to burst and more beats can be lost. The limits case
of each grade (``limits_lanes4``, ``limits_lanes6`` and ``limits_lanes8``)
strobes a burst at the old guard behind a burst of the first kind of its row
and expects exactly those beats lost, and then at the new guard, where no
beat is lost.

The register ring is reset as a whole. ``ring_rst_n`` must be asserted on
every node of the ring together, because a node in reset emits idle symbols
and would cut short a frame that it had begun to forward (Ganga-EQ interface,
Section 4.1). The node forwards every symbol 12 ``ring_clk`` cycles after it
arrives, and a frame for this node must start 16 ``ring_clk`` cycles or more
after the previous one for it, or it is answered not done.

10 Port budgets
===============

All inputs are driven as by ``sg13g2_buf_4`` (pin X) and all outputs are
loaded with 20 fF, in each mode and at each corner. Table 12 gives the
external share of the clock period at each port, the input delay of an input
or the output delay of an output, as the mode SDCs set it. Every minimum delay
is 0. A budget counts from the clock edge at the block's registers, the mean
arrival of Table 6, except that of ``rst_n`` in every mode and those of
``ring_rst_n`` and ``trst_n`` in ``capture`` and ``shift``, which count from
the clock pin. These resets are timed only by their release bounds below,
which leave out the clock latency, so a budget counted from the mean arrival
would add the tree's latency to the launch alone. Setup uncertainty is 0.21 ns, hold uncertainty 0.05 ns and the derates
5%. The 2.8 ns and 3.5 ns of the sample and symbol ports, and the 45% of the
ring and TAP ports in ``func`` and ``mbist``, are the budgets of the
specification. Elsewhere a port takes 45% of its clock period, except
``scan_in`` with 10% and ``tdo`` in shift with 50%.

Table 12. Port budgets (ns)

==================================================  ==================  ==============  ==============
Ports                                               func, mbist         capture         shift
==================================================  ==================  ==============  ==============
``smp_valid``, ``smp_data``, ``bst_*`` in           2.8, ``clk``        2.8, ``clk``    18.0, ``clk``
``sym_ready`` in, ``sym_valid``, ``sym_data`` out   3.5, ``clk``        3.5, ``clk``    18.0, ``clk``
``ring_in`` in, ``ring_out`` out                    18.0, ``ring_clk``  3.168, ``clk``  18.0, ``clk``
``ring_rst_n`` in                                   18.0, ``ring_clk``  3.168, ``clk``  18.0, ``clk``
``tms``, ``tdi`` in                                 22.5, ``tck``       3.168, ``clk``  18.0, ``clk``
``trst_n`` in                                       22.5, ``tck``       3.168, ``clk``  18.0, ``clk``
``tdo`` out, from the falling edge                  22.5, ``tck``       3.168, ``clk``  20.0, ``clk``
``scan_in`` in                                      0.704, ``clk``      0.704, ``clk``  4.0, ``clk``
``scan_out`` out                                    3.168, ``clk``      3.168, ``clk``  18.0, ``clk``
``rst_n`` in, from the clock pin                    3.168, ``clk``      3.168, ``clk``  18.0, ``clk``
Release of ``rst_n``, maximum delay                 7.04                7.04            40.0
Release of ``ring_rst_n``, maximum delay            40.0                7.04            40.0
Release of ``trst_n``, maximum delay                50.0                7.04            40.0
``test_mode``, ``scan_en``                          static              static          static
==================================================  ==================  ==============  ==============

The release bounds are maximum delays from the pin that leave out the clock
latency, and the resets have no hold check.

11 Power
========

Every register bank of 8 or more flops has its own clock gate. The enable
census of the release 1.3 RTL finds 141 gates holding 5,881 of the 7,403
flops in ``lanes4`` and 6,269 of the 7,839 flops in ``lanes6``.

Each part's power is given in four modes at the three corners of Section 1.
A figure is the power of a simulation's activity on the final layout, with
the sign-off's parasitics of the corner and the kit's Liberty of the corner
for the cells and both SRAM macros, analysed in OpenROAD as the sign-off's
power check is. Every activity comes from a simulation without cell delays,
so glitch power is left out. Table 13 gives the activity of each mode.

Table 13. Activity of each mode

========  ====================  ==========================================================
Mode      Clocks (ns)           Activity
========  ====================  ==========================================================
Workload  ``clk`` 7.04,         The sign-off's activity of the bench's workload test,
          ``ring_clk`` 40,      from reset to the end: 339.29 us in ``lanes4`` (symbol
          ``tck`` 50            period T = 36), 300.57 us in ``lanes6`` (T = 26) and
                                281.00 us in ``lanes8`` (T = 20), of which the burst
                                takes 139.58, 101.36 and 78.42 us
Shift     ``clk`` 40            The random part of the own shift simulation, 37.50 us
                                (four lanes), 39.70 us (six) and 41.86 us (eight)
Capture   ``clk`` 7.04          A random scan load, then two ``clk`` pulses with
                                ``scan_en`` low and the inputs random and held, 14.08 ns
                                counted. Eight loads were simulated, and the one of
                                highest power at the typical corner stands for the mode
MBIST     ``clk`` 7.04,         The March test, from the TAP request to 5,127 core
          ``ring_clk`` 40,      cycles later (36.09 us), after which MBIST_STATUS reads
          ``tck`` 50            done and pass in every part
========  ====================  ==========================================================

Table 14 gives the dynamic and the leakage power in mW. The slow and fast
figures are marked e because they rest on the typical extraction with its
capacitance scaled by 1.12 and 0.88 (Section 13). No figure takes a
typical-only Liberty file. The fast SRAM Liberty is that of -55 C, the
cells' that of -40 C.

Table 14. Power by part, mode and corner (mW)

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

The typical workload figures are 0.08 to 0.11 mW below the sign-off's
(34.28, 35.96 and 35.30 mW), which read the macros' outputs through the
sign-off's own copy of the SRAM Liberty. Capture depends on the scan load,
mostly through the macros that a load happens to enable: the eight loads
gave 72.4 to 107.8 mW at four lanes, 74.4 to 142.9 mW at six and 95.2 to
125.3 mW at eight at the typical corner, and Table 14 gives the highest.
The project's IR allowance check reports a lower shift power (28.14, 30.28
and 32.84 mW), because its analysis shell weighs the flops' internal power
differently.

The workload figure is the power of the whole run's average activity, and
the run is about two-thirds idle. The analysis weighs each pin's toggles by
the averaged probability of its state conditions, so the macros, whose
clock and enables are active together only in the burst, come out low.
Table 15 gives the sign-off's split by class and the same run taken in three
windows (before, in and after the burst) and weighted by their lengths.

Table 15. Workload power by class at the typical corner (mW)

=========================  ========  ========  ========  ========  ========  ========
Class                      ``lanes4``          ``lanes6``          ``lanes8``
-------------------------  ------------------  ------------------  ------------------
\                          Sign-off  Windows   Sign-off  Windows   Sign-off  Windows
=========================  ========  ========  ========  ========  ========  ========
Registers                  16.66     --        17.51     17.28     17.25     17.06
Combinational              5.56      --        6.16      6.12      5.20      5.20
Clock network              10.35     --        10.19     10.19     10.51     10.52
Macros                     1.72      3.56      2.10      5.36      2.33      7.26
Total                      34.28     35.96     35.96     38.94     35.30     40.04
Burst alone                --        64.95     --        84.03     --        100.59
Supply current at 1.2 V    28.57 mA  29.97 mA  29.96 mA  32.45 mA  29.41 mA  33.37 mA
=========================  ========  ========  ========  ========  ========  ========

The clock network takes 30.2% of the workload power in ``lanes4`` (1,930
tree cells for 7,843 sinks, 0.246 a sink) and 28.3% in ``lanes6`` (1,988 for
8,271, 0.240 a sink). Its sinks are the register and latch clock pins of the
test modes, the 141 clock gates and the 30 macro clock pins.

12 Spare cells
==============

The layout of both grades holds 56 groups of spare cells for a later
metal-only change, at the same places in both ("Ganga-EQ specification",
Section 12). Each group has a reset flop, a multiplexer, an XOR2, two AND-OR
gates, a buffer, two NAND2, two NOR2 and two inverters, with every input
tied high through four tie cells and every output open. The cells are
fixed, and no flow step moves, resizes or removes them. The hand-off of
each grade lists every spare cell in ``ganga_eq_spares.tsv`` with its cell
type, location and orientation, which ``make handoff`` writes from the final
layout and compares between the grades. Each grade holds 56
``sg13g2_dfrbp_1``, 56 ``sg13g2_mux2_1``, 56 ``sg13g2_xor2_1``, 112
``sg13g2_a21o_1``, 56 ``sg13g2_buf_4``, 112 ``sg13g2_nand2_1``, 112
``sg13g2_nor2_1``, 112 ``sg13g2_inv_2`` and 224 ``sg13g2_tiehi``. Table 16
gives the spares of each grade.

Table 16. Spare cells

===================================  ==========================  ==========================
Figure                               ``lanes4``                  ``lanes6``
===================================  ==========================  ==========================
Groups and cells                     56 and 896                  56 and 896
Area and share of the core           11,075 um2, 0.39%           11,075 um2, 0.39%
Leakage, typical corner              138 nW                      138 nW
Farthest placed cell from a group    198 um (run 70)             198 um (run 70)
Farthest cell in a history channel,  415 um (run 70)             414 um (run 70)
through its mouth
===================================  ==========================  ==========================

The spare flops take no clock, and the block's timing views and SDC list
their 56 clock pins as unclocked. They are on no scan chain.

Release 1.5 uses spare cells for the GRADE register, a change in the metal
and via layers alone ("Ganga-EQ specification", Section 12.7). The four-lane
grade uses 16 cells of groups (3,1), (4,0) and (5,1), and the six-lane grade
23 cells of groups (3,1), (2,0) and (4,0). The hand-off's spare list gives
each cell as used or free, and its change list gives the cells used with
their connections, the nets added and reconnected and the layers touched.
No flop is used, so no clock net changes. One tie cell at four lanes and
four at six lost every input to the change and drive nets without loads.
The changed layouts of run 73 draw 34.28 and 35.96 mW at the workload, as
the release 1.4 layouts did, and their pins, outline and supply taps are
those of release 1.4, as the comparison of the abstracts shows. Their clock
insertion and skew are those of Section 6. The tap currents of Section 4
were not computed again for them.

13 Estimates
============

Table 17 lists the figures of this document that rest on an estimate or a
model, and those that were not measured.

Table 17. Estimates and figures not measured

============================================  ==============================================================
Figure                                        Basis
============================================  ==============================================================
Shift current of each tap (Table 3)           Workload current times the shift-to-workload power ratio of
                                              0.821 (``lanes4``) or 0.842 (``lanes6``), since the IR
                                              analysis of shift reports no current for a tap
Tap currents and the sign-off's IR drop       Typical corner only, on the typical Liberty of the kit
Power at the slow and fast corners            The typical extraction with its capacitance scaled, marked e
(Table 14)                                    in the table
Power in every mode                           Activity without cell delays, so glitch power is left out
Workload power (Table 14)                     The whole run's average activity, which leaves out the
                                              macros' burst power (Table 15)
Capture power (Table 14)                      The highest of eight random scan loads, two pulses each,
                                              with no test generator's patterns
Drop at the highest power (Table 4)           The technology LEF's metal resistance at the fast corner
IR drop                                       Ideal supplies at the ten taps, so the chip grid's own drop
                                              up to the taps comes on top
Slow and fast wires of the sign-off           The kit's extraction rules are nominal only, and the maximum
                                              and minimum RC are its capacitance times 1.12 and 0.88
Hand-off SPEF                                 The kit's rules in the open extractor at nominal RC for the
                                              typical corner. The slow and fast files are that extraction
                                              with a C_UNIT of 1.12 and 0.88 PF, the capacitance scaled at
                                              nominal resistance as sign-off times them
Clock-tree arcs of the hand-off Liberty       For ``clk`` at the slow corner, rising, at zero input
                                              slew, 2.365 ns (minimum) to 2.794 ns (maximum) in
                                              ``lanes4`` and 2.287 to 2.617 ns in ``lanes6`` (run 70),
                                              against sign-off arrivals of 2.554 to 2.849 ns and 2.400
                                              to 2.672 ns in Table 6
Hand-off timing models                        Exceptions with ``-through`` or ``-to`` are left out
                                              ("Routing and sign-off", Section 6)
Kit's density rules                           Not run on the block. The kit's extra rules ran on the GDS of
                                              both grades of run 70 and left no marker
============================================  ==============================================================

14 Eight-lane derivative
========================

The eight-lane derivative ``lanes8`` (Ganga-EQ specification, Section 13)
has the ports, registers, modes, clocks, resets and port budgets of the
other grades and a larger outline of its own, so it needs a slot of its own.
Its figures in this section come from the clean-checkout run 79.

Table 18 gives its outline.

Table 18. Outline of ``lanes8``

==============================  ==================================================
Item                            Value
==============================  ==================================================
Die                             1,990.08 x 1,538.46 um (3,061,658 um2)
Core                            1,969.92 x 1,515.78 um, from (10.08, 11.34) to
                                (1,980.00, 1,527.12)
Core aspect                     1.300
Starting utilization            52.89% with 942,445 um2 of cells and 14,833 um2
                                of spare cells
Utilization after routing       62.8% with 1,254,409 um2 of cells and the
                                macros
==============================  ==================================================

The pins have the names, directions, layers, sizes and order of Table 2 on
the same edges. South pins stand at the x of Table 2. West pins stand 21.00
um higher than in Table 2, from 769.23 um (``bst_id[0]``) to 957.39 um
(``smp_data[35]``), and east pins at the y of Table 2 on the east edge at x
= 1,989.72 um. The pin table of the derivative, ``flow/pins_lanes8.tsv``,
and the hand-off's LEF give every pin. The hand-off compares the abstract
with the six-lane grade's, and finds the 149 signal pins shared in name,
edge and order.

The supply taps are TopMetal1 pins of 5 by 10 um as in Section 4, at the
south (y = 5.00 um) and north (y = 1,533.46 um) die edges. Table 19 gives
their x and their currents at the workload.

Table 19. Supply taps of ``lanes8``, workload at the typical corner

======  ================  ===============  ===============
Rail    Tap x (um)        South (mA)       North (mA)
======  ================  ===============  ===============
VDD     175.08            2.30             4.63
VDD     595.08            2.40             4.65
VDD     1,015.08          3.80             1.34
VDD     1,375.08          2.43             2.76
VDD     1,795.08          2.44             2.67
VSS     205.08            2.52             4.72
VSS     625.08            2.65             4.72
VSS     985.08            1.34             1.34
VSS     1,405.08          3.07             3.09
VSS     1,765.08          3.04             2.93
======  ================  ===============  ===============

Each rail's ten taps carry 29.41 mA, the workload power of 35.30 mW at
1.2 V. The static drop is 0.704% on VDD and 0.759% on VSS at the workload,
and 0.69% and 0.79% in shift by the project's check at these taps, against
1.6%. Run 79's check analysed shift at the taps of the other grades and
gave 0.75% and 0.78%. At the highest power, capture at the fast corner, the
drop is 1.74% and 2.18% (Table 4).

Section 11 gives the derivative's power in every mode (Table 14). Table 20
gives the sign-off's workload power by class beside that of the burst alone
and that of ``lanes6``, at the typical corner.

Table 20. Workload power of ``lanes8`` by class at the typical corner

=========================  ==========  ==========  ==========  ==========
Class (mW)                 ``lanes6``              ``lanes8``
-------------------------  ----------------------  ----------------------
\                          Sign-off    Burst       Sign-off    Burst
=========================  ==========  ==========  ==========  ==========
Clock network              10.19       16.40       10.51       18.65
Registers                  17.51       33.75       17.25       37.43
Combinational              6.16        18.02       5.20        18.50
Macros                     2.10        15.87       2.33        26.01
Total                      35.96       84.03       35.30       100.59
=========================  ==========  ==========  ==========  ==========

The workload figure comes from the same bench test, 281.00 us long at 20
cycles a symbol, of which the burst takes 78.42 us (27.9%), against 101.36
of 300.57 us (33.7%) at six lanes and 26 cycles a symbol. It is 0.66 mW
below that of ``lanes6`` because the lanes draw 1.45 mW less, 1.08 mW of it
in their combinational logic. A lane register toggles 3.99 times a symbol
at T = 20 against 5.40 at T = 26, so the same 523 words cost the lanes a
fifth fewer register toggles, and the burst is a smaller share of the run.
The larger clock tree (2,176 tree buffers against 1,987, counted by name),
the macros and the
derotator add 0.33, 0.23 and 0.10 mW. In the burst itself ``lanes8`` draws
16.6 mW more than ``lanes6``, and weighted by windows it draws 40.04 mW
against 38.94 mW (Table 15), because the whole run's average leaves out most
of the macros' burst power. The clock network takes 29.8% of the
workload power (2,177 tree cells for 8,710 sinks, 0.250 a sink), against
30.2% in ``lanes4`` and 28.3% in ``lanes6``. The clock arrives at the
registers at the slow corner between 2.266 and 2.593 ns in ``func``, with a
mean of 2.472 ns, and the hand-off Liberty carries the derivative's own
arcs.

15 Ring-hold change
===================

Release 1.8 mends a defect of every part released before it ("Ganga-EQ
design review", Section 12, RX-01). The ring node holds the request word
(``bus_write``, ``bus_addr`` and ``bus_wdata``, 49 flops on ``ring_clk``)
for the core, which takes it on the ``clk`` edge after ``bus_req``. The ring
reset cleared those flops at once, so a ring reset in the ``clk`` cycle in
which ``bus_req`` is high made the core take a read of 0x0000 in place of
the frame's access, and at gate level the asynchronous clear can leave a
partly cleared word that writes another register. The specification makes
an access handed to the core on the ``clk`` edge at which the node first
holds the synchronized request, and the parts of revision 2 perform it with
the frame's word (Ganga-EQ specification, Section 7.2).

The change takes the ring reset off the held word, whose value is read only
under ``bus_req``, and steps GRADE's revision field to 2. It is made in the
metal and via layers of each part's released layout. The reset pins move
to tie-high nets: where a buffer of the reset tree drives held flops alone,
its input moves instead. The tie cells used are those of the scan lockup
latches among the held flops, which have free fanout. GRADE's bit 16 goes
to 0 and bit 17 to 1. At four and six lanes the spare gate of bit 16 moves
to bit 17, and at eight lanes a spare AND-OR gate drives bit 17 and the
synthesized term of bit 16 is held inactive. Table 17 gives the parts.

Table 17. Parts of the ring-hold change

================  ===================  ===========  ===========  ==============
Part              Base layout          GRADE        Nets         Spares in use
                                                    reconnected
================  ===================  ===========  ===========  ==============
``hold_lanes4``   ``lanes4``, 1.5      0x0002_2404  10           16
``hold_lanes6``   ``lanes6``, 1.5      0x0002_1A06  13           23
``hold_lanes8``   ``lanes8``, 1.6      0x0002_1408  10           1
================  ===================  ===========  ===========  ==============

The spares in use at four and six lanes are those of the GRADE register of
release 1.5, one of which changes its connections. The eight-lane part uses
its first spare cell.

No cell is added, removed, moved or resized, and no clock net changes. The
hand-off of each part holds its mask list (``ganga_eq_masks.rst``, metal
and via layers alone), its change list (``ganga_eq_change.rst``) and its
spare list with every cell marked used or free (``ganga_eq_spares.tsv``).
Software tells the parts of revision 2 from earlier ones by GRADE. A chip
that keeps a part of revision 1 must not assert ``ring_rst_n`` while an
access to the node is in flight, from byte 0 of the frame to 16
``ring_clk`` cycles after it.
