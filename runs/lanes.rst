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
4      36  61,181    7,922      1,501,475       -0.98 ns              met by 0.11 ns
5      30  65,939    8,208      1,557,350       -0.98 ns              met by 0.14 ns
6      26  68,541    8,494      1,594,584       -1.08 ns              met by 0.09 ns
7      23  73,336    8,780      1,653,343       -1.15 ns              met by 0.13 ns
8      20  76,100    9,066      1,690,714       -1.01 ns              met by 0.08 ns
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
negative at every lane count. At ``LANES`` = 4, 11 of the 20 worst paths
end in the combiner's branch error registers (-0.98 ns) and 9 in the lane
pool, in the product routing into the filter accumulators and in the first
multiplier stage of a lane. The synthesis tool's layout estimate meets the clock at every
count, and only the layout flow can decide. The counts come before scan
insertion, clock tree and hold buffers.
