.. ============================================================================
.. reset-time-zero.rst   Gated registers and a reset held from time 0
.. ============================================================================

=========================
Reset held from time zero
=========================

1 Finding
=========

The locked testbench drives ``rst_n``, ``ring_rst_n`` and ``trst_n`` low
from their declarations, so no reset has an edge at time 0. In the sign-off's
Verilator run of the RTL, BURST then read 0 before its first write, against
its reset value of 0x0000_0001 (``burst_len`` 1). The grade case therefore
writes every gated register before it reads it back.

2 Cause
=======

Every register of the core that has a reset is written as ``always_ff
@(posedge clock or negedge core_rst_n)``. Such a block runs only on an event. On a free clock
it is entered at the first rising edge, takes the reset branch and clears,
so the reset then acts synchronously in simulation. Behind a clock gate the
enable is low during reset, the gate passes no edge, and the register waits
for a falling edge on ``core_rst_n``.

``core_rst_n`` is the output of the reset synchronizer, its ``release_q``
stage through the test-mode multiplexer. That stage is cleared
asynchronously by the pin and clocked by the free ``clk``, so the gates
never hold it back. In Verilator the variables start at 0 (the sign-off's
bench runs have no random start), which makes ``release_q`` and
``core_rst_n`` 0 from the start. The synchronizer's output never falls, and
a register behind a gate sees neither a clock edge nor a reset edge and
keeps its start value. A register that resets to 0 happens to read right
from a zero start. The synthesized six-lane netlist has 2,249 flops with an
asynchronous reset behind a clock gate, and exactly two of them reset to 1:
``u_regfile.cfg_burst_len[0]`` (BURST) and ``u_seq_control.burst_len[0]``.

The clock-gate wrapper is not at fault. It only instantiates the kit cell,
which has no ``FUNCTIONAL`` section, and the cell's model latches GATE or
SCE while CLK is low and gives GCLK = CLK and the latch. With the enable low
it passes no edge, as the silicon does. The RTL is not at fault either. The
cell's clear is a level, and the gate-level result of Section 4 shows every
register cleared before the first clock edge.

3 Demonstration
===============

A small testbench outside the project holds a reset low from its
declaration for 4 ``clk`` cycles (28.16 ns). It places three 12-bit
registers with the reset value 1 around the project's synchronizer and
clock-gate wrapper:

- ``gated_sync``, BURST's form, with a gated clock and a clear from the synchronizer
- ``gated_direct``, the same register cleared straight from the pin
- ``free_sync``, with a free clock and a clear from the synchronizer

Table 1 gives the values after 28.16 ns, with the falling edges counted on
``core_rst_n``.

Table 1. Registers after the reset, outside the project

=======================================  ============  ==============  ===========  =====================
Run                                      gated_sync    gated_direct    free_sync    Falls of core_rst_n
=======================================  ============  ==============  ===========  =====================
Verilator, zero start (as sign-off)      0             0               1            0
Verilator, all ones                      1             4095            1            1
Verilator, random starts 1 to 8          1 in 4 of 8   never 1         1            1 in the same 4
Verilator with X-to-0 edges at time 0    1             1               1            1
Four-state simulator, X start            1             x               1            1
=======================================  ============  ==============  ===========  =====================

The gated register is cleared exactly when ``core_rst_n`` falls. It falls
only when ``release_q`` starts at 1 and is cleared at the first ``clk``
edge. In four states it starts unknown, and the change from x to 0 counts
as a falling edge. The register cleared from the pin does not clear in any
of these runs, because a declaration's initial value makes no event. The
fourth row adds Verilator's time-0 edges (``--x-initial-edge``), which the
sign-off does not use, and every register clears.

The same testbench around the six-lane RTL, with all three resets held
for 160 ns and the assertions left out (one fires from a random start
before the reset has acted), read:

::

    zero start    release_q=0 core_rst_n=0  BURST: burst_len=0 train_len=0  CONTROL.enable=0  train_reload=1 (free clock)
    random 6      release_q=0 core_rst_n=0  BURST: burst_len=183 train_len=165  CONTROL.enable=1  train_reload=1 (free clock)
    four-state    release_q=0 core_rst_n=0  BURST: burst_len=1 train_len=0  CONTROL.enable=0  train_reload=1 (free clock)

Random starts 1 to 5 and the all-ones start gave ``burst_len=1``.

4 Gate level
============

