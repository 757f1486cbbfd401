.. ============================================================================
.. plan.rst              Ganga-EQ specification
.. ============================================================================

==========================
Ganga-EQ specification
==========================

1 Design
========

Ganga-EQ is the burst equalizer and diversity combiner of a troposcatter hub
modem. Four frequency-diversity branches, each an 8+8-bit complex stream at
two samples per symbol, are derotated by their own NCO, filtered by a 16-tap
half-symbol-spaced equalizer and combined by maximal ratio. The taps adapt by
decision-directed LMS, or against a reference during training. Each remote
terminal's taps and loop state are cached on chip, loaded when its burst
starts and written back when it ends, following "Equalizer State Caching for
Fast Data Recovery in Optically-Switched Data Center Networks" (Section II.B
for the cache, Section IV.B for half-symbol spacing and Section IV.E for
coefficient precision).

The block is one flat level, ``ganga_eq``, in IHP SG13G2 with ten SRAM
macros. The core clock ``clk`` runs at 142 MHz (7.04 ns). The register ring
runs on ``ring_clk`` at 25 MHz and the test access port on ``tck`` at
20 MHz, both asynchronous to ``clk``. Ports, registers and the TAP are given
in the Ganga-EQ interface document.

The block contains the units of Table 1.

Table 1. Units

==================  ==========  ===============================================================
Unit                Prefix      Function
==================  ==========  ===============================================================
Derotator           ``derot_``  Raw-beat queue, four NCOs with third-order loop filters, one shared sine/cosine table and complex multiplier
Lane pool           ``lane_``   ``LANES`` complex MAC lanes, slot scheduler, history and tap memory ports
Combiner            ``mrc_``    Branch weights and their update, sum, slicer, error, branch and phase errors
Burst sequencer     ``seq_``    Burst control, cache load and write-back, training and decision switch
Register ring       ``ring_``   Ring node on ``ring_clk``, its crossing and the register file
Soft-symbol output  ``sym_``    Queue control on the soft-symbol SRAM and the valid/ready port
Test                ``tap_``,   IEEE 1149.1 TAP, March controller and one comparator per macro
                    ``mbist_``
==================  ==========  ===============================================================

The block is built in two grades from the same RTL, which differ only in the
number of lanes. The design description of each grade (``lanes4`` or
``lanes6``) sets the define ``GANGA_EQ_LANES``, and the top parameter
``LANES`` takes its value. Both grades have the same outline, pins, supply
taps and clock entry, so that either fits the same slot of the chip. Nothing
at the ports or in the registers tells them apart, and ID and IDCODE read the
same in both. The chip must therefore pace its front end for the grade that
it instantiates. From release 1.5 the GRADE register (Section 12.7) gives
the lane count and T.

From release 1.6 an eight-lane derivative, ``lanes8``, is built from the same
RTL with the grade-register patch of release 1.5 and one patch of its own
(Section 2.4). It has an outline, floorplan, clock tree and layout of its
own, which Section 13 derives, and keeps the pins of the other grades on the
same edges in the same order.

Table 1a gives the figures of each grade. T is the symbol period of Section
2.1, the guard G is that of Section 5.3, and the token interval is the input
rate of Section 2.1 of the interface document. The raw-beat queue's figures
are those of Section 2.5 for the RTL that each grade is built from. The decision loop of Section
2.3 is counted from the product register of the last filter product to the
staging register that holds e_b(n), and its limit is 10 cycles at every
grade. Cycles of period n count from its start, with periods back to back.

Table 1a. Grades

=======================================  ======================  ======================  ======================
Figure                                   ``lanes4``              ``lanes6``              ``lanes8``
=======================================  ======================  ======================  ======================
``LANES``                                4                       6                       8
Symbol period T                          36 cycles               26 cycles               20 cycles
Symbol rate at the maximum input rate    3.95 Msymbol/s          5.46 Msymbol/s          7.10 Msymbol/s
Last filter product registered           cycle 40 of period n    cycle 30 of period n    cycle 24 of period n
e_b(n) held in the staging registers     from cycle 49           from cycle 39           from cycle 33
Decision loop                            9 cycles                9 cycles                9 cycles
Error copied into the operand register   cycle 3 of period n+2   cycle 3 of period n+2   cycle 3 of period n+2
Input token interval T/2                 18 cycles (126.72 ns)   13 cycles (91.52 ns)    10 cycles (70.40 ns)
Guard G = T + 58, paced burst            94 cycles (661.76 ns)   84 cycles (591.36 ns)   78 cycles (549.12 ns)
Raw-beat queue, idle strobe              4 of 4 (margin 0)       4 of 4 (margin 0)       3 of 4 (margin 1)
Beats lost, strobe at G (Section 2.5)    2                       3                       2
Guard of the interface, Section 2.5      132 cycles (929.28 ns)  117 cycles (823.68 ns)  102 cycles (718.08 ns)
=======================================  ======================  ======================  ======================

2 Symbol schedule
=================

2.1 Period
----------

A symbol period lasts T = ceil(128 / ``LANES``) + 4 cycles. ``LANES`` is a
parameter from 4 to 8, which gives T from 20 to 36 cycles. In one period the
lanes perform 128 complex multiplications, which belong to 64 slots. Slot
(b, k) serves branch b and tap k. It reads tap W[b][k] once, forms the filter
product F = W[b][k] x_n[k] of the current symbol n, forms the update
U = e_b(n-2) conj(x_(n-2)[k]), and writes the updated tap. Each lane performs
one complex multiplication per cycle, so 128 / ``LANES`` cycles carry the
products, and four more drain the lane pipeline. Slots are issued
branch-interleaved (b = slot mod 4), so every SRAM sees at most one access
per port per cycle.

A period starts as soon as its symbol's samples are in history and the
previous period has ended. At the maximum input rate periods follow each
other without a gap, and the block delivers one soft symbol every T cycles.

2.2 Windows
-----------

The samples of branch b in a burst are numbered s_b[i], i = 0, 1, 2, and so
on, from the first sample of the burst (Section 5.2). Every branch has a
deskew d_b of 0 to 31 samples, and the burst uses dmax, the largest of the
four. The read point of symbol n on branch b is p = 2n + 1 + d_b, and

- the filter window is x_n[k] = s_b[p - k], for k = 0 to 15, and
- the update window is x_(n-2)[k] = s_b[p - 4 - k].

A sample with a negative index reads as zero, so the first symbols of a
burst never see words of an earlier burst or unwritten words. Symbol n can be
scheduled once sample 2n + 1 + dmax has been written to history on every
branch.

Each branch keeps a four-sample head register at its own read point. Every
period it reads the two new samples s[p] and s[p-1] and shifts the previous
pair down to s[p-2] and s[p-3]. Before the first period of a burst two
priming reads fill s[p-2] and s[p-3] of symbol 0, which no earlier period
has read. It then reads s[p-4] to s[p-19] once, and each
of these reads serves U(k) and, four slots later, F(k+4). A period therefore
makes 18 reads and 2 writes on each history SRAM, which fits T for every
``LANES`` from 4 to 8. At ``LANES`` = 8 the history port is busy in every
cycle, so two write cycles are reserved per period and each branch buffers
two derotated samples until then.

2.3 Decision loop
-----------------

The LMS update uses the error of symbol n-2. The branch error e_b(n) reaches a
staging register beside every lane, and the phase error reaches every NCO
loop filter, at most 10 cycles after the last tap product of symbol n. The
staged error is copied into the lanes' operand register in cycle 3 of period
n+2 and at no other time, because period n+1 still needs e_b(n-1) and the
last update operands of period n+1 load as late as its cycle T+1. Two staging
registers, chosen by the parity of n, hold e_b(n) and e_b(n+1), because
period n+2 can wait for samples while e_b(n+1) arrives.

2.4 Schedule at eight lanes
---------------------------

At ``LANES`` = 8 the period is T = 20 cycles. Each product cycle issues four
slots, one per branch, in lanes 2b (update product) and 2b+1 (filter
product) for branch b, so every branch reads one history word and one tap in
each of cycles 2 to 17 and a slot never spans two cycles. Cycles in this
section are the scheduler's, counted from cycle 0 of period n, and an access
is given in the cycle in which it is requested. The port register holds it
in the next cycle.

Table 1b gives the use of each history port.

Table 1b. History port of one branch at T = 20

==========  ================================================================
Cycles      Use
==========  ================================================================
0           Head read of s[p]
1           Head read of s[p-1]
2 to 17     Window read of s[p-4-k] for tap k = c - 2
18 and 19   Write of the oldest buffered sample, if any
==========  ================================================================

The two priming reads of s[p-2] and s[p-3] take the two cycles ahead of
cycle 0 of the first period of a burst. Outside periods the port takes a
write in any cycle without a read.

While periods run back to back the port is free for writes in cycles 18 and
19 alone. These two writes match the two samples that a symbol brings at the
maximum input rate, so history keeps pace with the input but never gains on
it. Each branch buffers two derotated samples, and the derotator reserves
both places before it starts a beat and waits while neither is free. During
a run it therefore derotates at most two beats a period, and a backlog of
beats that were queued when the first period started is not worked off while
the input keeps its maximum rate. A
write in cycle 19 counts as written for a period that starts in the next
cycle, because it reaches the macro one cycle before that period's first
head read does.

Table 1c gives the use of each tap memory's ports in the same period.

Table 1c. Tap memory ports of one branch at T = 20

=======  ===================================================  ==========================
Port     Use                                                  Cycles
=======  ===================================================  ==========================
A        Read of W[k] for tap k = c - 2                       2 to 17
B        Write of the updated W[k], eight cycles after its    10 to 19, and 0 to 5 of
         read                                                 period n+1
=======  ===================================================  ==========================

The lanes' operand registers load in cycles 6 to 21, four cycles after each
issue. With periods back to back, port A is idle in cycles 0, 1, 18 and 19
and port B in cycles 6 to 9. Each updated tap is written twelve cycles
before period n+1 reads it, and no cycle reads and writes the same word. The
lanes own the tap ports only while ``run`` is high, and not in the cycle in
which a write-back or a save starts, so the sequencer's load, save and
write-back never share a cycle with them. A run that a beat resumes after a
save owns them again.

Table 1d follows the decision loop of symbol n and the copy of its error.

Table 1d. Decision loop and error operand at T = 20

=====================================================  ==========================
Step                                                   Cycle of period n
=====================================================  ==========================
Slot 63 issued                                         17
Last filter product registered                         24 (cycle 4 of n+1)
z_b(n) registered, ``z_valid``                         25
Branch and phase errors out of the combiner            32
e_b(n) held in the staging registers                   33 (cycle 13 of n+1)
Last update operands of period n+1 loaded              41 (cycle 1 of n+2)
e_b(n) copied into the operand register                43 (cycle 3 of n+2)
First update operands of period n+2 loaded             46 (cycle 6 of n+2)
=====================================================  ==========================

The decision loop takes 9 cycles, from cycle 24 to cycle 33, within the
limit of 10. Its length does not depend on ``LANES``, so e_b(n) is staged in
cycle 13 of period n+1 at every grade. An update delay of one symbol would
need e_b(n-1) by cycle 3 of period n, ten cycles before it is staged, at any
T. With the delay of two symbols, e_b(n) is staged T - 10 = 10 cycles before
its copy. e_b(n+2), which takes the same staging register, arrives in cycle
13 of period n+3, a whole period after that copy. The phase error
enters the derotator's phase queue in cycle 33 as well, and its loop update
is applied before the derotator takes sample 2n + 9 + dmax.

Table 1e gives the sequencer's steps around a burst, counted from the
cycle t in which the load starts, and the end of a run, counted from cycle
19 of its last period.

Table 1e. Load and write-back around a burst at T = 20

