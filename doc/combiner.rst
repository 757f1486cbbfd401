.. ============================================================================
.. combiner.rst          Combiner, soft-symbol queue and register file
.. ============================================================================

======================================================
Ganga-EQ combiner, soft-symbol queue and register file
======================================================

1 Combiner
==========

1.1 Design
----------

The combiner ``mrc_combiner`` forms the output y(n), the decision, the error,
the branch errors and the phase errors of every symbol and updates the four
weights, with the arithmetic of Section 3.5 of the Ganga-EQ specification.
Each branch has two multipliers, one for each rail, so the four
complex-by-real products c_b z_b are formed in parallel. The same eight
multipliers then serve the three other products of the symbol in turn, since
symbols arrive at most once every 20 cycles.

Every multiplier is 16 by 13 bits, signed, and is pipelined over two stages.
The first stage registers the partial products a b[6:0] and a b[12:7], each
about 16 by 7 bits. The second stage adds the two halves inside the consumer,
together with the consumer's other operands and its rounding constant. The b
operand carries c_b as a positive 13-bit value, or e or d sign-extended.

The combiner is built from the modules of Table 1.

Table 1. Combiner modules

================  ===================================================================
Module            Function
================  ===================================================================
``mrc_combiner``  Pipeline control, weighted sum, decision, error, soft-symbol word
``mrc_branch``    Operand selection, multipliers, e_b, phi_b and weight of one branch
``mrc_mult``      First stage of a 16 by 13 multiplier
``mrc_train``     Port of ``u_train``: reference reads and ring access
``mrc_slicer``    QPSK and 16-QAM decision of one rail
``mrc_sat``       Signed saturation to a narrower width
================  ===================================================================

1.2 Pipeline
------------

Cycle 0 is the cycle in which ``z_valid`` is high. MRC_LATENCY is 7, so
``err_valid`` is high in cycle 7 of every symbol. The combiner keeps no copy
of z. The products of cycles 4 and 5 read z_b from the lanes, which must
therefore hold it from cycle 0 to cycle 5. They do, since a branch loads z
only with the last product of the next symbol, T - 1 cycles after
``z_valid`` at the earliest, and the assertion ``a_z_held`` checks it. Table 2 gives the products
that enter the multipliers in each cycle and the registers that are valid in
it.

Table 2. Combiner pipeline

=====  ============================  ==================================================  ================
Cycle  Multiplier inputs             Registers valid                                     Output
=====  ============================  ==================================================  ================
0      c_b z_bI, c_b z_bQ            none                                                ``z_valid`` in
1                                    partials of c_b z_b, index and flags
2                                    sum over b of c_b z_b plus 2^10, bits 30 to 11
3      c_b e_I, c_b e_Q              d, e, soft-symbol word                              ``word_valid``
4      e_I z_bI, e_Q z_bQ            partials of c_b e
5      z_bQ d_I, z_bI d_Q            e_b, partials of the weight gradient
6                                    weight step, partials of the phase products
7                                    phi_b, c_b(n+1)                                     ``err_valid``
=====  ============================  ==================================================  ================

In cycle 2 the sum is saturated to y, the slicer or the training reference
gives d, and e and the soft symbol are formed from it, so y itself is not
stored. The product c_b e comes first because e_b is on the decision loop.
The weight gradient follows, so that c_b(n+1) is final in cycle 7 together
with ``err_valid``, and ``weight`` can be sampled from that cycle on. The
phase products come last, since phi_b and e_b are presented together.

The outputs ``err_i`` and ``err_q`` change in cycle 5 and ``phase_err`` and
``weight`` in cycle 7, and each holds until the same cycle of the next
symbol, so they need only be sampled with ``err_valid``. The pipeline takes a
new symbol every 8 cycles at most, which an assertion checks, against the
period T of 20 cycles or more.

``weight_load`` loads ``weight_load_value`` at the end of its cycle and takes
precedence over an update in the same cycle. ``empty`` is low from the cycle
of ``z_valid`` through cycle 7.

1.3 Widths
----------

The internal widths follow from the extremes of the formats, as in Table 3.
No intermediate sum can overflow, so saturation happens only where the
specification applies it.

Table 3. Internal widths

=========================================  =====  ==============================================
Quantity                                   Bits   Largest magnitude
=========================================  =====  ==============================================
Partial product a b[6:0]                   23     2^15 times 127
Partial product a b[12:7]                  22     2^15 times 2^5
Product                                    29     4095 times 2^15, below 2^27
Sum of four products plus 2^10             31     below 2^29
c_b e plus 2^10                            29     4095 times 2^11, below 2^23
e_I z_bI + e_Q z_bQ + 2^(10+muc)           30     2^27 plus 2^25
Weight step after the shift by 11 + muc    20     below 2^18
z_bQ d_I - z_bI d_Q + 2^10                 30     2^27
=========================================  =====  ==============================================

1.4 Training references
-----------------------

