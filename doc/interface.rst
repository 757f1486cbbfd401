.. ============================================================================
.. interface.rst         Ganga-EQ ports, registers and access rules
.. ============================================================================

=======================
Ganga-EQ interface
=======================

1 Ports
=======

``ganga_eq`` has the ports of Table 1. Every input is sampled on the rising
edge of its clock and every output changes after the rising edge of its
clock, except ``tdo``, which changes on the falling edge of ``tck``
(Section 6). Ports are grouped by the edge of the block that carries them.

Table 1. Ports

======================  ====  =====  ========  ==========================================================
Port                    Dir   Width  Clock     Function
======================  ====  =====  ========  ==========================================================
``smp_valid``           in    1      clk       Sample beat valid
``smp_data``            in    64     clk       Branch b in bits 16b+15 to 16b, I in the upper byte, Q in the lower
``bst_start``           in    1      clk       Start-of-burst strobe, one cycle
``bst_id``              in    4      clk       Remote ID with the strobe, 0 to 11 valid
``sym_valid``           out   1      clk       Soft-symbol word valid
``sym_ready``           in    1      clk       Decoder ready
``sym_data``            out   32     clk       Soft-symbol word (Table 3)
``clk``                 in    1      --        Core clock, 142 MHz
``rst_n``               in    1      async     Core reset, active low
``ring_clk``            in    1      --        Register ring clock, 25 MHz
``ring_rst_n``          in    1      async     Ring reset, active low
``ring_in``             in    9      ring_clk  Ring input, bit 8 frame marker, bits 7 to 0 byte
``ring_out``            out   9      ring_clk  Ring output, same format
``tck``                 in    1      --        Test clock, 20 MHz
``tms``                 in    1      tck       Test mode select
``tdi``                 in    1      tck       Test data in
``tdo``                 out   1      tck       Test data out, falling edge
``trst_n``              in    1      async     Test reset, active low
``test_mode``           in    1      static    Test mode, 0 in functional use
``scan_en``             in    1      clk       Scan enable
``scan_in``             in    8      clk       Scan chain inputs
``scan_out``            out   8      clk       Scan chain outputs
======================  ====  =====  ========  ==========================================================

2 Sample port and burst strobe
==============================

2.1 Beats
---------

A beat is one cycle with ``smp_valid`` high. It carries one sample of each of
the four branches, each an 8-bit I and an 8-bit Q in two's complement. The
port has no ready signal. Beats are taken into a raw-beat queue of four
entries ahead of the derotator. The front end must keep to the rate of
Table 2, measured as a token bucket with one token every T/2 cycles and two
tokens at most, where T is the symbol period of Section 2.1 of the
specification. A strobe that finds the bucket full may restart it with a
new phase. With the guard of Section 2.2 kept, the queue absorbs the
beats that arrive while the loop state is loaded, up to the load's first pop.
A beat that finds the queue full is dropped and sets the sticky flag
``STATUS.input_overrun``.

In ``lanes4`` and ``lanes6`` a load of a remote whose cached state is not
valid (a cold load) holds the beats for 17 cycles, and the first leaves the
queue 21 cycles after the load starts. At their T the rate of Table 2 admits
at most 4 beats in those 22 cycles, which the queue holds with no beat to
spare. In ``lanes8`` such a load releases the beats in its first cycle
(specification Section 2.4).

Up to release 1.6 the only rule for the strobe was the specification's
guard G = T + 58 (Section 5.3), which holds only for a burst whose periods
keep pace with its beats. After a burst whose beats came at the highest
burstiness of Table 2, a strobe at G can find the sequencer still busy. It
is then held, its load starts up to 33 cycles (``lanes6``) or 38 cycles
(``lanes4``) after it, and later still in a train of such bursts, and the
beats that arrive meanwhile overfill the queue. Behind one such burst up to
three beats are lost in ``lanes6`` and two in ``lanes4``, with
``input_overrun`` set, and in ``lanes8`` up to two. The specification
(Section 2.5) derives these figures, and Section 2.2 gives the guard that
the front end must keep.

Table 2. Input rate

================================  ===========================
Quantity                          Limit
================================  ===========================
Long-term mean beat spacing       T/2 cycles or more
Beats in any window of W cycles   3 + floor((W - 2) / (T/2)), W of 4 or more
Beats in consecutive cycles       two, within the bucket
================================  ===========================