=================================================  =============  =============
Event                                              Warm load      Cold load
=================================================  =============  =============
NCOs and combiner weights loaded                   t+5, t+6       t
Beats derotated from                               t+6            t+1
``run`` high, taps owned by the lanes              t+24           t+17
First priming read, at the earliest                t+25           t+18
Write-back starts, after the last loop update      23 cycles      23 cycles
Write-back ends, the sequencer idle                46 cycles      46 cycles
=================================================  =============  =============

The write-back starts once the ten drain cycles after the last period have
passed and the last loop update is applied, and it takes 24 steps. The
minimum guard is G = T + 58 = 78 cycles (549.12 ns), as in Table 6.

``run`` is low in the cycle in which a load starts and in at least the 16
cycles after it. It rises in the cycle after the load's last step, t+17 for
a cold load and t+24 for a warm one, and a strobe that cancels a load starts
the count again from the new load.

The eight-lane RTL differs from the release RTL in one register of the
sequencer. A cold load sets the NCOs in its first step, but the release RTL
cleared the flag that releases the beats in that same cycle, because the
load's start took priority, so the beats of a cold burst waited for all 17
steps and the first left the raw-beat queue 21 cycles after the load
started. The input rate of the Ganga-EQ interface document (Section 2.1,
Table 2) admits 2 + ceil(44/T) beats in the 22 cycles up to that first pop.
That is 4 at T = 26 and T = 36, which the queue holds, but 5 at T = 20, and
the fifth beat meets a full queue in the cycle of the pop and is dropped. A
strobe held through a write-back adds the beats of its burst that are
already queued when the load starts. The eight-lane RTL lets the cold load's
NCO load take priority over the clear, so the beats are derotated from t+1,
within the 8 cycles of the load that the interface document allows, and the
first leaves the queue at t+5. The released grades keep the release RTL.

2.5 Raw-beat queue at a load
----------------------------

The raw-beat queue holds four beats. The derotator takes the head beat in a
cycle in which it is idle and frees its entry four cycles later, so it
empties one entry every 5 cycles while no loop update or full history buffer
holds it. A beat that finds four entries is dropped, even in the cycle of a
pop, and sets ``input_overrun``. Cycles in this section are those in which a
beat or strobe reaches the queue. S is the cycle of a strobe, t the cycle in
which its load starts, and D = t - S the time for which the strobe is held.
Beats of a burst are numbered from 0.

Table 1f gives the cycle of a load's first pop, which bounds the beats that
the queue must hold.

Table 1f. First pop after the load starts

=====================  =============================  =============================
Load                   Release RTL (``lanes4``,       Eight-lane RTL (``lanes8``)
                       ``lanes6``)
=====================  =============================  =============================
Cold                   t+21, beats held until t+17    t+5, beats from t+1
Warm                   t+10, beats from t+6           t+10, beats from t+6
=====================  =============================  =============================

The rate of Table 2 of the interface document is a token bucket of two
tokens with one token every T/2 cycles. With the bucket full at the strobe
and the next token in S+1, beats arrive in S, S+1 and S+3 and then in
S+1+kT/2 for k = 1, 2 and so on, and no phase of the bucket brings more. Up
to and including cycle S+k the queue then receives N(k) = 3 + floor((k - 1) /
(T/2)) beats, for k of 3 or more, and the fifth beat arrives in S+1+T. A load
whose first pop falls in t+r keeps every beat if D + r is at most T, and
otherwise loses N(D + r) - 4 beats, the first of them beat 4.

A strobe that finds the sequencer idle is not held (D = 0). The release cold
load (r = 21) then fills the queue with beat 3, in S+14 at T = 26 and in
S+19 at T = 36, and holds four entries until the first pop in S+21, so the
margin is 0 beats at both grades. One beat more than the rate allows, in
S+2, is lost as beat 4. The eight-lane RTL pops in S+5 after a cold load and
in S+10 after a warm one, and holds at most three entries, a margin of 1 beat.

A strobe that finds the run draining or the write-back running is held until
the write-back ends (Section 5.3), and the beats of its burst wait in the
queue behind it. The write-back ends T + 45 cycles after the last period
starts, as in Table 1e, and the held load starts in the next cycle. For a
strobe at exactly G = T + 58 after the previous burst's last beat this gives
D = P - 12, where P is the time from that last beat to the start of the last
period. Table 6 takes P as 13 cycles, which gives D of 0 or 1.

P is longer after a burst whose beats come at the rate's highest
burstiness. Its first period starts P0 cycles after its load, with P0 = 33
for the release cold load (the second beat is popped at t+26 and written on
every branch at t+30, and two priming reads follow), 20 for the eight-lane
cold load and 27 for a warm load, where ``run`` rises at t+17 and t+24. The
periods then follow back to back, because the input brings two samples a
period and the schedule never gains on it. With deskew 0, sample 2n+1
arrives T/2 - 1 cycles ahead of its place in a schedule paced by the input,
so that P = P0 - 1 + T/2 for every burst of two symbols or more, and D = P0 +
T/2 - 13. A deskew delays the last needed beat more than the last period, so
deskew 0 is the worst. Beats exactly T/2 apart give P = max(13, P0 - T/2),
which is still D = 8 after a release cold load at T = 26.

Table 1g gives D and the beats lost for a strobe at exactly G after a burst
sent this way, for each pair of loads.

Table 1g. Strobe at G after a burst at the highest burstiness

=====================  ======================  ======================  ======================  ======================  ======================
Loads, previous and    Release RTL, T = 26     Release RTL, T = 36     Eight-lane RTL,         Eight-lane RTL,         Eight-lane RTL,
held burst                                                             T = 26                  T = 36                  T = 20
=====================  ======================  ======================  ======================  ======================  ======================
Cold, cold             D = 33, beats 4 to 6    D = 38, beats 4 and 5   D = 20, none            D = 25, none            D = 17, beat 4
Cold, warm             D = 33, beats 4 and 5   D = 38, beat 4          D = 20, beat 4          D = 25, none            D = 17, beat 4
Warm, cold             D = 27, beats 4 and 5   D = 32, beat 4          D = 27, beat 4          D = 32, beat 4          D = 24, beat 4
Warm, warm             D = 27, beat 4          D = 32, beat 4          D = 27, beat 4          D = 32, beat 4          D = 24, beats 4 and 5
=====================  ======================  ======================  ======================  ======================  ======================

Table 1h follows the worst case of the released grades, a cold burst held
behind a cold one, cycle by cycle. The queue is full from beat 3 to the
first pop, and every beat in between is lost.

Table 1h. Held cold burst behind a cold burst, release RTL

=============================================  ======================  ======================
Event                                          T = 26                  T = 36
=============================================  ======================  ======================
Strobe and beat 0, 1 entry                     S                       S
Beat 1, 2 entries                              S+1                     S+1
Beat 2, 3 entries                              S+3                     S+3
Beat 3, queue full                             S+14                    S+19
Beat 4 lost                                    S+27                    S+37
Previous write-back ends                       S+32                    S+37
Load starts                                    S+33 (t)                S+38 (t)
Beat 5 lost                                    S+40                    S+55
Beats released                                 S+50 (t+17)             S+55 (t+17)
Beat 6                                         S+53, lost              S+73, 2 entries
First pop                                      S+54 (t+21)             S+59 (t+21)
Queue below four entries                       from S+55               from S+60
=============================================  ======================  ======================

A strobe at exactly G after a burst at the rate's highest burstiness
therefore overfills the queue in both released grades. The timing is inside
the rules of the interface document (Section 2.1) and of Section 5.3, and it
loses up to three beats at T = 26 and two at T = 36, with ``input_overrun``
and ``strobe_in_writeback`` set. At T = 26 a cold burst with its beats
exactly T/2 apart already gives D = 8, and beat 4 of a cold burst strobed at
G behind it is lost. The eight-lane cold load shortens P0 but does not
remove the loss. With it one beat is still lost at T = 26 where either load
is warm and at T = 36 where the previous one is, and one or two beats at
T = 20 with any loads. The hold also adds to the next burst's P, so in a
train of bursts each strobed at G the hold grows from burst to burst. In a
train of cold bursts with the eight-lane cold load the second and third
strobes are held 20 and 40 cycles at T = 26 (25 and 50 at T = 36), and the
third burst loses beats 4 and 5.

A strobe finds the sequencer idle, or the run that it ends saved, after
every burst only with a guard of at least T + 45 + P0 + T/2 cycles, with the
largest P0 of the RTL: 117 cycles at T = 26 and 132 at T = 36 with the
release cold load, and 111, 126 and 102 cycles at T = 26, 36 and 20 with the
eight-lane cold load. No metal change of the cold load can remove the loss
at G, since it remains with warm loads and in the eight-lane RTL. The
interface document (Section 2.2) therefore makes this guard a rule that the
front end keeps, 132 cycles in ``lanes4``, 117 in ``lanes6`` and 102 in
``lanes8``. The release cold load lengthens it by 6 cycles in the released
grades.

With that guard every strobe that follows a burst, complete or cut short,
finds the sequencer idle or the run saved and is not held, and the worst
occupancy is that of an idle strobe: 4 of 4 entries at T = 26 and T = 36, a
margin of 0 beats, and 3 of 4 at T = 20, a margin of 1 beat. The model was
swept over the other strobe timings that the rule admits, and the release
RTL was run at points of each sweep with the same occupancy. A strobe in
any cycle of a load cancels it, and the new load starts at once, or up to 9
cycles later where the derotator has taken, or takes in that cycle, a beat
of the cancelled burst. The queue then holds 2 or 3 entries and loses
nothing. A strobe that replaces a held strobe can only come earlier than
the guard, and lost at most 2 beats at T = 26 and 1 at T = 36, fewer than
the single strobe at G.

The cases ``limits_lanes4``, ``limits_lanes6`` and ``limits_lanes8`` drive
each grade to these limits. A cold burst strobed from idle at the rate's
highest burstiness reaches the worst occupancy, and the same burst with one
beat more than the rate allows, a third beat in consecutive cycles, loses
beat 4 with ``input_overrun`` set where the margin is 0. A burst strobed at
G behind a burst of the same kind loses the beats of Table 1g, and one
strobed at the interface's guard behind it finds the sequencer idle and
loses none.

3 Arithmetic
============

3.1 Conventions
---------------

All values are two's complement unless they are called unsigned. A right
shift of a signed value (written >>>) is arithmetic. sat_N(v) limits v to the
range of an N-bit signed value, and sat127(v) to -127 to 127. A complex value
is written with its I and Q parts, and every complex product below expands
into its four real products at full precision before the rounding that
follows it. The formats of Table 2 hold throughout.

Table 2. Formats

==============================  =========================  ==========================
Quantity                        Format                     Value of one LSB
==============================  =========================  ==========================
Input and derotated sample      8+8 bits, Q0.7             2^-7
Working tap W                   16+16 bits, Q4.11          2^-11
Cached tap                      12+12 bits                 2^-7
Branch output z_b, output y     16+16 bits, Q4.11          2^-11
Decision d                      16+16 bits, Q4.11          2^-11
Error e, branch error e_b       12+12 bits, Q0.11          2^-11
Phase error phi_b               12 bits, Q0.11             2^-11
Combiner weight c_b             12 bits unsigned, Q1.11    2^-11
Soft symbol                     12+12 bits, Q2.9           2^-9
NCO phase theta                 24 bits unsigned           2^-24 turn
NCO frequency f                 40 bits                    2^-40 turn per sample
NCO drift r                     24 bits                    2^-40 turn per sample per symbol
==============================  =========================  ==========================

3.2 Derotator
-------------

Sample i of branch b, with input x = (xi, xq), is rotated by the NCO phase
theta_b as it stands before that sample:

- k = theta_b[23:14], a 10-bit table index,
- c = SIN((k + 256) mod 1024) and s = SIN(k),
- vi = sat127((xi c + xq s + 256) >>> 9),
- vq = sat127((xq c - xi s + 256) >>> 9),

and (vi, vq) is written to history. The table is defined on the first
quadrant by Q[m] = floor(511 sin(2 pi m / 1024) + 0.5) for m = 0 to 256, and
SIN(k) is Q[m] for quadrant 0, Q[256 - m] for quadrant 1, -Q[m] for quadrant 2
and -Q[256 - m] for quadrant 3, with the quadrant k[9:8] and m = k[7:0].
After the sample, theta_b = (theta_b + f_b[39:16]) mod 2^24.

3.3 Loop filter
---------------

The phase error phi_b(n) of symbol n updates the loop of branch b once, in
this order:

- r_b = sat_24(r_b + ((phi_b(n) 2^12) >>> gain_drift)),
- f_b = sat_40(f_b + r_b + ((phi_b(n) 2^28) >>> gain_freq)),
- theta_b = (theta_b + ((phi_b(n) 2^12) >>> gain_phase)) mod 2^24,

with r_b sign-extended to 40 bits in the second step and the third step's
shifted term taken modulo 2^24. The update of symbol n takes effect
immediately before sample j_n = 2n + 9 + dmax of the burst is derotated, on
all four branches. A beat whose sample would need an update that has not yet
been computed waits in the raw-beat queue, so the derotated samples do not
depend on when the phase error arrives. Updates whose j_n lies beyond the
burst's last sample are applied in order after it, before the loop state is
written back.

The centre tap of symbol m on branch b sees sample 2m - 7 + d_b, so an update
reaches the symbols of branch b after a loop delay of 8 + (dmax - d_b) / 2
symbols. Every branch shares the loop gains, so they must suit the largest
delay, 8 + (dmax - min d_b) / 2. Table 2a gives the smallest gain_phase shift
at which a first-order loop with that delay stays stable, from the bound
K < 2 sin(pi / (4d + 2)) with K = (pi / 2) 2^-gain_phase at the nominal QPSK
level.

Table 2a. Phase gain against loop delay

==================  =====================
Largest delay d     Smallest gain_phase
==================  =====================
8 to 15             4
16 to 24            5
==================  =====================

3.4 Equalizer
-------------

With W^(n) the taps used by symbol n:

- z_b(n) = sat_16((sum over k of W^(n)[k] x_n[k] + 64) >>> 7), on I and Q,
- W^(n+1)[k] = sat_16(W^(n)[k] + D[k]), on I and Q, where
- D[k] = (e_b(n-2) conj(x_(n-2)[k]) + 2^(6+mu)) >>> (7 + mu), on I and Q,

and e_b(-1) = e_b(-2) = 0, so D is zero for the first two symbols of a
burst. The taps written back after a burst of N symbols are W^(N), so the
errors of the last two symbols do not reach the taps.

3.5 Combiner
------------

For symbol n, with weights c_b(n):

- y(n) = sat_16((sum over b of c_b(n) z_b(n) + 2^10) >>> 11), on I and Q,
- d(n) is the training reference of symbol n for n < train_len, and the
  slicer's decision otherwise,
- e(n) = sat_12(d(n) - y(n)), on I and Q,
- e_b(n) = sat_12((c_b(n) e(n) + 2^10) >>> 11), on I and Q,
- phi_b(n) = sat_12((z_bq dI - z_bi dQ + 2^10) >>> 11), which is the
  imaginary part of z_b(n) conj(d(n)),
- c_b(n+1) = min(4095, max(0, c_b(n) + ((e_i z_bi + e_q z_bq
  + 2^(10+muc)) >>> (11 + muc)))).

The training reference of symbol n is word n of ``u_train``, I in bits 15 to 8
and Q in bits 7 to 0, each Q0.7, and enters d(n) multiplied by 16. The slicer
decides I and Q apart. QPSK gives +1024 for y >= 0 and -1024 otherwise.
16-QAM gives -1536 below -1024, -512 from -1024 to -1, +512 from 0 to 1023 and
+1536 from 1024 up.

3.6 Soft symbol
---------------

The soft symbol is sat_12((y(n) + 2) >>> 2) on I and Q, in Q2.9. It goes to
the output queue with the flags of Table 3 of the interface document. The
training flag is n < train_len, first is n = 0 and last is n = burst_len - 1.
A burst that a strobe ends early has no last word, because its end is known
only when that strobe arrives.

4 Memories
==========

The ten macros are listed in Table 3. Each is reached through a wrapper,
``sram_1p_256x16`` or ``sram_2p_256x32``, which ties A_DLY and B_DLY high and
the functional bit masks high, ties the data and write enable of a port used
only for reads, and holds the read-capture register at the macro's pins. A
read issued in cycle t gives its data in cycle t+2.

Table 3. Macros

==================  ================================  ===================================================
Instance            Macro                             Content
==================  ================================  ===================================================
``u_hist0`` to 3    RM_IHPSG13_1P_256x16_c2_bm_bist   Sample history of one branch, 256 derotated samples
``u_tapm0`` to 3    RM_IHPSG13_2P_256x32_c2_bm_bist   Working taps, cached taps and loop state of one branch
``u_train``         RM_IHPSG13_1P_256x16_c2_bm_bist   Training references, written over the ring
``u_soft``          RM_IHPSG13_2P_256x32_c2_bm_bist   Soft-symbol queue, written on port A and read on port B
==================  ================================  ===================================================

The words of a tap memory are laid out as in Table 4, for remote m from 0
to 11. A cached tap is sat_12((W + 8) >>> 4) of the working tap, and a load
gives W = 16 times the cached value.

Table 4. Tap memory words

============  ==========================================  ==========================
Word          Bits                                        Content
============  ==========================================  ==========================
k             31:16 W_I, 15:0 W_Q                          Working tap k, 0 to 15
16+16m+k      23:12 cached W_I, 11:0 cached W_Q            Cached tap k of remote m
208+4m        31:0 f[39:8]                                 Loop state of remote m
209+4m        31:24 f[7:0], 23:0 r                         Loop state
210+4m        23:0 theta                                   Loop state
211+4m        11:0 c_b                                     Combiner weight of this branch
============  ==========================================  ==========================

Unnamed bits are written as zero. The cold state, which a remote without a
valid cache loads, has the centre tap W[8] = 1.0 (I = 2048, Q = 0), every
other tap at zero, theta, f and r at zero and c_b = 0.25 (512).

5 Burst sequencing
==================

5.1 Normal operation
--------------------

A burst starts with an accepted strobe (Section 5.3). The sequencer samples
the burst fields of the registers, loads the remote's loop state into the NCOs
and the combiner, then its cached taps into the working words, or the cold
state if the remote's valid flag is clear. Beats of the burst wait in the
raw-beat queue until the loop state is loaded. The burst then runs train_len
symbols against the training references and decides the rest itself, up to
burst_len symbols. After its last symbol the working taps, rounded to 12 bits, and the loop
state are written back, after which the remote's valid flag is set. The NCO
state and the combiner weights do not change during the write-back, so it
reads them in place.

A load starts only while the lanes are idle. The sequencer starts one only
in its idle, load and saved states, where ``run`` is low. It leaves a run
for the write-back only in a cycle in which the lane pool reports done,
which the pool sets after the last period and its ten drain cycles. It
leaves a run for a save (Section 5.3) only once no period can start and
the loop update of every period that has run is applied, which is later
than the drain of its last period. No period opens while ``run`` is low, so every load finds
the schedule idle with no drain left, also after a core reset.

5.2 First and last samples
--------------------------

The first sample of a burst is the first beat in the cycle of its strobe or
after it. A burst of burst_len = N symbols needs samples 0 to 2N - 1 + dmax.
Beats after that, and beats while no burst is open, are discarded. A burst
that a strobe ends early derotates and keeps every beat that came before that
strobe, each advancing its NCO phase, and its symbol count N is the number of
symbols whose samples all came. Its taps and loop state are written back as
in Section 5.1. The beats of a burst whose load is cancelled, or whose pending
strobe is replaced, are discarded.

5.3 Strobes
-----------

The sequencer holds one pending strobe. The outcome of a strobe depends on
the state in which it arrives, as in Table 5. The rows are taken in the order
refused, ID above 11, another strobe pending, then the state, and the first
that applies gives the strobe's outcome and its one flag. A ring access that
has been handed to the sequencer completes before a strobe in the same cycle
starts a load.

Table 5. Strobes

==============================  =======================================================  ======================
State                           Outcome                                                  Flag
==============================  =======================================================  ======================
Idle, valid ID                  Load starts                                              none
Load                            The load is cancelled without write-back, a new load     strobe_in_load
                                starts
Run                             The run ends: its remaining symbols finish, the          strobe_in_run
                                write-back follows, then the new load
Drain or write-back             Pending until the write-back ends, then the load         strobe_in_writeback
Save of a quiet run             Pending until the save ends, then the load               strobe_in_run
Saved run                       Load starts                                              strobe_in_run
Any, another strobe pending     The newer strobe replaces the pending one                strobe_replaced
ID above 11                     Drops a pending strobe, ends a run with its write-back   invalid_id
                                or cancels a load, then idle until the next valid
                                strobe
Disabled, MBIST or reload set   Refused, nothing else changes                            strobe_refused
==============================  =======================================================  ======================

A run whose input is open but has had no beat for 32 cycles, with every
beat derotated and no loop update due, is quiet. From then on its
remaining loop updates are applied as their phase errors arrive, as after
the last sample of a burst, although their samples have not come. Once
the last is applied and no period can start, the run is saved: its state
is written back as at the end of a burst, so the strobe that ends it need
not wait. A beat of the same burst, while the run is quiet, during the save
or after it, returns the NCOs and the update count to their state at the
quiet decision and moves the phase-error queue's read point back to where
it was then, so errors queued since stay. The run goes on at once with the
same symbols. A beat during the save stops it, and the remote's valid
flag, cleared when the save started, stays clear until the run's own
write-back. The derotator sees a beat in the cycle in which it enters the
raw-beat queue, one cycle before the sequencer sees a strobe that follows
it at the pins, so such a strobe is held as a strobe in the run.

A strobe ends a run only at its own position in the sample stream, so the
symbols of the old burst and their write-back are the same whether the
strobe arrives in the run or after it. The guard G = T + G0, with G0 the
fixed pipeline and write-back time of Table 6, is the shortest time from the
last beat of a burst to the next strobe at which that strobe finds the
sequencer idle, or the run that it ends saved, for a burst whose periods
keep pace with its beats. A burst whose first period waits for its load, and
whose beats came at the rate's highest burstiness, keeps its periods behind
its beats to its end, and a strobe at G is then held (Section 2.5). The
interface therefore sets the longer guard of Section 2.5. A strobe earlier
than the guard still gives the same symbols, as long as the raw-beat queue
does not overflow, and sets strobe_in_run or strobe_in_writeback.

Table 6. Guard

==============================================  ========
Step                                            Cycles
==============================================  ========
Last beat to symbol scheduled                   13
Last period, after its start                    T
Last product to last loop update                18
Write-back of taps and loop state, less the     27
strobe's pin register
G0                                              58
==============================================  ========

The steps are derived stage by stage in "Ganga-EQ datapath". G0 is the same
for every ``LANES`` from 4 to 8.

5.4 Cache consistency
---------------------

The state-cache protocol was model-checked before the sequencer was built
("Ganga-EQ state-cache rules"). It adds the rules of Table 6a.

Table 6a. Cache rules