A hint (``period_start``) with ``period_index`` below ``cfg_train_len`` reads
word ``period_index`` of ``u_train``. The reference is kept in one of two
registers, selected by bit 0 of the symbol index, because the hint of symbol
n+1 can arrive before z of symbol n. Table 4 gives the timing from a hint in
cycle h.

Table 4. Reference read

=====  ==========================================================
Cycle  Event
=====  ==========================================================
h      Hint, port registers loaded
h+1    ``u_train`` read
h+3    Word on ``train_dout``
h+4    Reference register valid
h+12   Earliest z of the symbol, which uses the reference in h+14
=====  ==========================================================

The reference of symbol n is replaced 4 cycles after the hint of symbol n+2,
so z of symbol n must arrive no later than one cycle after that hint. The
decision loop of the lanes keeps it much earlier.

1.5 Ring access to u_train
--------------------------

A ring access takes any cycle that a reference read does not use. A request
in cycle r reaches the macro in cycle r+1, or in r+2 when a hint arrives in
cycle r. Hints are a period apart, so a request waits one cycle at most.
``train_ring_ack`` is high in cycle r+3 or r+4, and ``train_ring_rdata`` comes
straight from the wrapper's capture register, so it is valid in the cycle of
``train_ring_ack`` only.

The memory enables are registered, and a decision taken while ``mbist_busy``
is high drives none of them. A ring request in that time is still answered,
with ``train_ring_ok`` low, and the register file reports it not done. An
access decided in the last cycle before ``mbist_busy`` rises reaches the
macro in the first busy cycle and is answered with ``train_ring_ok`` high,
so the register file reports it done although the run then overwrites the
word.

2 Soft-symbol queue
===================

2.1 Design
----------

The queue ``sym_fifo`` keeps ``u_soft`` as a circular buffer of 256 words,
written on port A and read on port B, with five output slots in flip-flops.
Slot 0 drives ``sym_valid`` and ``sym_data``. A word is held from the cycle
after it is accepted until it moves at the port. The count of held words is
the sum of the words stored in ``u_soft`` and the words read out of it that
have not yet moved, so the output slots are included as the interface
document requires.

The drop rule of Section 3 of the interface document is applied to the count
at the start of the cycle in which the word arrives, as Table 5 shows. A word
that meets a move in the same cycle therefore sees the count before the move.

Table 5. Drop rule

============================  ========================
Words held                    Words accepted
============================  ========================
0 to 254                      every word
255                           last word of a burst only
256                           none
============================  ========================

``queued`` pulses in the cycle after a word is accepted and ``overflow`` in
the cycle after a word is dropped. A drop sets the gap flag, which the next
accepted word carries in bit 31. A word that arrives with ``clear`` or while
``mbist_busy`` is high is dropped in the same way.

2.2 Read pipeline
-----------------

The read decision uses registers only, because ``sym_ready`` arrives late in
the cycle. It reaches nothing but the slots and the counters. Table 6 gives
the read pipeline from a decision in cycle x.

Table 6. Read pipeline

=====  ================================================================
Cycle  Event
=====  ================================================================
x      Decision: words in ``u_soft``, fewer than 5 outstanding, no MBIST
x+1    ``u_soft`` port B read
x+2    Macro output captured in the wrapper
x+3    Word on ``soft_b_dout``, written into the first free slot
x+4    Word in slot 0 at the earliest
=====  ================================================================

A word counts as outstanding from cycle x+1 until it moves, which is cycle
x+4 at the earliest. At one word per cycle, four words are outstanding, and a
fifth slot lets the decision read in every cycle. Five slots therefore move
one word per cycle while ``sym_ready`` stays high. A word accepted into an
empty queue is valid at the port 5 cycles after its ``word_valid``.

2.3 Clear and reset
-------------------

``clear`` empties ``u_soft`` and drops the gap flag. Words already in the
slots stay, because a valid word must not be withdrawn. MBIST starts only
with the queue empty, so in normal operation no word is in the slots then.
``rst_n`` empties the whole queue, and ``sym_valid`` is low during reset and
until a word has been queued.

3 Register file
===============

3.1 Design
----------

The register file ``ring_regfile`` holds the registers of Table 5 of the
interface document and passes memory accesses to the ``u_train`` port of the
combiner and to the tap memory port of the sequencer. It takes one access at
a time. The answer times are given in Table 7, counted from the cycle of
``bus_req``.

Table 7. Answer times

===================================  ========  ==================================================
Access                               Cycles    bus_ok
===================================  ========  ==================================================
Register read or write               1         1
CACHE_VALID write                    2         ``cache_valid_ok`` in the cycle of the write pulse
``u_train`` word                     5 or 6    ``train_ring_ok``
Tap memory word                      3 to 6    ``tap_ring_ok``
Unmapped address                     1         0
Memory access while ``mbist_busy``   1         0
===================================  ========  ==================================================

A memory request leaves in the cycle after ``bus_req``, and the answer
follows one cycle after ``train_ring_ack`` or ``tap_ring_ack``, each of which
comes within 4 cycles. Every access is therefore answered within 6 cycles. A
read that is not done returns zero data, and a write returns zero data.
``bus_ok`` is taken from the signal that performs the access, so an access is
answered done exactly when it was performed.