The bucket, with at most two beats in consecutive cycles, is the rule. The
other rows follow from it and do not suffice alone.

Beats that arrive while no burst is open, or after the last sample that the
open burst needs, are discarded without a flag.

2.2 Burst strobe
----------------

``bst_start`` is high for one cycle with ``bst_id``. The first sample of the
burst is the first beat in the same cycle as the strobe or after it. Beats of
the new burst wait in the raw-beat queue until the remote's loop state is
loaded, so no beat is derotated with another remote's state. The outcome of a
strobe in each sequencer state is given in Section 5.3 of the specification.

The front end must leave at least the guard G\ :sub:`I` of Table 2a from the
last beat of a burst to the next strobe, whether the burst runs to its end
or that strobe ends it. The strobe then finds the sequencer idle, or the
burst that it ends already written back, after any burst that keeps the
rate of Table 2, and no beat is lost. A strobe in a burst's load, before
its first period, cancels the load and loses no beat either. A strobe
earlier than the guard is still served as the specification gives, but it
can be held while the previous burst drains, or is saved, and is written
back, its beats
wait in the queue meanwhile, and beats beyond four are dropped with
``STATUS.input_overrun`` set. The guard is
G\ :sub:`I` = T + 45 + P0 + T/2, where P0 is the longest time from a load's
start to its burst's first period (specification Section 2.5).

Table 2a. Guard

==========  ======  ===========================
Grade       P0      G\ :sub:`I`
==========  ======  ===========================
``lanes4``  33      132 cycles (929.28 ns)
``lanes6``  33      117 cycles (823.68 ns)
``lanes8``  27      102 cycles (718.08 ns)
==========  ======  ===========================

The release cold load of ``lanes4`` and ``lanes6`` sets their P0, so their
guard is 6 cycles longer than the eight-lane cold load would make it.

3 Soft-symbol port
==================

``sym_valid`` and ``sym_ready`` form a valid/ready handshake. A word moves
in every cycle in which both are high. Once ``sym_valid`` is high it stays
high, with ``sym_data`` unchanged, until the word moves, except when
``rst_n`` is asserted. The word is laid out as in Table 3.

Table 3. Soft-symbol word

=======  =========  ======================================================
Bits     Name       Meaning
=======  =========  ======================================================
31       gap        One or more symbols were dropped just before this word
30       training   The symbol was decided against a training reference
29       last       Last symbol of its burst
28       first      First symbol of its burst
27:24    remote     Remote ID of the burst
23:12    soft_i     Soft symbol I, 12 bits, two's complement, Q2.9
11:0     soft_q     Soft symbol Q, 12 bits, two's complement, Q2.9
=======  =========  ======================================================

The combiner never waits for the decoder. The queue behind the port holds
256 words in all, counting every word that has been queued and has not yet
moved at the port, the output register included. When 255 words are held, a
word that is not the last of its burst is dropped, so that the last word of a burst always finds a place while fewer
than 256 are held. Each drop sets ``STATUS.fifo_overflow``, and the next word
that is queued carries ``gap``.

4 Register ring
===============

4.1 Frames
----------

The ring carries one 9-bit symbol per ``ring_clk`` cycle. A symbol with bit 8
high starts a frame; the six symbols that follow, with bit 8 low, complete it.
Symbols with bit 8 low outside a frame are idle and pass unchanged. The block
is one node of the ring and forwards every symbol with a fixed latency of 12
``ring_clk`` cycles from ``ring_in`` to ``ring_out``. The frame is laid out as
in Table 4, most significant byte first.

Table 4. Ring frame

======  ==========  =============================================================
Byte    Bits        Meaning
======  ==========  =============================================================
0       7:6         Operation: 00 read, 01 write, 10 done, 11 not done
0       5:0         Hop count
1       7:0         Address bits 15 to 8
2       7:0         Address bits 7 to 0
3 to 6  7:0         Data bits 31 to 0; write data on the way in, read data on the way out
======  ==========  =============================================================

A read or write frame whose hop count is zero is executed by this node. The
node replaces the operation with done or not done and, for a read that is
done, the data bytes with the read data, and forwards the frame with hop count
zero. A read or write frame with a non-zero hop count is forwarded with its
hop count decreased by one. Done and not-done frames pass unchanged.