======================================================================  =============================================
Rule                                                                    Hazard that it removes
======================================================================  =============================================
A remote's valid flag is cleared in the cycle its write-back starts     A set flag over a half-written entry
and set when the write-back ends
Every valid flag is cleared when MBIST starts and again when it ends    A valid flag over March data
A ring write to a cached tap or loop-state word of remote m clears      A valid entry that mixes two writers
valid flag m
The idle check of a ring access is made in the core cycle that          A load that starts before the ring write lands
performs it
A cancelled load discards its tap reads still in flight                 Reads of the old load written over the new one
Drain ends only when the last lane write on port B has landed           Write-back reading a tap before its last update
A run starts only after the load's last port-B write                    Lanes reading a tap before the load writes it
======================================================================  =============================================

5.5 Training references
-----------------------

Every assertion of ``rst_n`` and the end of every MBIST run set the status bit
train_reload, because the references in ``u_train`` can no longer be trusted.
While it is set, strobes are refused. Writing 1 to CONTROL.train_loaded
clears it once the references have been written again.

6 Input and output queues
=========================

The raw-beat queue holds four beats ahead of the derotator, which takes four
cycles for a beat because the four branches share one complex multiplier. It
absorbs the beats that arrive while a load, a write-back or a loop update is
awaited. A beat that finds it full is dropped and sets input_overrun. History
itself cannot overrun, because a beat is derotated only after the loop
updates that it needs, which limits how far the input can run ahead of the
schedule.

The soft-symbol queue holds 256 words in ``u_soft``. The combiner never waits
for the decoder. The drop rule and the gap flag are given in Section 3 of the
interface document.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

Table 7 lists the clocks. In test mode the ``ring_clk`` and ``tck`` domains
are clocked from ``clk`` through a test clock multiplexer, so that shift and
capture use one clock. The multiplexers' test inputs are taken from a point
of the ``clk`` tree whose latency matches their subtrees.

Table 7. Clocks

============  ==========================  ==============  ==========================================
Clock         Port                        Period          Domain
============  ==========================  ==============  ==========================================
``clk``       ``clk``, southwest corner   7.04 ns         Datapath, sequencer, memories, register file, MBIST
``ring_clk``  ``ring_clk``, south         40 ns           Ring node
``tck``       ``tck``, south              50 ns           TAP controller and its registers
============  ==========================  ==============  ==========================================

7.2 Resets
----------

Each domain has its own asynchronous reset, released through a synchronizer
in its domain. In test mode the pin drives the reset directly. Table 8 gives
what a reset of one domain alone does and its minimum length. No port accepts
a transfer while the logic behind it is in reset.

Table 8. Resets

================  ==================  ============================================================
Reset             Minimum length      Effect when asserted alone
================  ==================  ============================================================
``rst_n``         4 ``clk`` cycles    Clears the core: sequencer idle, valid flags clear,
                                      train_reload set, registers at their defaults (CONTROL.enable
                                      clear), queues empty, ``sym_valid`` low, MBIST stopped. Beats
                                      are dropped. Ring accesses are answered not done. The ring
                                      node and the TAP keep running.
``ring_rst_n``    4 ``ring_clk``      Clears the ring node. Frames inside the node are lost and
                  cycles              ``ring_out`` is idle until frames arrive again. An access
                                      already handed to the core completes there. The core keeps
                                      running.
``trst_n``        2 ``tck`` cycles    Puts the TAP in Test-Logic-Reset with IDCODE selected. A
                                      running MBIST continues. A start request that the core has
                                      not yet seen is lost.
================  ==================  ============================================================

A ring access is handed to the core on the ``clk`` edge at which the
synchronized request is first held, one cycle before ``bus_req`` rises. A
ring reset before that edge loses the access. A ring reset after it leaves
the access to be performed once in the core, with the write flag, address
and data of its frame, and the answer is dropped. Where the node has already
sent byte 0 of the answer, the rest of the frame is cut short, and the host
treats the frame as lost. Resets asserted together each act as they do alone.
``trst_n`` does not reach the ring node, and ``ring_rst_n`` reaches neither
the TAP nor MBIST.

The TAP follows the core only through the MBIST start link and the status
snapshot, which ``rst_n`` and ``trst_n`` clear and restart. An MBIST
request starts a run, and a capture of MBIST_STATUS shows the core's
status, only if ``rst_n`` and ``trst_n`` have both been high for at least
10 ``tck`` cycles (500 ns) before the Update-DR or Capture-DR edge. An
earlier request can be lost, and it never starts more than one run. An
earlier capture can show the word copied before the reset, the cleared
status 0x0000_0010 or 0. After ``rst_n`` rises, the ``clk`` side leaves
reset within three ``clk`` edges and its first snapshot reaches the copy
within four ``tck`` edges. A second round follows when the ``tck`` side
missed the reset, so the copy holds the core's status about 8 ``tck``
cycles after the release, and the rule leaves two in hand. Core resets
repeated faster than one round keep the snapshot from reaching the copy at
all, for as long as they last.

7.3 Modes
---------

Timing is signed off in the four modes of Table 9.

Table 9. Modes

===========  =======================================  ===============================================
Mode         Clocks                                   Case analysis
===========  =======================================  ===============================================
``func``     ``clk`` 7.04 ns, ``ring_clk``, ``tck``   test_mode = 0, scan_en = 0
``shift``    ``clk`` 40 ns                            test_mode = 1, scan_en = 1
``capture``  ``clk`` 7.04 ns                          test_mode = 1, scan_en = 0
``mbist``    ``clk`` 7.04 ns, ``ring_clk``, ``tck``   test_mode = 0, scan_en = 0, BIST enables at 1
===========  =======================================  ===============================================

The ring and MBIST serve only with ``test_mode`` at 0. With ``test_mode`` at
1 the test clock multiplexer gives the ring node ``clk`` in place of
``ring_clk``, and the answer deadline (five cycles after the request) passes
before the handshake ends, so a ring access can be performed and is still
answered not done. The resets in test mode must
leave no control signal unknown, and a return to ``func`` through the
reset sequence of the integration notes (Section 7) restores normal
operation.

8 Test
======

8.1 Scan
--------

Every flip-flop of the design is on one of eight scan chains, ``scan_in[i]``
to ``scan_out[i]``, balanced to within one flop and stitched in placement
order. The spare flops of Section 12 are on no chain.
A lockup latch is inserted wherever a chain changes clock domain or clock
gate, or joins flops of distant tree branches. Two flops sit on distant
branches unless their clock paths through the built tree meet within the
first three tree cells above each flop (the buffer or gate that drives it,
the cell that drives that one and the cell above). The latch is
clocked from the tree net of the flop ahead of it, or where that net has no
room under the fanout limit of 8, from the leaf net with the fewest pins
under the same parent, else under the nearest ancestor with one, up to
four tree cells up. Leaves of the tree are built with seven sinks to leave
that room. A falling-edge flop ahead of a
rising-edge one needs no latch. A synchronizer's first stage must drive its
second stage alone, so it is stitched right ahead of that second stage and
no latch follows it. Where the tree puts the two stages on distant
branches, the tree stage moves the clock pin of one onto the other's leaf
net, which has room under the tree's fanout, when both pass the same clock
gates. The layout check fails any other pair on distant branches without a
latch, this one included. The chain definition lists
each latch in its place. Clock gates take the scan enable on their test input.

8.2 MBIST
---------

The MBIST controller runs March C- on all ten macros in parallel through their
BIST ports, port A of every macro first and then port B of the five two-port
macros. It is started and read through the TAP (interface Section 5). A start
request is accepted only when CONTROL.enable is clear, the sequencer is idle,
the combiner and the soft-symbol queue are empty, the output register
included, and the core is out of reset. A request that finds the core out of
reset but one of the other conditions unmet is refused and sets
MBIST_STATUS.refused. A request made while the core is in reset, or sooner
after it than Section 7.2 allows, is dropped and sets no flag, since the
status is itself held in reset.

While MBIST runs, strobes are refused, ring memory accesses are answered not
done while the registers stay open,
``sym_valid`` stays low, and every functional and BIST memory enable is held
low for one cycle before and after each change of a BIST enable. MBIST
overwrites every macro, so at its end the cache valid flags and the
soft-symbol queue are cleared and train_reload is set. A CACHE_VALID write
that reaches the sequencer in the cycle of that clear is answered not done. A
register write in that cycle is done and counts as made during the run, so
CONTROL.train_loaded then leaves train_reload set. A ring access to
``u_train`` that reached the macro before the run holds its enables is
answered done. The run length and the TAP procedure are given in
"Ganga-EQ test and infrastructure".


9 Floorplan and budgets
=======================

9.1 Outline
-----------

The core is a 1.3:1 rectangle in which the standard cells of the four-lane
grade and the macros fill 53% at the start of placement. The synthesized
four-lane netlist holds 878,337 um2 of cells and the ten macros 621,969 um2,
so the core is 2,830,766 um2, which gives 1,918.56 by 1,474.20 um on whole
sites and rows. The six-lane grade keeps this outline (Section 1). The flow
keeps the cell area fixed, so that the outline and the supply taps stay in
place while the RTL changes. The floorplan check reports each grade's
starting utilization in this outline. A netlist that starts above 53.5% fails
it and stands as an open item of that grade's sign-off, and a lighter one is
reported beside the 53.1% of release 1.0. From release 1.3 the six-lane grade
must start at 53.0% at most (Section 11), and from release 1.4 the spare
cells of Section 12 count in the starting utilization.

The macro rows fit as Table 10 shows.

Table 10. Macro rows

=====================================  ==========  ==================================
Row                                    Width (um)  Remainder of the core width (um)
=====================================  ==========  ==================================
Two tap macros and their channel       1,445.66    472.90
Soft-symbol and training macros        979.63      938.93
=====================================  ==========  ==================================

Vertically, the north tap row, the lane band, the south tap row, the clock
channel of 80 um and the south band with ``u_train`` and ``u_soft`` take the
core's height. The history pairs stand at the west end of the lane band with
60 um between the macros of a pair, so their pins face each other across the
channel.

9.2 Timing budgets
------------------

Table 11 gives the budgets that the layout is built to.

Table 11. Budgets

==============================  ==================================================
Item                            Budget
==============================  ==================================================
Setup, slow corner              7.04 ns less 0.21 ns uncertainty and 5% derate
Hold                            50 ps uncertainty at the slow and the fast corner
Macro read                      5.4 ns access, 0.27 ns derate and 0.29 ns scan-flop
                                setup leave 0.87 ns for the wire to the capture
                                register
Clock insertion                 3.0 ns in every mode
Clock skew                      0.6 ns in every mode, macros included
Hold buffers                    under 8% of cell area
Decision loop                   10 cycles, 9 used at both grades (Section 2.3)
MBIST                           under 6,000 cycles, 5,127 used at both grades
Spare cells                     a group within 200 um of every cell, 420 um in the
                                history channels, area in the starting
                                utilization (Section 12)
==============================  ==================================================

9.3 Static IR drop
------------------

The limit is 2% of the supply on each rail at 1.25 times the higher of the
four-branch training load and scan shift. At the training workload itself
the drop may therefore reach 2% / 1.25 = 1.6%. Where scan shift draws more
power than the workload, the limit at the workload falls by the ratio of the
two powers, and the project's IR script states the limit that then applies.
The block is one flat level, so no share of the allowance goes to another
level.

10 Power
========

At the typical corner the block drew 57.89 mW in the sustained workload in
``lanes4`` and 59.86 mW in ``lanes6`` at release 1.1 (run 44). The flops took
34.67 and 35.51 mW of it, and the clock network 15.09 and 15.47 mW, so the
clock pins of registers that hold their value are where power is saved.
From release 1.2 the workload power must be at least 15% lower in each
grade, at most 49.2 mW in ``lanes4`` and 50.9 mW in ``lanes6``. From release 1.3
no grade may draw more than release 1.2's 36.64 and 38.23 mW plus 2%, at
most 37.4 mW in ``lanes4`` and 39.0 mW in ``lanes6``.