``scripts/reset_start.py`` (``make reset-start``) checks a synthesized
netlist in the four-state simulator on the kit's cell and SRAM models. The
testbench holds ``rst_n``, ``ring_rst_n`` and ``trst_n`` low from their
declarations, as the locked testbench does, with ``test_mode`` and
``scan_en`` at 0. The three clocks run at 7.04, 40 and 50 ns for 160 ns,
which is the longest minimum reset length (4 ``ring_clk`` cycles, which also
covers 4 ``clk`` and 2 ``tck`` cycles). Every register is read at 1 ns,
before any clock edge, and again at 161 ns with the resets still held. Six
starts are run:

- every flop and clock-gate latch unknown
- all zeros and all ones
- three random starts (seeds 1 to 3)

For the known starts each stateful kit cell is given a copy of its model
whose table starts at 0 or at 1. At 1 ns every plain flop must still
show the start that was drawn for it, which shows that the start was taken.

The checked registers are the following:

- every flop with a reset pin on a reset net, which must read 0 with RESET_B at 0 at both times
- the flops whose synthesized name gives a synchronous reset, which must read their reset value at 161 ns

Registers that reset to 1 (``$_DFF_PN1_``) are held inverted in the cell,
so they also read 0. Table 2 gives the counts.

Table 2. Registers after a reset held from time 0

===================================  =====================  =====================
Figure                               ``lanes6``             ``lanes8``
===================================  =====================  =====================
Flops                                7,865                  8,301
With an asynchronous reset           2,744                  2,750
Of these, behind a clock gate        2,249                  2,249
Reset synchronously                  32                     32
Plain, not checked                   5,089                  5,519
Cleared at 1 ns, every start         2,744 of 2,744         2,750 of 2,750
At reset value at 161 ns             2,776 of 2,776         2,782 of 2,782
Plain unknown at 161 ns, X start     4,583                  4,971
Plain unknown at 161 ns, others      400                    400
===================================  =====================  =====================

The synchronous ones are ``u_seq_cache.tap_ring_rdata``, which loads 0 at
the first ``clk`` edge while ``ring_pipe`` is cleared. The netlists were
``build/lanes6/synth/ganga_eq.v`` (SHA-256 8bd9673e...) and the eight-lane
netlist of the derivative (``build/lanes8/synth/ganga_eq.v``, SHA-256
efd69ebe...). The logs read:

::

    start x: 2744 of 2744 asynchronous registers reset at 1 ns, before any clock edge, 2776 of 2776 registers at their reset value at 161 ns, 4583 of 5089 plain flops unknown
    reset start: PASS, all 2776 registers at their reset value from 6 starts
    start x: 2750 of 2750 asynchronous registers reset at 1 ns, before any clock edge, 2782 of 2782 registers at their reset value at 161 ns, 4971 of 5519 plain flops unknown
    reset start: PASS, all 2782 registers at their reset value from 6 starts

The simulator's own random start of its sequential tables gave the same
counts (two seeds on ``lanes6``, one on ``lanes8``). ``make
reset-start-refuses`` ties high the RESET_B pin of the gated
``u_regfile.cfg_burst_len[1]`` in a copy. Both netlists then fail, from
the X start and from each of the five known starts:

::

    FAIL start x: u_regfile.cfg_burst_len[1]$_DFF_PN0_ reads x at 1 ns, before any clock edge, reset value 0, RESET_B 1
    reset_start_tied: refused as expected

5 Verdict
=========

This is a weakness of the RTL simulation and not a fault of the design.
In the sign-off's RTL runs, a register behind a clock gate misses the reset
that is held from time 0 and keeps its start value until it is first
written or until a later reset pulse, which does make ``core_rst_n`` fall.
The gate-level runs of the sign-off flatten each asynchronous flop with a
power-on event at time 0, so they do not share this weakness. No RTL change
is proposed for either the released parts or the derivative.

A case that reads a gated register's reset value must write it first or
pulse the core reset once, as the grade case does.

6 Not checked
=============

- Only the synthesized netlists were run. The scan-inserted and final netlists of either grade were not.
- Test mode (reset bypass) and the release of the resets were not run here.
- The 5,089 and 5,519 plain flops have no reset and were not checked. The 400 that stay unknown from the known starts were not traced.
- Memory contents and the SRAM models' own registers started unknown in every run.
- The simulations have no delays, so recovery and removal at release were not covered.
- The reset values of the RTL were taken from the synthesized register names and were not compared with the RTL text bit by bit.
- The locked testbench and its cases were not rerun for this record.