3.2 Registers
-------------

Every field resets to zero, except that burst_len reads 1 and train_reload is
set. A write of 0 to burst_len stores 1, and train_len is stored as written.
An event pulse in the cycle of a write-1-to-clear of its flag leaves the flag
set, and ``mbist_end`` in the cycle of a train_loaded write leaves
train_reload set. SYMBOLS counts ``ev_symbol_queued`` and wraps.

The memory space is decoded as in Table 8.

Table 8. Memory decode

=================  ===================  ======================================
Address            Port                 Word
=================  ===================  ======================================
0x8000 to 0x80FF   ``train_ring_*``     Address bits 7 to 0
0x9000 to 0x90FF   ``tap_ring_*``       Branch 0, address bits 7 to 0
0xA000 to 0xA0FF   ``tap_ring_*``       Branch 1
0xB000 to 0xB0FF   ``tap_ring_*``       Branch 2
0xC000 to 0xC0FF   ``tap_ring_*``       Branch 3
=================  ===================  ======================================

4 Verification
==============

The unit testbenches in ``tests/units_mrc`` run with ``make units-mrc``, each
in the four-state simulator and in Verilator. The combiner's expected values
come from a script that evaluates the formulas of the specification
independently of the RTL, and it refuses to write its vectors unless every
saturation limit is reached. The benches check what Table 9 lists.

Table 9. Unit testbenches

======================  =================================================================
Bench                   Checks
======================  =================================================================
``mrc_combiner_tb``     226 symbols in 37 bursts, every output in its cycle, both limits
                        of y, e, e_b, phi_b, the soft symbol and c_b, the slicer
                        boundaries, hints 12 cycles ahead of z, ring reads on hint
                        cycles, the ``u_train`` table written and read over the ring,
                        no access during MBIST
``sym_fifo_tb``         Drop rule at 255 and 256 words, gap and overflow, one word per
                        cycle while draining 256 words, random stalls, clear, reset with
                        words held, the fill latency, no access during MBIST
``ring_regfile_tb``     Every field and its output, reset values, write-1-to-clear with
                        events in the same cycle, train_reload, SYMBOLS and its wrap,
                        unmapped addresses, memory accesses at every answer delay,
                        not-done cases, answer times, every train and TAP ring request
                        against the bus of its start cycle while the bus moves around it
``lane_scheduler_tb``   At four lanes, 12 bursts of 1 or 6 symbols with late and
                        back-to-back samples: one prime ahead of the first period, the
                        period index and symbol count, the cycle in which each period
                        opens, done after the last period
``mrc_train_tb``        All 256 ``u_train`` words written and read over the ring, one
                        hint a word, both reference parities in every cycle against
                        the word of their last hint, no memory access for a hint at or
                        above train_len, every reference bit seen at 0 and at 1
======================  =================================================================

All eight runs passed on the gated RTL of release 1.2. Each bench was
also run against a copy of its unit with one deliberate fault, and failed
every time, as Table 10 shows.

Table 10. Deliberate faults

====================================================  =====================
Fault                                                 Failing bench
====================================================  =====================
Rounding constant of e_b one lower                    ``mrc_combiner_tb``
16-QAM outer level from 512 instead of 1024           ``mrc_combiner_tb``
Reference registers of the two parities swapped       ``mrc_combiner_tb``
Weight clamped at 4094                                ``mrc_combiner_tb``
Ring request not kept when a hint takes the port      ``mrc_combiner_tb``
Drop rule at 254 words                                ``sym_fifo_tb``
Four output slots                                     ``sym_fifo_tb``
Gap bit not written                                   ``sym_fifo_tb``
Write-1-to-clear winning over an event                ``ring_regfile_tb``
Registers decoded up to 0x000F                        ``ring_regfile_tb``
train_reload reset to 0                               ``ring_regfile_tb``
Ring request bank loaded after the start, not at it   ``ring_regfile_tb``
``primed`` cleared where it is set                    ``lane_scheduler_tb``
Bit 0 of the odd reference held at 0                  ``mrc_train_tb``,
                                                      ``mrc_combiner_tb``
====================================================  =====================

5 Size
======

Each unit was synthesized alone for the slow corner (1.08 V, 125 C) at
7.04 ns, with 1.0 ns of input and output delay on its ports and 3.5 ns on the
soft-symbol port. The figures of Table 11 are estimates of synthesis without
a layout, and every unit met the clock in them.

Table 11. Synthesis estimate

================  ======  =========
Unit              Cells   Registers
================  ======  =========
``mrc_combiner``  14,563  975
``sym_fifo``      956     247
``ring_regfile``  856     204
================  ======  =========

The eight multipliers and their second-stage adders take most of the
combiner. Synthesis spends any spare time on area, so the estimate shows that
each path fits the clock but gives no margin. The margin is known only after
layout.
