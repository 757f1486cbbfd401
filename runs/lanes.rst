.. ============================================================================
.. lanes.rst             First synthesis against the lane count
.. ============================================================================

=============================
Lane count at first synthesis
=============================

1 Result
========

The block was synthesized once for each legal lane count with the slow
Liberty (1.08 V, 125 C), the kit LEF and the register policy keep, using the
project's synthesis script with the lane count passed as a parameter and the
functional constraints. Table 1 gives the counts.

Table 1. Synthesized size against LANES

=====  ==  ========  =========  ==============  ====================  =================
LANES  T   Cells     Registers  Area (um2)      Worst slack, ideal    Layout estimate
=====  ==  ========  =========  ==============  ====================  =================
4      36  61,204    7,922      1,501,422       -0.81 ns              met by 0.12 ns
5      30  65,661    8,208      1,555,034       -1.23 ns              met by 0.19 ns
6      26  68,625    8,494      1,594,995       -1.09 ns              met by 0.18 ns
7      23  73,223    8,780      1,650,221       -1.19 ns              met by 0.11 ns
8      20  75,995    9,066      1,689,900       -0.93 ns              met by 0.20 ns
=====  ==  ========  =========  ==============  ====================  =================

Cells include the ten macros, and the area includes their 622,000 um2. Each
lane adds about 3,600 cells. No lane count comes near the planned 31,000
instances, so the default is set to the nearest, ``LANES`` = 4, which is
also the only count under the 62,000 cells of the sign-off limits.

2 Cause
=======

The fixed part of the block is about 47,000 cells against the 13,700 that
were planned. Units synthesized alone at ``LANES`` = 6 give the split: the
lane pool 30,100 cells (six lanes of about 2,700, four branch windows and
tap updates of about 2,500 each, and 2,600 of operand selection and product
routing), the combiner 14,300 and the derotator 8,100. A lane holds four
16x8 real multipliers split into nibble halves, as planned, so the excess
lies outside the lanes.

3 Open points
=============

The worst slack with ideal clocks and fan-out wires, before any repair, is
negative at every lane count. At ``LANES`` = 4 the worst paths are the
combiner's weighted sum (-0.81 ns), the lane product routing into the
filter accumulators (-0.79 ns) and the first multiplier stage of a lane
(-0.79 ns). The synthesis tool's layout estimate meets the clock at every
count, and only the layout flow can decide. The counts come before scan
insertion, clock tree and hold buffers.