10.1 Enable census
------------------

Every register whose D input holds its value through a multiplexer has a
load enable, and the flops of one unit that share an enable and a clock form
a bank. The census counts them from the elaborated RTL of each grade and
counts, in the workload window of the testbench, the share of ``clk`` cycles
in which each enable is asserted. The expected saving of a bank is its width
times the clock-pin energy of a scan flop (21.14 fJ a cycle) times the share
of cycles that it is closed, less the clock-pin energy of one
``sg13g2_slgcp_1`` (14.55 fJ a cycle) and its output arc, at 142 MHz and a
clock slew of 0.1 ns on the kit's typical Liberty. The saving leaves out the
clock tree behind a gate, so it is a lower bound. The figures below come
from ``make enable-census`` on the RTL of release 1.1 at each grade. Table 12 gives the census
per unit in ``lanes4``. In ``lanes6`` the lanes add 572 flops, 524 of them
behind the existing lane-pool gates, and the shares are somewhat higher
because the symbol period is 26 cycles against 36, so the expected saving is
8.21 mW against 8.30 mW.

Table 12. Enable census of ``lanes4``, workload window of 19,827 ``clk`` cycles

=================  =====  =========  =========  ===========  =====  =====  ===========
Unit               Flops  No enable  Gated at   Enable,      Share  Banks  Saving (mW)
                                     1.1        bank >= 8
=================  =====  =========  =========  ===========  =====  =====  ===========
``u_combiner``     900    20         0          880          0.056  12     2.47
``u_derot``        1,173  276        393        491          0.012  10     1.43
``u_fifo``         247    18         0          229          0.030  9      0.65
``u_lanes``        4,039  506        2,840      685          0.030  25     1.94
``u_mbist``        52     20         0          8            0.000  1      0.02
``u_regfile``      220    46         0          171          0.003  7      0.50
``u_ring_node``    219    123        0          81           0.024  7      0.12
``u_seq_cache``    303    44         0          256          0.000  2      0.76
``u_seq_control``  104    1          0          99           0.081  3      0.27
``u_seq_input``    34     15         0          15           0.000  1      0.04
``u_tap``          114    15         0          89           0.124  3      0.10
Others             476    476        0          0            --     0      0.00
Total              7,881  1,560      3,233      3,004        --     80     8.30
=================  =====  =========  =========  ===========  =====  =====  ===========

"Others" are the top level's own registers, the reset synchronizers and the
read registers of the ten memory wrappers, which load every cycle. The
share is the mean over a unit's banks of 8 flops or more, weighted by
width.

10.2 Gating
-----------

Gating pays wherever a bank of 8 flops or more is closed for most cycles,
which holds for every such bank of the census. The census reads the enable
of the pending strobe registers of ``u_seq_control`` (8 flops) as asserted
in almost every cycle, but they load only when a strobe is held, and their
gate takes that condition. Banks of under 8 flops (47 banks, 84 flops) are
not gated, because a gate costs about 70% of one flop's clock pin. The four
lane-pool gates of release 1.1 are open in 78% to 93% of the cycles and stay
as they are, and the banks of ``u_lanes.g_branch`` that lay behind the busy
gate now take gates of their own, with ``busy`` folded into their enables,
so that no gate stands behind another.