An access is not done when the core is in reset, when it is a memory access
while MBIST is running, when
the addressed memory is not open to the ring (Section 4.3), when the previous
access of this node has not finished, or when the address is unmapped. A not
done read returns zero data. The core performs a done access exactly once,
and an access answered not done is not performed, with one exception. When
``rst_n`` is asserted while the core is performing an access, the answer is
not done although the access may have been made. A register write is then
undone by the reset itself, but a memory write may stand, so the host writes
the word again. A frame for this node must
start 16 ``ring_clk`` cycles or more after the previous one for this node,
whether the previous frame was done or not; an earlier one is answered not
done.

Done means that the access was performed. A core reset after it resets the
registers as usual, and the host sees that reset in STATUS.train_reload. The
response deadline is the ``ring_clk`` cycle in which the node must emit the
frame's byte 0, a fixed number of cycles after byte 0 came in.

``ring_rst_n`` is the reset of the whole ring and must be asserted on every
node together, because a node in reset emits idle symbols and would cut short
a frame that it had begun to forward.

4.2 Registers
-------------

Addresses below 0x8000 select the registers of Table 5. Each is 32 bits wide;
bits that the table does not name read as zero and ignore writes. A write to
ID or GRADE is answered done and changes nothing. Every other address below
0x8000, from 0x0008 to 0x000E and from 0x0010 on, is unmapped. When a
write-1-to-clear meets the event that sets the same flag in one cycle, the
flag stays set. Fields marked
"burst" are sampled when a burst's load begins and hold for that burst, so a
write during a burst takes effect at the next one.

GRADE is a constant of the layout, added in release 1.5 by a change of the
metal layers alone, and the release 1.4 blocks answer its address not done.
The eight-lane derivative of release 1.6 carries it in its RTL.
A host tells the grades apart by its value, which no reset changes.

Table 5. Registers

=======  ============  ======  ======  =========================================================
Address  Name          Bits    Access  Function
=======  ============  ======  ======  =========================================================
0x0000   ID            31:0    RO      0x4745_0001
0x0001   CONTROL       0       RW      enable: strobes are accepted
0x0001   CONTROL       1       RW      qam16: 1 selects the 16-QAM slicer, 0 QPSK (burst)
0x0001   CONTROL       2       W       train_loaded: writing 1 clears STATUS.train_reload
0x0001   CONTROL       7:4     RW      mu: tap step, a right shift of 0 to 15 (burst)
0x0001   CONTROL       11:8    RW      muc: combiner step, a right shift of 0 to 15 (burst)
0x0002   BURST         11:0    RW      burst_len: symbols in a burst, 1 to 4095 (0 reads as 1) (burst)
0x0002   BURST         24:16   RW      train_len: training symbols, 0 to 256, larger values act as 256 (burst)
0x0003   LOOP          4:0     RW      gain_phase: right shift into the phase (burst)
0x0003   LOOP          13:8    RW      gain_freq: right shift into the frequency (burst)
0x0003   LOOP          20:16   RW      gain_drift: right shift into the drift (burst)
0x0004   DESKEW        4:0     RW      deskew of branch 0 in samples (burst)
0x0004   DESKEW        12:8    RW      deskew of branch 1 (burst)
0x0004   DESKEW        20:16   RW      deskew of branch 2 (burst)
0x0004   DESKEW        28:24   RW      deskew of branch 3 (burst)
0x0005   STATUS        0       W1C     input_overrun: a beat found the raw-beat queue full
0x0005   STATUS        1       W1C     strobe_in_load: a strobe cancelled a load
0x0005   STATUS        2       W1C     strobe_in_run: a strobe ended a run
0x0005   STATUS        3       W1C     strobe_in_writeback: a strobe waited for a write-back
0x0005   STATUS        4       W1C     invalid_id: a strobe carried an ID above 11
0x0005   STATUS        5       W1C     strobe_replaced: a pending strobe was replaced by a newer one
0x0005   STATUS        6       W1C     fifo_overflow: a soft-symbol word was dropped
0x0005   STATUS        7       W1C     strobe_refused: a strobe came while disabled, in MBIST or with train_reload set
0x0005   STATUS        8       RO      train_reload: the training references must be written again
0x0005   STATUS        9       RO      busy: the sequencer is not idle
0x0005   STATUS        10      RO      mbist: MBIST is running
0x0006   CACHE_VALID   11:0    RW      Valid flag of each remote's cached state; writes are done only while disabled and idle, not while MBIST runs and not in the cycle in which its end clears the flags
0x0007   SYMBOLS       31:0    RO      Soft-symbol words queued since reset, wrapping
0x000F   GRADE         31:0    RO      0x0003_2404 in ``lanes4``, 0x0003_1A06 in ``lanes6``, 0x0003_1408 in ``lanes8``
0x000F   GRADE         3:0     RO      LANES: MAC lanes of the grade
0x000F   GRADE         13:8    RO      T: cycles a symbol, ceil(128 / LANES) + 4
0x000F   GRADE         19:16   RO      Change revision: 1 in releases 1.5 and 1.6, 2 in release 1.8, 3 from release 1.9
=======  ============  ======  ======  =========================================================

