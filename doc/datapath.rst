.. ============================================================================
.. datapath.rst          Ganga-EQ datapath pipelines and timing
.. ============================================================================

==================
Ganga-EQ datapath
==================

1 Design
========

The datapath of ``ganga_eq`` takes each beat from the pin registers into a
raw-beat queue, derotates its four samples one a cycle through a shared sine
table and complex multiplier, writes them into the history memories and
runs one symbol period per symbol in the lane pool. The burst sequencer
loads and writes back the remote's state on the tap memories around each
run. All counts below are in ``clk`` cycles and were measured in the smoke
test at every lane count from 4 to 8. Two lane counts are built as grades,
``LANES`` = 4 with T = 36 and ``LANES`` = 6 with T = 26 (Ganga-EQ
specification, Section 1).

Every memory read is issued from a port register, reaches the macro in the
next cycle and shows at the wrapper's capture register two cycles after
that. A read requested in cycle R is therefore used from cycle R + 3, and
the capture register feeds logic only in that cycle.

2 Derotator
===========

A beat leaves the queue only when its loop updates are applied, its burst
is loaded and the history write buffer of every branch has room. The
four NCO states sit in a ring of four registers that moves by one entry per
step, so the branch at the head is served by one set of adders. A beat
takes four steps and a loop update five, the first of which forms the
shifted terms of branch 0. Table 1 gives the stages of one sample.

Table 1. Derotator stages of branch b, counted from the start of the beat

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
b      Head phase to the table index, phase advanced by f[39:16]
b + 1  Sine and cosine registered with the sample
b + 2  Both rotation sums registered, two products each
b + 3  Rounding and saturation to +-127 registered
b + 4  Sample in the branch's history write buffer
=====  ===========================================================

The frequency of a loop update is finished one step after the drift and
phase, in the next entry of the ring, to keep the 25-bit and 41-bit sums in
separate cycles. The phase errors wait in a queue of four entries, which is
the most that can be pending, because symbol n + 4 needs the sample before
which update n is applied.

3 Lane pool
===========

3.1 Period
----------

A period of symbol n starts when sample 2n + 1 + dmax is written on every
branch, the previous period has ended and e_b(n - 2) has arrived. Table 2
gives the uses of each history and tap port in a period.

Table 2. Port accesses of one branch in a period

==================  ===========  ==========================================
Access              Port         Request cycles
==================  ===========  ==========================================
Head reads          History      0 and 1, for s[p] and s[p-1]
Window reads        History      2 to P + 1, s[p-4-k] with slot k
Sample writes       History      any cycle without a read
Tap reads           Tap, A       2 to P + 1, W[k] with slot k
Tap writes          Tap, B       nine cycles after the read of W[k]
==================  ===========  ==========================================

P is ceil(128 / ``LANES``). In product cycle c, lane l performs operation
c ``LANES`` + l, whose slot is half of it. The even operation of a slot is
the update product and the odd one the filter product, and a slot is issued
in the cycle of its even operation. At ``LANES`` = 8 only cycles 18 and 19
are left for writes, and a write requested in one of them counts as written
for a period that starts in the next cycle.

The first period of a burst is preceded by two head reads of s[p-2] and
s[p-3], since no earlier period has read them. Samples before the burst's
first sample are read as zero after the capture register.

3.2 Lane and branch pipeline
----------------------------

Table 3 gives the stages of a slot issued in cycle R.

Table 3. Slot pipeline

=======  ==========================================================
Cycle    Stage
=======  ==========================================================
R        Port requests formed
R + 1    Port registers at the macros
R + 3    Capture registers hold W[k] and s[p-4-k]
R + 4    Branch read registers, operand selection for every lane
R + 5    Lane operand registers
R + 6    Four real products
R + 7    Complex product
R + 8    Filter sum in the accumulator, or the update step D
R + 9    Port B register with the saturated new tap
=======  ==========================================================

A filter product in lane 0 belongs to a slot issued one cycle earlier, so
its tap is taken from the read register delayed by one cycle and its sample
one place further down the tail window.

3.3 Error operand
-----------------

Each branch keeps two staging registers, written by the parity of the
symbol index, and an operand register that the update products read. The
operand register is loaded from the staging register of symbol n - 2 in
cycle 3 of period n, which lies after the last operand load of period
n - 1 (cycle T + 1 of that period) and before the first of period n (cycle
6). With periods back to back, the copy for e_b(n) falls 2T + 3 cycles after
the start of period n, which is cycle 75 at four lanes and cycle 55 at six.
Two staging registers are needed because period n + 2 can wait for samples
long enough for e_b(n + 1) to arrive first.