Each gate sits in the RTL through the clock-gate wrapper, with the bank's
load condition as its enable and the scan enable on SCE, and the bank loads
on every edge of its gated clock. The MBIST controller is gated as a whole.
Its gate opens whenever it is running, receives a start or an end, holds
the functional enables, or has a read or compare in flight, and every
register of the controller holds its value while the gate is closed. The
derotator, the combiner and the sequencer are not gated as a whole, because
some of their registers load in every cycle from inputs that change (the
rotator pipeline, the training port's parity and the strobe tracking), so
no exact idle condition exists for them. Their banks are gated instead.

The soft-symbol slots load on an enable that holds ``sym_ready``, which
arrives at its port budget of 3.5 ns, so their gates have the latest enables
of the block. The slots alone can return to hold multiplexers if the layout
misses them. With every bank gated, the census of either grade finds no
bank of 8 flops or more that holds through a multiplexer. At release 1.2,
145 gates held 6,281 flops in ``lanes4`` and 6,805 in ``lanes6``. The area
recovery of release 1.3 (Section 11) removed the four gates of the combiner's
copies of z, and the census of the new RTL finds 141 gates over 5,881 flops
in ``lanes4`` and 6,269 in ``lanes6``, with still no bank of 8 flops or more
on a hold multiplexer.

10.3 Clock tree through the gates
---------------------------------

A gate's clock leads its flops by the depth of its own subtree, up to about
1.1 ns for the largest banks. The tree is therefore built in steps. The
subtree behind each gate is built first. The trees of the TAP and ring test
multiplexers and the tree from the trunk's end then take the gates as
sinks, with the delay behind each gate, and balance them with the free
registers. A gate with over 200 registers behind it (the four
lane-pool gates and the NCO state gate) has a subtree so deep that balancing
the rest against it would delay every register, so it is taken off the
trunk's end and tapped from the point of the tree whose latency, with its
subtree, meets the mean arrival, as the test multiplexers are.

The gated banks raise the mean clock arrival, from 2.19 ns at release 1.1 to
about 2.7 ns at the slow corner. Each reset is bounded by one period to the
registers that it releases, a bound that leaves out the clock latency. In
``capture`` and ``shift`` the ring and TAP resets are timed by ``clk`` and
have no budget of their own, and counted from the mean arrival, as the other
ports are, they would add the tree's latency to the launch alone. Their
budgets therefore count from the clock pin, as that of ``rst_n`` does in
every mode. Counted from the mean, the path from ``trst_n`` or
``ring_rst_n`` through the reset bypass to the TAP or ring registers had
about 0.9 ns, against the 1.0 to 1.1 ns that it takes in the six-lane
layout.

11 Area
=======

The first synthesis found a fixed part of about 47,000 cells against the
13,700 planned in the units of Table 1, and from release 1.3 the six-lane
grade must start at 53.0% at most in the outline of Section 9.1. With
621,969 um2 of macros in a core of 2,830,766 um2, that leaves 878,337 um2
for the synthesized cells, 50,856 um2 under the 929,193 um2 of release 1.2.

11.1 Census
-----------

``make area-census`` synthesizes each grade a second time with every module
kept, optimised across the module borders as in the flat build and grouped
into the modules afterwards, and requires that build to come within 1% of
the flat netlist's cell area. Flops are counted from the cells. The logic of
each module is split into arithmetic (sums, products and comparisons),
multiplexers (choices and shifters) and other logic by a word-level
synthesis of the same text, in which each kind is mapped as a module of its
own onto the same slow-corner library, and the shares of that build are
applied to the first. The split is therefore an estimate, and the cell
counts and flop figures are exact. Clock gates count as other logic of the
bank that they clock. The planned cells are those of Table 1 of the
architecture plan, at 2,800 a lane.

Table 13 gives the census of ``lanes6`` at release 1.2 (``make area-census``
at commit 885359e, areas in um2). Sub-blocks under 1,000 um2 are left out of
the table and stay in their unit's total.

Table 13. Area census of ``lanes6`` at release 1.2

====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Unit                  Sub-block                   Cells    Area       Flops   Flop area  Arith      Mux        Other    Plan
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Derotator                                         6,831    109,753    1,173   57,471     34,095     15,654     2,533    3,000
                      u_nco                       2,480    38,300     393     19,258     11,005     7,444      593
                      u_rotator                   2,922    34,307     178     8,720      20,998     3,751      839
                      u_queue                     320      14,176     279     13,668     20         324        165
                      own logic                   877      12,825     124     6,076      2,055      3,921      773
                      u_phase_queue               232      10,146     199     9,749      18         216        164
Lane pool                                         34,972   510,642    4,547   222,830    216,521    59,847     11,444   16,800
                      u_mac x6                    19,740   248,869    1,572   77,050     171,819    0          0
                      u_branch x4                 8,700    166,196    2,096   102,681    33,533     26,341     3,641
                      own logic                   2,655    30,381     177     8,698      562        15,636     5,485
                      u_hist_port x4              1,347    29,617     420     20,575     6,003      2,036      1,002
                      u_tap_port x4               1,770    25,482     208     10,190     0          15,293     0
                      u_scheduler                 760      10,096     74      3,636      4,603      540        1,316
Combiner                                          16,201   193,285    996     48,811     130,293    12,916     1,266    4,000
                      u_branch x4                 13,117   154,600    760     37,244     104,842    11,650     863
                      own logic                   2,897    33,140     142     6,962      25,268     743        167
                      u_train_port                187      5,546      94      4,605      182        523        235
Burst sequencer                                   864      25,580     441     21,613     1,242      1,777      948      1,200
                      u_seq_cache                 450      16,289     303     14,844     367        902        176
                      u_seq_control               314      7,050      104     5,104      586        707        653
                      u_seq_input                 100      2,241      34      1,666      289        168        118
Register ring                                     1,029    27,711     450     22,049     1,032      3,013      1,617    2,000
                      u_regfile                   586      14,798     229     11,222     780        1,859      936
                      u_ring_node                 439      12,779     219     10,729     252        1,154      645
Soft-symbol output                                726      16,485     248     12,149     1,066      2,636      634      500
Test                                              1,040    16,532     168     8,232      651        1,486      6,164    3,000
                      u_mbist                     751      9,334      52      2,549      651        547        5,587
                      u_tap                       285      7,064      114     5,585      0          939        540
Memory wrappers                                   615      21,183     400     19,596     0          0          1,588
                      u_tapm x4                   396      13,572     256     12,541     0          0          1,031
                      u_soft                      99       3,393      64      3,135      0          0          258
                      u_hist x4                   96       3,375      64      3,135      0          0          240
Top level                                         889      10,392     72      3,527      0          0          6,865
Total                                             63,167   931,563    8,495   416,278    384,899    97,329     33,057
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======

Table 14 gives the units of ``lanes4`` from the same run.

Table 14. Area census of ``lanes4`` at release 1.2, by unit

====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Unit                  Sub-block                   Cells    Area       Flops   Flop area  Arith      Mux        Other    Plan
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Derotator                                         6,862    110,008    1,173   57,469     34,199     15,787     2,553    3,000
Lane pool                                         27,984   421,429    3,975   194,798    157,836    57,996     10,799   11,200
Combiner                                          14,007   172,580    996     48,800     109,399    13,112     1,270    4,000
Burst sequencer                                   865      25,576     441     21,613     1,246      1,760      956      1,200
Register ring                                     1,037    27,721     450     22,049     1,036      3,018      1,618    2,000
Soft-symbol output                                736      16,539     248     12,149     1,080      2,671      638      500
Test                                              1,024    16,235     168     8,232      636        1,482      5,885    3,000
Memory wrappers                                   615      21,183     400     19,596     0          0          1,588
Top level                                         859      10,134     72      3,529      0          0          6,605
Total                                             53,989   821,404    7,923   388,234    305,433    95,826     31,912
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======

11.2 Causes
-----------

The census was read against the four causes that the plan names:
hardware that the schedule leaves idle, words wider than the formats of
Section 3, registers held twice, and logic built for delay off the critical
paths. Table 15 gives each sub-block well over its plan, what holds its
area, and the change that the cause allows. Savings are the differences of each sub-block between Tables 13 and 16,
and between the ``lanes4`` censuses, in um2 (``lanes6`` / ``lanes4``).

Table 15. Causes and changes

==============================  ========================================================  ====================================  ================
Sub-block                       Cause                                                     Change                                Saving 6 / 4
==============================  ========================================================  ====================================  ================
Lane MAC (``u_mac``)            A word wider than its format. Each 24-bit real product    Stage 1 holds the four products       52,754 / 34,566
                                was held as two nibble partials of 20 and 21 bits, 164    whole, and stage 2 adds two rows a
                                flops a lane for 96 bits, and stage 2 added four rows a   sum
                                sum. A whole 16 x 8 product fits the cycle (the
                                combiner's 16 x 13 takes 3.7 ns from its inputs).
Rotator (``u_rotator``)         The same split as in the lanes, 116 flops for four        Stage 1 holds the two 19-bit          7,347 / 7,522
                                18-bit products.                                          rotation sums, and stage 2 rounds
                                                                                          and saturates
Combiner branch (``u_branch``)  A register held twice. ``z_held`` (32 flops a branch)     The gradient and phase products read  8,231 / 7,357
                                copied z from the lanes, which hold it until the next     z from the lanes (assertion
                                symbol's first branch finishes, T - 1 cycles later.       ``a_z_held``)
Combiner multipliers            On the decision loop. The eight 16 x 13 multipliers are   None, since the plan keeps the four   --
                                built for speed, since their operands arrive 2.4 ns into  multipliers in parallel
                                the cycle behind the operand choice.
Sequencer ``loop_word``         A register held twice. 256 flops hold two loop-state      Not taken. The NCO ring would load    about 12,500
                                words a branch for two cycles before the NCO load.        in three steps, and the target is
                                                                                          met without it
Tap macro wrappers              Hardware idle in function. The port-B capture registers   Not taken. MBIST reads port B         about 6,300
                                (128 flops) serve only MBIST.                             through a register at the pin edge
Lane branch (``u_branch``)      The schedule. The tap is held four cycles (128 flops)     None                                  --
                                until its update product, and the windows and
                                accumulators follow the formats.
Derotator queues and NCO        The formats and queue depths of Sections 3.2 and 6.       None                                  --
Synthesis mapping               A build at high effort gave 18,800 um2 less in            None, since no logic is built for     --
                                ``lanes6`` with 6 ps of estimated slack left. The         delay off the critical paths
                                largest operators built for speed are the combiner
                                multipliers above.
==============================  ========================================================  ====================================  ================

The two changes that were not taken remain open to a later release. The
synthesis settings are unchanged in both grades.

11.3 Recovered netlists
-----------------------

Each change keeps every output bit-exact and every cycle of the symbol
schedule. The lane MAC and the rotator keep their pipeline depth, and the
combiner's products read the same value of z in the same cycles. Table 16
gives the census of ``lanes6`` after the changes (``make area-census`` at
commit ff2c4ad), and Table 17 the units of ``lanes4``. These are the planned
cells of each unit from release 1.3.

Table 16. Area census of ``lanes6`` at release 1.3

====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Unit                  Sub-block                   Cells    Area       Flops   Flop area  Arith      Mux        Other    Plan
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Derotator                                         6,458    102,601    1,079   52,866     31,390     15,817     2,528    3,000
                      u_nco                       2,470    38,373     393     19,256     11,048     7,473      595
                      u_rotator                   2,552    26,960     84      4,117      18,212     3,815      816
                      u_queue                     320      14,190     279     13,668     21         337        165
                      own logic                   884      12,945     124     6,076      2,093      3,994      782
                      u_phase_queue               232      10,133     199     9,749      17         198        170
Lane pool                                         30,893   459,342    4,139   202,941    184,131    60,712     11,559   16,800
                      u_mac x6                    15,476   196,115    1,164   57,145     138,970    0          0
                      u_branch x4                 8,823    167,213    2,096   102,681    34,076     26,768     3,689
                      own logic                   2,698    30,743     177     8,718      571        15,885     5,569
                      u_hist_port x4              1,340    29,577     420     20,575     5,973      2,026      1,002
                      u_tap_port x4               1,802    25,690     208     10,190     0          15,500     0
                      u_scheduler                 754      10,005     74      3,632      4,541      533        1,299
Combiner                                          15,925   185,684    868     42,564     129,465    12,501     1,154    4,000
                      u_branch x4                 12,822   146,369    632     30,995     103,425    11,200     748
                      own logic                   2,914    33,744     142     6,964      25,852     760        169
                      u_train_port                189      5,571      94      4,605      189        540        237
Burst sequencer                                   860      25,589     441     21,613     1,254      1,773      948      1,200
                      u_seq_cache                 449      16,262     303     14,844     360        884        175
                      u_seq_control               311      7,057      104     5,104      590        712        651
                      u_seq_input                 100      2,270      34      1,666      305        177        122
Register ring                                     1,030    27,666     450     22,047     1,025      2,987      1,607    2,000
                      u_regfile                   591      14,774     229     11,220     777        1,851      926
                      u_ring_node                 435      12,758     219     10,729     248        1,136      645
Soft-symbol output                                737      16,533     248     12,149     1,077      2,664      643      500
Test                                              1,011    16,239     168     8,230      651        1,489      5,869    3,000
                      u_mbist                     719      9,028      52      2,547      651        542        5,288
                      u_tap                       288      7,076      114     5,585      0          947        544
Memory wrappers                                   615      21,183     400     19,596     0          0          1,588
                      u_tapm x4                   396      13,572     256     12,541     0          0          1,031
                      u_soft                      99       3,393      64      3,135      0          0          258
                      u_hist x4                   96       3,375      64      3,135      0          0          240
Top level                                         877      10,218     72      3,527      0          0          6,690
Total                                             58,406   865,055    7,865   385,533    348,993    97,943     32,586
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======

Table 17. Area census of ``lanes4`` at release 1.3, by unit

====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Unit                  Sub-block                   Cells    Area       Flops   Flop area  Arith      Mux        Other    Plan
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======
Derotator                                         6,444    102,435    1,079   52,872     31,264     15,770     2,530    3,000
Lane pool                                         24,596   381,693    3,703   181,558    136,075    54,350     9,711    11,200
Combiner                                          13,694   165,959    868     42,573     109,857    12,379     1,149    4,000
Burst sequencer                                   861      25,587     441     21,622     1,254      1,752      959      1,200
Register ring                                     1,035    27,642     450     22,049     1,019      2,973      1,602    2,000
Soft-symbol output                                725      16,426     248     12,149     1,052      2,602      623      500
Test                                              1,007    16,173     168     8,232      655        1,495      5,791    3,000
Memory wrappers                                   615      21,183     400     19,596     0          0          1,588
Top level                                         889      10,403     72      3,529      0          0          6,874
Total                                             49,866   767,502    7,429   364,179    281,176    91,321     30,826
====================  ==========================  =======  =========  ======  =========  =========  =========  =======  ======

The flat netlists hold 862,671 um2 of cells in ``lanes6`` and 765,184 um2 in
``lanes4``, 66,522 and 53,824 um2 less than at release 1.2. The six-lane
grade therefore starts at 52.5% in the outline, against 54.9% at release 1.2,
and the four-lane grade at 49.1%, against the 53.1% of release 1.0 for which
the outline was sized.

12 Spare cells
==============

From release 1.4 the layout of both grades carries groups of spare standard
cells, so that a later functional change can be made in the metal layers
alone. The groups are placed and fixed by the floorplan stage after the
macros and the power grid, before global placement, and every later step
leaves them where they are. They take no part in the function. Every input
is tied high through a tie cell of its group and every output is left open,
so the RTL, the testbench and the equivalence of the netlist to the RTL are
unchanged by them.

12.1 Change cases
-----------------

The content of a group follows from three changes that this block is likely
to need after its base layers are made. Table 18 works each of them to the
gates that it needs. The distances and slacks below were measured on the
tree stage of run 67, the first layout of this release, and the delays are
estimates from the kit's slow-corner Liberty and wire resistance and
capacitance.

Table 18. Change cases

============================  ===============================================  ==========================  ================
Case                          Gates                                            Joins                       Slack it needs
============================  ===============================================  ==========================  ================
Read-only field at ring       Decode of address 0x000F from three partial      ``bus_rdata`` and           5.4 ns of the
address 0x000F                decodes of ``bus_addr`` that the register file   ``bus_ok`` of               6.64 ns that the
                              has and six address bits, access and read        ``u_regfile``               crossing allows
                              qualifiers (5 NAND2, 5 NOR2, 1 INV), one AND-OR
                              for ``bus_ok`` and one for each field bit at 1,
                              18 gates at ``lanes6`` and 16 at ``lanes4``
Term added to a sequencer or  One reset flop that registers the new            enable of a register bank   1.3 ns within
scheduler enable              condition, its Q_N into a NAND2 with the old     of ``u_seq_control`` or     100 um of a group
                              enable, one INV, 3 cells                         ``u_scheduler``
One-bit datapath fix          One XOR2 (inversion under a condition) or one    one bit of a datapath       0.6 ns within
                              MUX2 (choice of a bit), one INV for polarity,    word                        100 um, 1.0 ns
                              2 cells                                                                      at 200 um
============================  ===============================================  ==========================  ================

The first case is the grade register of release 1.5 (Section 12.7). It
was first planned at 0x0008, which the ring case of the locked testbench
reads as unmapped, so it lies at 0x000F, which no locked case reads. An
unmapped address is answered not done (Ganga-EQ interface document,
Section 4.1), and it already raises the answer strobe, so the clock gate of
the answer registers needs no change. The register file decodes its
registers from ``bus_addr[15:3]``, and three partial decodes of that NOR
tree stand in both grades' netlists (``bus_addr[11:8]``, ``bus_addr[7:4]``
and ``bus_addr[14:12]`` all zero), as does the idle decode of its state.
The change takes those and builds the rest from the address bits. The field
takes ``LANES`` in bits 3:0 and T in bits 13:8, and the change revision in
bits 19:16 is 1, so ``lanes6`` has six bits at 1 (6, 26 and 1) and
``lanes4`` four (4, 36 and 1). Only those bits need a gate, since the others
read the zero that the register file already drives. The path runs from
the ring node's address register, on ``ring_clk``, to the answer registers
on ``clk``, and the crossing's maximum delay of 7.04 ns less the register's
setup leaves 6.64 ns. The groups that serve it lie 270 to 360 um apart, and
the read qualifier fans out to six gates over about 540 um, so a NOR2 of
drive 1 would drive 122 fF in 1.2 ns. The whole path was estimated at 4.3 to
5.4 ns, which leaves 1.3 to 2.3 ns. The AND-OR gates also join the existing
paths into the answer registers and were estimated to add about 1.0 ns to
them. Those paths had 2.46 to 2.89 ns of slack at ``lanes6`` in run 67, and
in the release layouts of run 70 their worst was 1.39 ns at ``lanes4`` and
1.60 ns at ``lanes6`` in ``func`` (the latter from ``u_mbist.mbist_busy``,
where the crossing alone had 2.25 ns), and 0.27 ns less at ``lanes4`` in
``capture``, where the address register runs on ``clk``. The four-lane
grade would therefore keep about 0.4 ns after the change. Section 12.7 gives the figures of the change as built.

The second case adds a registered condition to an enable. The flop adds
0.54 ns from its clock and the NAND2 and INV about 0.5 ns at the slow corner
with 40 fF of load, and wires of 100 um each way add about 0.2 ns. The
enable must therefore have 1.3 ns of setup slack before the change, and
more where the group lies farther away. An enable that feeds a clock gate
must set up before the gate's own clock, which leads the flops' clock by
the local tree (Section 10.3), and that lead is part of the slack. Table 19
lists the gated enables of the sequencer and the scheduler with their
nearest group. The count and symbol gates of the scheduler have too little
slack for the change in place.

Table 19. Enables of the sequencer and the scheduler, run 67

======================================  ==============  =============  =========================
Clock gate                              Setup slack     Nearest group  Change in place
                                        of its enable
======================================  ==============  =============  =========================
``u_lanes.u_scheduler.u_gate_count``    0.496 ns        (1,3), 163 um  No, slack under 1.3 ns
``u_lanes.u_scheduler.u_gate_symbol``   0.597 ns        (2,2), 211 um  No, slack under 1.3 ns
``u_seq_control.u_gate_burst``          not measured    (2,2), 52 um   Where the slack allows
``u_seq_control`` burst ID, pending     not measured    (3,3) and      Where the slack allows
and cache gates                                         (3,1), 164 to
                                                        170 um
======================================  ==============  =============  =========================

The third case puts an XOR2 or MUX2 into one bit of a word. With a NAND2 of
drive 1 at the old driver and a return wire of d each way, it adds about
0.55 ns at d = 100 um, 0.8 to 0.9 ns at 180 um and up to 1.0 ns at 200 um,
so the bit's path needs that much slack. Driving the return wire from the
group's buffer saves about a third of it. The worst paths of release 1.3
(Ganga-EQ release 1.3 record, Section 4) cannot take the change: the
combiner's multipliers and the tap write data at ``lanes4``, and the tap
write data, the tap update and the macro reads at ``lanes6``, with 0.27 to
0.57 ns. A fix there must act on the register after them, where the next
cycle's path has room, or it needs new base layers.

12.2 Group content
------------------

Each group holds the cells of Table 20, in two rows of 26.4 um. A change
can draw cells from several groups, so the content covers the second and
third cases within one group and the first from the groups near the ring
node and the register file (Section 12.3). Drive strength 1 suffices for the
gates within a group and wires of up to 100 um. The inverters and the
buffer have drive 2 and 4, so that they can drive the longer nets between
groups or a new clock leaf.

Table 20. Cells of one group

============  ===================  =====  ======  ===========  ===============
Function      Cell                 Count  Inputs  Area (um2)   Leakage, typical
                                                               corner (pW)
============  ===================  =====  ======  ===========  ===============
flop          ``sg13g2_dfrbp_1``   1      3       52.62        567.0
multiplexer   ``sg13g2_mux2_1``    1      3       18.14        246.3
xor           ``sg13g2_xor2_1``    1      2       14.52        184.8
andor         ``sg13g2_a21o_1``    2      6       25.40        316.6
buffer        ``sg13g2_buf_4``     1      1       14.52        337.4
nand          ``sg13g2_nand2_1``   2      4       14.52        162.5
nor           ``sg13g2_nor2_1``    2      4       14.52        165.8
inverter      ``sg13g2_inv_2``     2      2       14.52        251.9
tie           ``sg13g2_tiehi``     4      0       29.03        232.3
Total                              16     25      197.77       2,464.6
============  ===================  =====  ======  ===========  ===============

The kit's cells allow a fanout of 8, so one tie cell cannot hold the 25
inputs of a group. Each group therefore has four tie cells, and each ties at
most eight inputs of cells beside it: the flop, the multiplexer and the XOR2
on the first, the two AND-OR gates and the buffer on the second, the NAND2
and NOR2 gates on the third and the two inverters on the fourth. All inputs
are tied high. A high reset pin leaves the flop's reset inactive, a high
clock pin gives it no edge, and every gate then holds a constant output.
The flop's state is unknown, but neither of its outputs is connected. A gate
that keeps one input on its tie acts as a smaller function (a NAND2 or XOR2
as an inverter, an AND-OR or a multiplexer as an OR2).

12.3 Grid
---------

The groups stand on a checkerboard of 180 um pitch centred on the core. The
grid has 11 columns at x = 69.36 + 180 i um and 9 rows at y = 28.44 + 180 j
um, and a group is placed at each point whose i + j is even, 50 points, and
at each of the other rows of the two edge columns, 8 more. Away from the
edges the checkerboard puts every point within 180 um of a group by
Manhattan distance, which is the length that a new wire has to run, but
without the edge columns' extra points the outer half of each edge column
lies up to 245 um from one. A group whose place meets a keep-out of Table 21
moves to the nearest free place by Manhattan distance, searched in steps of
5 um up to 180 um, and a place within 60 um of a group already placed is
skipped. In the outline of Section 9.1, 16 of the 58 groups move and two
(0,8 and 10,8, in the corners beside the north tap macros) find no place, so
56 groups are placed. The outline, macros, pins and trunk are the same in
both grades, so both have the same 56 groups at the same places.

Table 21. Keep-outs of the spare groups

==============================  ======================================================
Keep-out                        Extent
==============================  ======================================================
Core edge                       10 um, which keeps the port buffers' rows free
Macro                           10 um on every side, 5 um beyond the halo
Macro pin edge                  30 um, so that the capture and write registers at the
                                pins and their access keep their rows
Facing-macro channel            The whole channel between two macros whose pin edges
                                face each other within 100 um, which are the two
                                history channels of 60 um
Clock trunk                     20 um on either side of its three legs, from the
                                ``clk`` pin north to the clock channel, east to the
                                gap between ``u_tapm2`` and ``u_tapm3`` and north to
                                the middle of the lane pool
==============================  ======================================================

The floorplan check holds every placed standard cell, and every free point
of the core on a 10 um grid, to 200 um from the centre of the nearest group
by Manhattan distance. A wire to a cell in a history channel leaves by the
channel's mouth, because the SRAMs block Metal1 to Metal4, so inside the
channels the distance is taken through the mouth and held to 420 um, which
the west end of the upper channel needs (413 um). The same 420 um holds in
the 40 um gap between ``u_train`` and ``u_soft``, which no group can enter.
The figures of each grade are in Section 12.6.

The ring node's address register and the register file's answer registers
lie in the south band. Groups (3,1) and (2,0) stand within 300 um of both,
(4,0) 270 to 350 um from them, and (1,1), (2,2) and (5,1) 300 to 470 um. The
first three hold 6 NOR2, 6 NAND2, 6 inverters, 6 AND-OR gates, 3
multiplexers and 3 XOR2, so the 26 gates of the first case of Table 18 take
these three groups and part of the next ones, with the wires of Section
12.1. The soft-symbol queue lies 100 um from groups (8,0) and (9,1).

12.4 Spare flops and names
--------------------------

The spare flops are plain ``sg13g2_dfrbp_1`` cells. They are placed after
the flops are swapped for scan flops, so they are not on a chain, and they
take no clock. A change that uses one connects its clock pin to the nearest
leaf net of its domain that drives fewer than 8 pins, which is the fanout
limit that the tree's leaves are built to. Where no such leaf is near, the
group's buffer can drive the flop, with its input on the parent net of a
leaf whose flops arrive at least 0.3 ns before the latest, so that the
buffer's 0.25 to 0.29 ns keep the flop within the insertion of 3.0 ns and
the skew of 0.6 ns. Its reset pin goes to the domain's released reset net,
and the change's own sign-off then times its setup, hold and the new leaf's
skew. Such a flop is not scanned, which the change records.

Every spare cell is named ``spare_COLUMN_ROW_FUNCTION_INDEX``, with the grid
column i and row j of its group and the function of Table 20 (for example
``spare_3_1_nand_0``). The net of tie cell ``spare_COLUMN_ROW_tie_INDEX`` is
named ``spare_COLUMN_ROW_high_INDEX``, since a netlist that declares a net
and an instance of one name cannot be read, and a parasitics file reads a
node of such a net as a pin of the instance. The hand-off lists every spare
cell with its cell type and location (Section 12.6).

12.5 Protection in the flow
---------------------------

No step of the flow may move, resize or remove a spare cell. Table 22 gives
each step that could, and what holds the spares against it.

Table 22. Flow steps and the spare cells

====================================  ===========================================================
Step                                  Protection
====================================  ===========================================================
Global and detailed placement,        The cells are fixed, so no placer moves them, and the
legalization after every repair       free sites around a group take the other cells
Design repair (slew, capacitance,     Every spare cell but the flop, and every tie net, is kept
fanout) and timing repair             from optimization, so repair neither buffers a tie net nor
                                      resizes a gate. No timing path starts or ends at a spare
                                      cell, because the inputs are constant and the outputs open
Removal of idle buffers, inverters    The flow's own step skips every cell that is kept from
and tie cells                         optimization, so the spare buffer and inverters, whose
                                      outputs drive nothing, stay
Clock tree                            The flop's clock pin is on a tie net, not a clock net, so
                                      it is no sink. The flop is not kept from optimization,
                                      because the tree builder stops on a kept register
Scan stitching                        Only scan flops are stitched, and the spare flop is a plain
                                      flop placed after the swap
Filler, decap and antenna cells       They take only free sites
ECO stage of this release             The same protection holds, and the stage repairs only
                                      failing paths and nets over their slew or load limit,
                                      none of which reach a spare cell
====================================  ===========================================================

The keep that protects the spares also refuses to rewire or resize them. The
metal-only change of release 1.5 therefore clears the keep on the cells and
tie nets that it uses and no others, rewires them, sets the keep again on
those cells and on every new net, and runs no repair, resizing or filler
step over the base layers. Its own sign-off, with a ``[frozen]`` table of the
base layers, checks that no cell was added, moved or resized.

The flop's clock pin has no clock in any mode, so the flow's constraint check
accepts exactly the clock pins of the spare flops in its list of unclocked
register pins, and the project's clock-tree check counts the spare flops
apart and fails if the clock reaches one.

The floorplan check holds the placed design to this section. It requires
the groups of the grid, each at its place, the count of each cell type of
Table 20 in every group, every spare cell fixed at its place within the
group, every input on a tie cell of its own group within the fanout of 8,
every output open, no spare cell on a scan chain or a clock net, no net
named like an instance, and the distance rules of Section 12.3. It fails on
a copy of the placed design with one group removed, on a copy with one spare
input left floating and on a copy whose tie net takes its tie cell's name.

12.6 Area and utilization
-------------------------

The 56 groups hold 896 cells and 11,075.1 um2, which is 0.39% of the core's
2,828,341 um2, and they leak 138 nW at the typical corner, against the
workload power goals of 37.4 and 39.0 mW. Their area counts in the starting
utilization, as Table 23 shows.

Table 23. Starting utilization with the spare cells

==========  ===========  ==========  =========  ==================  ===========
Grade       Cells (um2)  Spares      Macros     Starting            Limit
                         (um2)       (um2)      utilization
==========  ===========  ==========  =========  ==================  ===========
``lanes4``  765,408      11,075      621,969    49.44%              53.5%
``lanes6``  862,910      11,075      621,969    52.89%              53.0%
==========  ===========  ==========  =========  ==================  ===========

12.7 Grade register change
--------------------------

Release 1.5 adds the read-only register ``GRADE`` at ring address 0x000F,
which gives ``LANES`` in bits 3:0, T in bits 13:8 and the change revision in
bits 19:16, so that the hub's software can tell the grades apart (Ganga-EQ
interface document, Section 4). The four-lane grade reads 0x00012404 and the
six-lane grade 0x00011A06. A write is answered done and changes nothing, as
at ``ID``. A later metal change steps the revision by moving its gate to the
next bit, as the ring-hold change of release 1.8 does (revision 2,
0x00022404, 0x00021A06 and, at eight lanes, 0x00021408). The change is made in the metal and via layers of the release 1.4
layout of each grade, with the spare cells of Section 12.2 alone, and no
cell is added, removed, moved or resized. The parts of release 1.9 are
built from RTL that holds the change and read revision 3 (0x00032404,
0x00031A06 and 0x00031408).

The RTL change is a patch of the release 1.4 RTL, applied to a copy. The
patched RTL is synthesized with the release script, built like the release
synthesis, and the netlist differs from the release netlist in the D inputs
of ``bus_ok`` and of the answer registers of the bits at 1 and nowhere else.
The same patch guards the assertions ``a_one_access``, ``a_symbol_spacing``
and ``a_z_held`` with the reset pin as well, since before the first reset
the synchronized reset holds whatever its flops start with.

The gates of Table 24 build the register from the three partial decodes of
Section 12.1 and the idle decode of the register file. Each bit at 1 takes
an OR2 of the read hit and the register's old D net in any form that a
group offers: an AND-OR gate of the hit's two terms and the old net, a
multiplexer that chooses one term of the hit over the old net when the hit
is 1, or an XOR2, since the old D net is 0 on every read of 0x000F. The
first two forms keep the read hit within the kit's fanout of 8.

Table 24. Gates of the grade register

===================  ============================================  ============
Gates                Function                                      Cells
===================  ============================================  ============
Address decode       ``bus_addr`` = 0x000F from the partial        4 NAND2,
                     decodes and bits 0 to 3 and 15                2 NOR2
Access qualifiers    ``bus_req`` in the idle state, and a read     1 NAND2,
                     (not ``bus_write``)                           3 NOR2, 1 INV
Read hit             for the multiplexer and XOR2 forms only       1 NAND2, 1 INV
``bus_ok``           ``bus_ok`` D or (hit and access)              1 AND-OR
Each bit at 1        D or (hit and read)                           1 OR2 form
Far old D nets       buffer or inverter pair beside the driver     as needed
===================  ============================================  ============

The change's flow stage maps the gates onto the free spares by the weighted
length of the wire that they add, with the old D nets and the taps of
existing nets weighted most, since their drivers have drive 1 and they
carry the answer registers' paths. Where the first layouts of the change
showed a map by wire length to miss timing, the change's gate list fixes
the cell of a gate, with the reason. Table 25 gives the result. At
``lanes6`` the answer registers, their old D drivers and the decode's
sources lie within 100 um of group (3,1) alone, so the old D nets of bits 1
and 9 leave through an inverter pair and the buffer of that group before
they reach the OR2 in group (2,0).

Table 25. Spare cells of the change

==========  =====  ===========================================  ===========================
Grade       Cells  Types                                        Groups
==========  =====  ===========================================  ===========================
``lanes4``  16     5 NAND2, 5 NOR2, 1 INV, 5 AND-OR             (3,1) 4, (4,0) 6, (5,1) 6
``lanes6``  23     6 NAND2, 5 NOR2, 4 INV, 3 AND-OR, 2 MUX2,    (3,1) 10, (2,0) 8, (4,0) 5
                   2 XOR2, 1 BUF
==========  =====  ===========================================  ===========================

The stage starts from the final routed database of the release, clears the
keep on the used cells and on the nets that their pins leave and on no
other object, rewires them, and keeps them and the new nets again. It then
routes the changed nets in a scratch session in which every other net,
clock nets included, is a special net with its shapes as special wires,
which the router never moves, and takes the new wiring into the released
DEF. Antennas are met by routing alone, since no diode can be added. A tie
cell whose every input the change took stays in place on its net. No
repair, resizing, fill or removal step runs.

Table 26 compares the slack of the changed answer registers with the
estimates of Section 12.1, from the change's own timing on the extracted
layouts at the slow corner. The new paths keep more than the 1.3 to 2.3 ns
estimated, since the decode taps existing partial decodes. In ``capture``
the old paths lose 1.0 to 1.2 ns at ``lanes4``, against the 1.0 ns
estimated, and 0.4 to 1.1 ns at ``lanes6``, where the far ones are buffered.

Table 26. Setup slack of the changed answer registers, slow corner (ns)

==========  ============  ================  =================  ==================
Grade       Mode          New paths, worst  Old paths, worst   Old paths before
                                                               the change, worst
==========  ============  ================  =================  ==================
``lanes4``  ``func``      2.818             0.606              1.835
``lanes4``  ``capture``   2.530             0.332              1.560
``lanes6``  ``func``      2.198             1.306              2.334
``lanes6``  ``capture``   1.727             0.850              1.876
==========  ============  ================  =================  ==================

The ECO sign-off configuration of each grade includes the same locked
limits and the grade's goals, names the patched RTL and its resynthesized
netlist, runs the grade's own case as one more bench run, and holds the
base layers, the clock tree, the pins and the outline of the release layout
by its ``[frozen]`` table.

13 Eight-lane derivative
========================

The eight-lane derivative ``lanes8`` runs at T = 20 cycles a symbol, 7.10
Msymbol/s at 142 MHz. Its RTL is that of Section 2.4 at ``LANES`` = 8, and
GRADE reads 0x0003_1408. It has an outline of its own and keeps every rule
of Section 9 and Section 12: the arrangement of the macros, the pins on the
same edges in the same order, the clock entry at the southwest corner, five
supply taps per rail on each of the north and south edges, the grid layers
and the spare groups. Its settings that differ from the other grades stand
in the flow's derivative settings file, which the build reads after the
common settings when it builds ``lanes8``.

13.1 Outline
------------

The first eight-lane synthesis (commit f3f8e8b, the release RTL with the
grade-register patch at ``LANES`` = 8) holds 64,244 cells of 941,004 um2,
78,094 um2 more than the six-lane netlist. In the outline of the other
grades it would start at 55.65%. The derivative's core is therefore sized
for that cell area, an estimate of 60 spare groups of 197.8 um2 (11,868 um2)
and the macros' 621,969 um2 at 52.75%, the middle of the range of 52.5% to
53.0%. At the aspect of 1.3 this gives 2,985,480 um2, which on whole sites
and rows is 4,104 sites by 401 rows, 1,969.92 by 1,515.78 um (2,985,965 um2), and a die of 1,990.08 by 1,538.46 um
with the margin of Section 9.1. Table 27 compares the candidates.

Table 27. Starting utilization of the eight-lane netlist in each outline

=============================================  ============  ============
Core (um)                                      Spare groups  Starting
                                                             utilization
=============================================  ============  ============
1,918.56 x 1,474.20, the other grades'         56            55.65%
1,980 x 1,523, the plan's estimate             56            52.20%
1,969.92 x 1,515.78, sized at 52.75%           60            52.74%
=============================================  ============  ============

The floorplan check measures the start of the netlist in the layout with its
spare groups, and fails outside 52.5% to 53.0%. The grid of Section 13.5
holds 75 groups of 14,833 um2, and the derivative's patch left 942,445 um2 of
cells at the floorplan, so ``lanes8`` starts at 52.89%.

13.2 Floorplan
--------------

The macros stand as in Section 9.1, found by their wrappers and placed from
the core's edges, so the arrangement scales with the core. Table 28 gives
their places.

Table 28. Macros of ``lanes8``

=============  ===================  =============  ===========
Macro          Lower left (um)      Orientation    Pins face
=============  ===================  =============  ===========
``u_tapm0``    10.08, 1,390.15      R0             south
``u_tapm1``    1,277.17, 1,390.15   R0             south
``u_hist0``    10.08, 1,191.37      R0             south
``u_hist1``    10.08, 1,012.59      MX             north
``u_hist2``    10.08, 624.06        R0             south
``u_hist3``    10.08, 445.28        MX             north
``u_tapm2``    10.08, 228.31        MX             north
``u_tapm3``    1,277.17, 228.31     MX             north
``u_train``    1,000.37, 11.34      MX             north
``u_soft``     1,277.17, 11.34      MX             north
=============  ===================  =============  ===========

The gap between the tap macros of a row grows from 512.9 to 564.3 um, and
the lane band between the tap rows' channels from 823.3 to 864.9 um high. The channels are those of
Section 9.1: 40 um between facing macros, 60 um within a history pair, 80 um between
the tap rows and the lane band and 80 um for the clock channel.

The pins come from a table derived from that of the other grades. South pins
keep their distance from the southwest corner, since the clock entry, the
south band and its cells stand at the same place from the south edge in
both outlines. East pins keep their height beside the soft-symbol macro and
move out with the east edge, by 51.36 um. West pins face the gap between the
history pairs, which stays in the middle of the lane band, so they move up
by half the growth of the die's height, 21.00 um on whole Metal3 tracks. The
order along every edge and the pin sizes and layers are those of the other
grades, and the hand-off compares them. The supply taps stand at the
middles of five equal parts of the die's width, as in the other grades, and
snap to the nearest TopMetal1 strap of their net, at x = 175.08, 595.08, 1,015.08, 1,375.08 and
1,795.08 um for VDD and 205.08, 625.08, 985.08, 1,405.08 and 1,765.08 um for
VSS, on the south and north edges.

13.3 Capture registers
----------------------

The register that captures a macro's DOUT (Section 4) is placed in the four
rows in front of its pin, west to east in the order of the pins, before
global placement, and stays fixed there until the placer has finished. The
window of Table 11 is not the figure that binds its distance. At the slow
corner the DOUT arc of the two-port macro rises by about 2.1 ns/pF of load,
and a signal wire of the kit adds about 0.194 fF/um with the slow corner's
12% more capacitance, so an unbuffered DOUT wire costs about 0.69 ps/um, and
0.87 ns would allow over a millimetre. The pin's capacitance limit of 64 fF is
reached at 316 um, and a longer wire is buffered, as the 600 um wire of the
four-lane ``u_tapm3`` at release 1.4 was, which kept +0.176 ns of setup. With
the register at the pin edge the read kept +0.443 ns at release 1.4. The
bound is set at 60 um, which costs about 0.04 ns of that slack, holds the
wire to 14 fF and is reached by the four rows that the flow gives the
registers of a tap macro (64 registers in about 700 um). The floorplan check
reports each macro's farthest capture register by Manhattan distance from
its DOUT pin to the register's centre, through any buffer that repair put on
the wire, and fails above the bound.

13.4 Clock tree
---------------

The tree is planned for 2.85 ns of insertion and 0.5 ns of skew in every
mode and corner, which keeps 0.15 ns and 0.1 ns to the limits. The far corner
lies about 90 um farther from the clock pin than in the other grades, and
the trunk of the other grades, with a buffer every 250 um, reached 3.03 ns at the
slow corner after the tree stage, with the capture registers of Section 13.3
at the macros' edges. The derivative's trunk has a buffer every 400 um, six
``sg13g2_buf_16`` in place of nine, with which the tree stage reached 2.69
ns in ``func`` and 2.76 ns in the test modes. The own clock-tree check
reports the final layout against both the limits and the plan, and in run
79 gave 2.723 ns of insertion and 0.389 ns of skew at the slow corner in
every mode.

13.5 Spare cells
----------------

The groups of Section 12.2 stand on the checkerboard of Section 12.3 at a
pitch of 167 um, with every point of the first and last rows taken as well
as every point of the first and last columns. At 180 um the taller core left
38 um above the top row against 17 um in the other grades, which put the
middle of the north edge 219 um from a group, and both history channels lay
between two rows of groups, 421 um from the nearest through their mouths. At
167 um with full edge rows, 75 groups are placed, 5 points of 80 fall on
keep-outs with no free place within reach, every free point lies within 191
um of a group and every point of a history channel within 357 um through its
mouth.

13.6 Placement and power grid
-----------------------------

The eight lanes' product buses cross the lane band toward the branch
accumulators, and the first global routes left one gcell edge a track over
its adjusted capacity there, beside a column of the stacked vias from the
Metal1 rails to a TopMetal1 strap. The derivative places at a density of
0.65 in place of 0.68, and its global route then leaves no overflow with a
stack at every second strap of each rail, as in the other grades. Every
part places with the routability target at 0.80 of the tracks, at which the
placer swells cells where the trial routes crowd. At 0.85 the four- and
six-lane layouts each left one gcell edge a track over its capacity, on
Metal3 above ``u_train`` in ``lanes4`` and in the lane band in ``lanes6``.