4.3 Memories
------------

Addresses from 0x8000 select a memory word, as in Table 6. Addresses from
0x8000 outside Table 6 are unmapped. A 16-bit memory
returns its word in data bits 15 to 0 and writes them. A ring access to a
memory waits for a free cycle of the memory's port, which comes within
two core cycles.

Table 6. Memory space

=================  ===========  ================  ======================================
Address            Memory       Open to the ring  Content
=================  ===========  ================  ======================================
0x8000 to 0x80FF   ``u_train``  always but MBIST  Training reference n at word n
0x9000 to 0x90FF   ``u_tapm0``  sequencer idle    Taps, cache and loop state of branch 0
0xA000 to 0xA0FF   ``u_tapm1``  sequencer idle    Branch 1
0xB000 to 0xB0FF   ``u_tapm2``  sequencer idle    Branch 2
0xC000 to 0xC0FF   ``u_tapm3``  sequencer idle    Branch 3
=================  ===========  ================  ======================================

The word layout of the tap memories is given in Section 4 of the
specification. A training reference word holds I in bits 15 to 8 and Q in
bits 7 to 0, each Q0.7.

5 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. The block has no boundary register, so EXTEST and SAMPLE/PRELOAD select
the bypass register. Table 7 lists the instructions; every code that it does
not list selects the bypass register.

Table 7. Instructions

======  ==============  ========  ===================================================
Code    Instruction     DR bits   Function
======  ==============  ========  ===================================================
0000    EXTEST          1         Bypass
0001    SAMPLE/PRELOAD  1         Bypass
0010    IDCODE          32        0x1A5E_0001 (version 1, part 0xA5E0, manufacturer 0x000)
1000    MBIST_CTRL      1         Update-DR with 1 requests an MBIST run
1001    MBIST_STATUS    32        Captured status (Table 8)
1111    BYPASS          1         Bypass
======  ==============  ========  ===================================================

IDCODE is selected after a TAP reset. Data registers shift in from ``tdi``
least significant bit first.

Table 8. MBIST_STATUS

=======  ===============  ===============================================================
Bits     Name             Meaning
=======  ===============  ===============================================================
0        busy             A run is in progress
1        done             The last accepted run has finished
2        pass             The last run found no fault in any macro
3        refused          The last request was refused (Section 8 of the specification)
4        train_reload     The training references must be written again
14:5     fail             One bit a macro: hist0 to hist3, tapm0 to tapm3, train, soft
28:16    cycles           Core cycles of the last run, from start to done
=======  ===============  ===============================================================

6 Timing of tdo
===============

``tdo`` is launched by a register on the falling edge of ``tck``, as IEEE
1149.1 requires, and is high while no data register or the instruction
register is being shifted. In the functional and MBIST modes it is timed
against the falling edge with 45% of the ``tck`` period as output delay. In
the shift and capture modes the TAP is clocked from ``clk``, so the
falling-edge register launches on the falling edge of the core clock. In
shift the tester strobes ``tdo`` half a shift period after that edge, so its
output delay is 50% of 40 ns. In capture ``tdo`` is not observed, and it is
timed from one falling edge to the next with 45% of 7.04 ns as output delay,
like the other test-mode ports. A falling-edge launch against a rising-edge
strobe at 45% of 7.04 ns would leave 0.36 ns too little.