4 Decision loop
===============

The loop runs from the product register of the last filter product of
symbol n, which is slot 63, to e_b(n) in the staging registers and
phi_b(n) in the derotator's phase queue. Table 4 gives its stages.

Table 4. Decision loop

===========================================  ======
Stage                                        Cycles
===========================================  ======
Last product to z_b(n) registered            1
Combiner, z_valid to err_valid               7
Error into the staging and phase registers   1
Total                                        9
===========================================  ======

Slot 63 is issued in cycle T - 3 of its period, and its filter product is
registered in cycle T + 4. At four lanes that is cycle 40, and e_b(n) is
held in the staging registers from cycle 49. At six lanes the same steps
fall in cycles 30 and 39. The smoke test measured 9 cycles at every lane
count, within the limit of 10.

5 Burst sequencer
=================

A load starts in the cycle in which the registered strobe is seen, when the
derotator and the history buffers are empty, and issues its first read in
that cycle. Table 5 gives the steps of a warm load, of a cold load and of a
write-back, which are made on all four tap memories at once.

Table 5. Sequencer steps

==========  ======================================================  ======
Sequence    Steps                                                   Cycles
==========  ======================================================  ======
Warm load   Loop words read in steps 0 to 3, NCOs loaded in step    24
            5, weights in step 6, cached taps read in steps 4 to
            19 and written as W = 16 times the cache in 7 to 22
Cold load   NCOs cleared and weights 512 in step 0, taps written    17
            in steps 0 to 15 with W[8] = 2048
Write-back  Taps read in steps 0 to 15, rounded and written in 3    24
            to 18, loop words written in 19 to 22
==========  ======================================================  ======

The NCOs hold the remote's loop state from the seventh cycle after the
strobe at the pin, and the first beat is derotated from the eighth. The NCO registers and the combiner
weights do not change between the end of a run and the end of its
write-back, because the next burst's beats wait for its own load, so the
write-back reads them in place as the holding registers.

A held strobe is served in the cycle after the last write-back step. A
strobe that the sequencer sees in that last step is served in the same way,
so its load starts in the same cycle as that of a strobe seen one cycle later
in the idle state. A run is draining once every sample that it needs has
arrived or a strobe has closed its input. A strobe in the drain is held as in
the write-back and sets strobe_in_writeback, and only a strobe that still
ends a run sets strobe_in_run.

The sequencer takes the end of the input from a register in the derotator,
one cycle after the derotator itself sees it. That costs no cycle of the
write-back, because the derotator's idle flag follows its last beat by three
cycles, and the lanes see a closed input one cycle late as well. The register
keeps the closing strobe's count off the paths that start the write-back and
switch the tap ports.

A tap ring access and a strobe can reach the sequencer in the same idle
cycle. The access is then performed in that cycle and the load starts one
cycle later, so that the access completes first. An access in any later
cycle of the load is answered not done.

6 Guard
=======

The guard G is the shortest time from the last beat of a burst at the pin
to a strobe at the pin that finds the sequencer idle, or the run that it
ends saved ("Ganga-EQ specification", Section 5.3), at the maximum input
rate. Table 6 gives its parts.

Table 6. Guard

========================================  ========
Step                                      Cycles
========================================  ========
Last beat to symbol scheduled             13
Last period, after its start              T
Last product to last loop update          18
Write-back of taps and loop state         27
G0                                        58
========================================  ========

The first row holds the pin register, the queue, the beat of four cycles,
the rotation of branch 3 and the buffer write. The third counts from the
end of the last period: four cycles to the last product register, one to
z, seven in the combiner, one into the phase queue and five for the
update. The fourth holds four cycles for the update to end and the
rotation to drain, and 23 more to the last of the 24 write-back steps. A
strobe at the pin in that last step finds the sequencer idle, because it
is registered at the pin. The smoke test
measured G = T + 58 at every lane count, and its short bursts, whose strobes
reach the sequencer in the last five write-back steps and the first two idle
cycles, each gave all of their words.

The first row holds only while the burst's periods keep pace with its
beats. After a load that delays the first period, and beats at the rate's
highest burstiness, the periods stay behind the beats to the end of the
burst. The interface's guard of T + 45 + P0 + T/2 covers that lag
("Ganga-EQ specification", Section 2.5).
