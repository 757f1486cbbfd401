.. ============================================================================
.. test.rst              Ganga-EQ scan, TAP and memory test
.. ============================================================================

================================
Ganga-EQ test and infrastructure
================================

1 Design
========

Production test of ``ganga_eq`` has two parts. Every flip-flop of the design
is on one of eight scan chains, the spare flops alone excepted ("Ganga-EQ
specification", Section 12.4), and the ten SRAM macros are tested by a March C- controller
through their BIST ports. The controller is started and read through the
IEEE 1149.1 TAP of the Ganga-EQ interface document, Sections 5 and 6. The same units
contain the SRAM wrappers, the clock gate, the synchronizers, the test clock
multiplexer and the ring node, whose crossings are given in Section 5.

The units are made up of the modules of Table 1.

Table 1. Modules

====================  ============  ================================================================
Module                Clock         Function
====================  ============  ================================================================
``sram_1p_256x16``    ``clk``       Wrapper of RM_IHPSG13_1P_256x16_c2_bm_bist with its BIST port
``sram_2p_256x32``    ``clk``       Wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist, parameter WRITE_PORT
``clock_gate``        any           sg13g2_slgcp_1, GATE from ``enable``, SCE from ``scan_en``
``sync_2ff``          any           Two-flop synchronizer, parameter RESET_VALUE
``reset_sync``        any           Asynchronous assert, release after two edges, the pin in test
                                    mode
``test_clock_mux``    none          sg13g2_mux2_1, A0 functional clock, A1 test clock, S
                                    ``test_mode``
``tap_controller``    ``tck``       TAP, instruction and data registers, MBIST crossings
``mbist_controller``  ``clk``       March C- sequencer, status and ten comparators
``mbist_compare``     ``clk``       Read comparator of one macro with a sticky fail bit
``ring_node``         ``ring_clk``  Ring frame handling and its four-phase crossing into ``clk``
====================  ============  ================================================================

1.1 Memory wrappers
-------------------

Each wrapper ties A_DLY and B_DLY high, ties the functional and BIST bit
masks to all ones and drives BIST_CLK from ``clk``. The functional MEN is
gated low by ``func_hold``. A port used only for reads has its write enable
and data tied low, and a port used only for writes has its read enable tied
low. WRITE_PORT is "B" for the tap memories and "A" for the soft-symbol queue.

Every DOUT pin feeds a capture register with no logic in front of it, and
both ports of a two-port macro have one because MBIST reads both. The macro
holds DOUT from one read to the next, so the register loads on every edge
and still holds the last read without an enable. A read issued in cycle t
gives its data on ``dout`` in cycle t+2 and holds it until the next read of
that port.

2 Scan
======

2.1 Structure
-------------

The scan structure is summarized in Table 2. Scan flops, chains and lockup
latches are inserted after placement, and more lockup latches once the
clock tree is built. The RTL provides the gates and multiplexers that make
every flop controllable in test mode.

Table 2. Scan structure

=======================  ================================================================
Item                     Arrangement
=======================  ================================================================
Chains                   Eight, ``scan_in[i]`` to ``scan_out[i]``, balanced to one flop,
                         stitched in placement order with the flops of one clock source
                         kept together
Lockup latches           sg13g2_dllrq_1 behind a rising-edge flop where the next flop has
                         another clock source (the ``clk`` pin, a clock gate or a test
                         clock multiplexer), and where the two sit on distant branches of
                         the built tree (specification Section 8.1)
Clock gates              ``clock_gate``, with ``scan_en`` on SCE, so that gated flops
                         shift
Test clock multiplexers  ``test_clock_mux`` on the ``ring_clk`` and ``tck`` domains, fed
                         from a matched point of the ``clk`` tree
Resets                   ``reset_sync`` passes the reset pin directly while ``test_mode``
                         is high
Macros                   Not on a chain, while their capture registers are
``tdo`` register         Falling-edge flop, clocked by the inverted ``clk`` in test mode
=======================  ================================================================

In shift and capture every domain runs on ``clk``. The ``tdo`` register is
the only falling-edge flop and leads chain 0, so the rising-edge flop behind
it takes its data half a cycle later and no latch is needed there. A lockup
latch is transparent while the clock of the flop ahead of it is low, so it
holds the bit through the high phase and adds no shift cycle.

2.2 Chains
----------

The chains of each grade's final layout in run 70 are listed in Table 3, as
placement wrote them to its STIL description, with the lockup latches that
each held. From release 1.9 the clock-tree stage writes the chain
definition again with every latch in its place, and the layouts of run 92
hold 556 (``lanes4``), 565 (``lanes6``) and 665 (``lanes8``) latches, of
which 323, 339 and 423 stand on distant branches of the tree. A latch stands wherever a chain passes from one clock gate or
clock branch to another, so the gating of every bank of 8 or more flops
raised their number from 14 to 249 in ``lanes4`` and to 233 in ``lanes6`` at
release 1.2 (run 63). The release 1.4 layouts of run 70 hold 243 and 235,
the numbers that the sign-off's structure check lists. Every chain ends on a
``clk`` flop with a reset that is not the first stage of a synchronizer, so
that no scan output is unknown after reset in functional use and none is
launched from the ring or TAP domain.

Table 3. Scan chains, run 70

=====  ===============  ================  ======  =======  ======  =======
                                          ``lanes4``       ``lanes6``
                                          ---------------  ---------------
Chain  Input            Output            Flops   Latches  Flops   Latches
=====  ===============  ================  ======  =======  ======  =======
0      ``scan_in[0]``   ``scan_out[0]``   929     2        984     2
1      ``scan_in[1]``   ``scan_out[1]``   929     43       983     105
2      ``scan_in[2]``   ``scan_out[2]``   929     89       983     18
3      ``scan_in[3]``   ``scan_out[3]``   929     5        983     13
4      ``scan_in[4]``   ``scan_out[4]``   929     34       983     18
5      ``scan_in[5]``   ``scan_out[5]``   928     14       983     22
6      ``scan_in[6]``   ``scan_out[6]``   928     25       983     21
7      ``scan_in[7]``   ``scan_out[7]``   928     31       983     36
Total                                     7,429   243      7,865   235
=====  ===============  ================  ======  =======  ======  =======

The eight-lane derivative of release 1.6 is stitched by the same rules on
its own placement. Table 3a gives its chains in the final layout of run 79.
Chains 1 to 4 hold 1,038 flops, so a pattern loads in 1,038 shift cycles
(41.52 us at 25 MHz). The own shift simulation of run 79 shifted 3,130
cycles through all eight chains intact.

Table 3a. Scan chains of ``lanes8``, run 79

=====  ===============  ================  ======  =======
Chain  Input            Output            Flops   Latches
=====  ===============  ================  ======  =======
0      ``scan_in[0]``   ``scan_out[0]``   1,038   3
1      ``scan_in[1]``   ``scan_out[1]``   1,038   110
2      ``scan_in[2]``   ``scan_out[2]``   1,038   22
3      ``scan_in[3]``   ``scan_out[3]``   1,038   2
4      ``scan_in[4]``   ``scan_out[4]``   1,038   20
5      ``scan_in[5]``   ``scan_out[5]``   1,037   22
6      ``scan_in[6]``   ``scan_out[6]``   1,037   21
7      ``scan_in[7]``   ``scan_out[7]``   1,037   38
Total                                     8,301   238
=====  ===============  ================  ======  =======

2.3 Shift and capture
---------------------

A pattern is applied with the pin settings of Table 4. Shift runs at 25 MHz,
and 929 shift cycles (37.16 us) in ``lanes4`` or 983 (39.32 us) in
``lanes6`` load every chain while the previous capture is unloaded. Chain 0
of ``lanes6`` holds 984 flops but shifts in 983 cycles, because it starts
with the falling-edge ``tdo`` register, as the own shift simulation of run 70
measured. ``test_mode`` and ``scan_en`` are constants in the timing of
each mode, so ``scan_en`` must settle before the first ``clk`` edge of the
following shift or capture.

Table 4. Pins in scan test

==================================  ======================================  =====================================
Pin                                 Shift                                   Capture
==================================  ======================================  =====================================
``test_mode``                       1                                       1
``scan_en``                         1                                       0
``clk``                             40 ns period                            Pulses at a period of 7.04 ns or more
``ring_clk``, ``tck``               0                                       0
``rst_n``, ``ring_rst_n``,          1                                       1
``trst_n``
``scan_in[7:0]``                    Driven within the first 4 ns after      Held
                                    each rising ``clk`` edge
``scan_out[7:0]``                   Valid from 22 ns after each rising      Not observed
                                    ``clk`` edge until the next one
==================================  ======================================  =====================================

``scan_in`` is driven early because the first flop of chain 0 is the
falling-edge ``tdo`` register, which takes ``scan_in[0]`` half a period after
the rising edge. The output window of ``scan_out`` is the 45% budget of the period that
the other test-mode ports have.

2.4 Capture budget
------------------

The supply current in capture grows with the number of scan flops that
change state at a capture pulse. With the random scan loads of the power
table, the static drop in capture at the fast corner exceeds the 1.6%
allowance at six and eight lanes (Ganga-EQ integration notes, Section 11).
The test program must keep the share of scan flops that change at each
capture pulse within the budget of Table 4d. The share is counted over all
scan flops of the part (7,429 at four lanes, 7,865 at six and 8,301 at
eight), at both pulses, and the busier pulse counts.

The budget was measured with scan loads of a set share. Such a load takes
the bits of the random load of highest typical power (seed 3 at four lanes,
seed 2 at six and seed 4 at eight) at a random fraction of the chain places,
and 0 at every other place. The 43 flops whose state reaches an enable of a
macro keep the bits of that random load in every load, so every point
carries the macro load of the random one. Each load was simulated on the
final netlist with two ``clk`` pulses at 7.04 ns, and the simulation counted
the flops that changed at each pulse. Each activity then had a grid analysis
of its own at the fast corner, with the sign-off's SPEF and taps and the
supply held at 1.32 V, as in the IR check at the highest power. No figure
was scaled from another. ``make capture-budget`` repeats the measurement. The figures below come from
its run of release 1.8 ("Release 1.8" in ``runs/``, Section 4).

Tables 4a to 4c give the measured points. The random row is the load that
the power table takes for capture.

Table 4a. Capture drop at the fast corner, ``eco_lanes4``

========  ========  =============  =======  =====  =====  ======
Share     Share     Pulse 1 and 2  Power    VDD    VSS    Result
asked     measured  (%)            (mW)     (%)    (%)
========  ========  =============  =======  =====  =====  ======
10%       9.50%     9.50, 2.96     57.47    0.65   0.66   Within
20%       20.61%    20.61, 18.06   103.37   1.00   1.01   Within
30%       30.87%    30.87, 23.03   128.97   1.28   1.33   Within
Random    32.83%    32.83, 24.54   133.18   1.33   1.36   Within
========  ========  =============  =======  =====  =====  ======

Table 4b. Capture drop at the fast corner, ``eco_lanes6``

========  ========  =============  =======  =====  =====  ======
Share     Share     Pulse 1 and 2  Power    VDD    VSS    Result
asked     measured  (%)            (mW)     (%)    (%)
========  ========  =============  =======  =====  =====  ======
10%       10.35%    10.35, 7.45    94.67    0.91   0.79   Within
20%       20.95%    20.95, 13.54   119.17   1.08   0.94   Within
30%       30.35%    30.35, 21.41   150.13   1.41   1.29   Within
32%       32.02%    32.02, 24.17   163.39   1.53   1.38   Within
Random    33.90%    33.90, 27.76   176.09   1.69   1.66   Over
========  ========  =============  =======  =====  =====  ======

Table 4c. Capture drop at the fast corner, ``lanes8``

========  ========  =============  =======  =====  =====  ======
Share     Share     Pulse 1 and 2  Power    VDD    VSS    Result
asked     measured  (%)            (mW)     (%)    (%)
========  ========  =============  =======  =====  =====  ======
10%       9.65%     9.65, 3.83     76.76    0.87   0.96   Within
15%       15.49%    15.49, 9.82    106.19   1.09   1.45   Within
17%       16.71%    16.71, 10.65   109.78   1.17   1.54   Within
18%       18.49%    18.49, 12.61   119.44   1.38   1.72   Over
20%       20.66%    20.66, 13.25   121.32   1.40   1.76   Over
30%       30.73%    30.73, 19.74   138.89   1.61   2.03   Over
Random    33.75%    33.75, 21.88   154.23   1.74   2.18   Over
========  ========  =============  =======  =====  =====  ======

The budget of a part is the highest measured share at which both rails stay
within 1.6%, with no lower point over. Table 4d gives it, with the shares
that the eight random loads of the power table reach (seeds 1 to 8).

Table 4d. Capture budget

==============  ======  ==================  ================  ======
Part            Budget  Lowest share over   Random loads      Mean
==============  ======  ==================  ================  ======
``eco_lanes4``  32.8%   None measured       27.45% to 33.57%  31.05%
``eco_lanes6``  32.0%   33.90% (VDD 1.69%)  25.45% to 33.90%  29.82%
``lanes8``      16.7%   18.49% (VSS 1.72%)  28.94% to 34.92%  32.04%
==============  ======  ==================  ================  ======

At four lanes no measured share exceeds the allowance, and the budget is the
highest share measured with these loads. The random load of highest share
(seed 6, 33.57%) is also within, and higher shares were not reached. At
six lanes the crossing lies between 32.02% and 33.90%, and at eight lanes,
where the VSS rail sets the budget, between 16.71% and 18.49%. Linear
interpolation puts it at 32.84% and 17.30%, which were not measured.

Three of the eight random loads exceed the budget at six lanes, and all
eight at eight lanes, so random fill is not allowed at those grades. The
fill of 0 alone, with the macro enables of the random load, gives a share of
6.62%, 6.36% and 5.91% at four, six and eight lanes. The budget holds for the
macro load of that random load (24.9 to 25.8 mW at four lanes, 48.8 to
53.9 mW at six and 29.2 to 34.5 mW at eight, fast corner).

The drop depends on where the changing flops lie as well as on their share.
At eight lanes, loads made in the same way from the random load of seed 8
gave a VSS drop of 1.05% at 14.38% and 1.21% at 18.00%, against 1.72% at
18.49% from seed 4. The budget is therefore a limit for loads like
the random load of highest power, and a pattern that enables more macros or
concentrates its changes can exceed the allowance at a lower share.

3 Test access port
==================

3.1 Registers
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001 and the instructions of Table 5, which are those of the Ganga-EQ
interface document, Section 5. Every code that the table does not list
selects the bypass register. IDCODE is selected by ``trst_n`` and by
Test-Logic-Reset. The instruction register and MBIST_CTRL take their new
value on the rising edge that leaves Update-IR or Update-DR, half a period
after the falling edge named by the standard, which no pin can observe.

Table 5. Instructions

======  ==============  ====  ==================================================
Code    Instruction     Bits  Capture and update
======  ==============  ====  ==================================================
0000    EXTEST          1     Bypass, captures 0
0001    SAMPLE/PRELOAD  1     Bypass, captures 0
0010    IDCODE          32    Captures 0x1A5E_0001 (version 1, part 0xA5E0,
                              manufacturer 0x000)
1000    MBIST_CTRL      1     Captures 0, Update-DR with 1 requests a run
1001    MBIST_STATUS    32    Captures the status copy of Table 6
1111    BYPASS          1     Bypass, captures 0
======  ==============  ====  ==================================================

MBIST_STATUS captures the last status copied from the ``clk`` domain
(Section 5.2), laid out as in Table 6. The fail field has one bit for each
macro.

Table 6. MBIST_STATUS

=====  ================  ==================================================
Bits   Name              Meaning
=====  ================  ==================================================
0      busy              A run is in progress
1      done              The last accepted run has finished
2      pass              done is 1 and every fail bit is 0
3      refused           The last request was refused
4      train_reload      The training references must be written again
5      fail ``u_hist0``  A read of ``u_hist0`` differed from the March data
6      fail ``u_hist1``  As bit 5, for ``u_hist1``
7      fail ``u_hist2``  As bit 5, for ``u_hist2``
8      fail ``u_hist3``  As bit 5, for ``u_hist3``
9      fail ``u_tapm0``  As bit 5, for ``u_tapm0``
10     fail ``u_tapm1``  As bit 5, for ``u_tapm1``
11     fail ``u_tapm2``  As bit 5, for ``u_tapm2``
12     fail ``u_tapm3``  As bit 5, for ``u_tapm3``
13     fail ``u_train``  As bit 5, for ``u_train``
14     fail ``u_soft``   As bit 5, for ``u_soft``
15     none              0
28:16  cycles            ``clk`` cycles of the last run
31:29  none              0
=====  ================  ==================================================

A run that finds no fault reads 0x1407_0016, which is done, pass and
train_reload with cycles at 5,127 (0x1407). A fault clears pass and sets the
fail bit of its macro, so a run in which only ``u_soft`` fails reads
0x1407_4012. Both words were read in the bench runs of Section 6.

3.2 MBIST procedure
-------------------

A run is started and read with the sequence of Table 7. TMS and TDI are
listed for each ``tck`` cycle in order, and data bits are shifted least
significant first. TDO changes on the falling edge and is read on the rising
edge of each shift cycle.

Table 7. MBIST procedure

====  ========================  ==================================  ======================  ===
Step  Action                    TMS                                 TDI                     tck
====  ========================  ==================================  ======================  ===
1     Reset to Run-Test/Idle    1 1 1 1 1 0                         0                       6
2     Load MBIST_CTRL (1000)    1 1 0 0 0 0 0 1 1 0                 cycles 5 to 8: 0 0 0 1  10
3     Request a run             1 0 0 1 1 0                         cycle 4: 1              6
4     Load MBIST_STATUS (1001)  1 1 0 0 0 0 0 1 1 0                 cycles 5 to 8: 1 0 0 1  10
5     Wait in Run-Test/Idle     0, 720 times                        0                       720
6     Read MBIST_STATUS         1 0 0, then 0 31 times, then 1 1 0  0                       37
====  ========================  ==================================  ======================  ===

During an instruction scan TDO shows 1 0 0 0, the captured 0001. The request
takes effect at the last edge of step 3. The run takes 5,127 ``clk`` cycles
(Section 4.2), which is 36.09 us or 721.9 ``tck`` cycles. The status reaches
the TAP's copy 732 ``tck`` cycles after that edge at the latest (Section
5.2), and the capture in step 6 comes 733 cycles after it. The whole
procedure takes 789 ``tck`` cycles, or 39.5 us at 20 MHz. In the bench the
capture of step 6 came 5,206 ``clk`` cycles (36.65 us, 733 ``tck`` cycles)
after the request and showed done.

The figures were measured on the final routed netlists of both grades in
the sign-off's gate-level simulation. In run 70, the clean-checkout build of
commit 01f5173, the run ``+test=mbist`` of each grade printed FIGURE
mbist_cycles 5127 and read MBIST_STATUS 0x1407_0016, and
``+test=mbist_fault`` read 0x1407_4012, both 5,206 ``clk`` cycles after the
request, as in run 63 at release 1.2. The bench fails a run whose cycles
field is not 5,127 or whose fail bits differ from those expected. The lane
count changes neither the memories nor the MBIST controller, so the run
length is the same in both grades. Run 20 at four lanes gave the same lines
("Final-netlist simulations" in ``runs/``). The eight-lane derivative's
final netlist gave the same two lines in the sign-off's gate-level runs of
run 79.

A tester that polls instead of waiting can repeat a two-bit scan of
MBIST_STATUS (TMS 1 0 0 0 1 1 0), which shifts out busy and then done, until
done is 1, and then read the whole word. The run has passed when done and
pass are 1 and every fail bit is 0, and the cycles field must read 5,127.

A request while a run is busy, or while the datapath does not allow a run,
sets refused and changes nothing else. A request less than 8 ``tck`` cycles
after the previous one can be lost, because the handshake of the previous
one has not yet returned. The end of a run sets train_reload, and the
training references must then be written again.

The procedure starts with both ``rst_n`` and ``trst_n`` high. A tester that
asserts either of them before step 3 or step 6 leaves at least 10 ``tck``
cycles from its release to the request or the capture (specification
Section 7.2). Step 1 and the instruction scan of step 2 already take 16
``tck`` cycles after a ``trst_n``.

4 Memory BIST
=============

4.1 Sequence
------------

The controller applies March C- to all ten macros in parallel through their
BIST ports, with the elements of Table 8. Port A of every macro is tested
first, and then port B of ``u_tapm0`` to ``u_tapm3`` and ``u_soft``. A write
of 0 or 1 writes every bit of the word, and a read compares every bit with
the expected value. Each macro has its own comparator with a sticky fail bit,
which is cleared when a run is accepted. A read issued in cycle t is compared
in cycle t+2 at the wrapper's capture register.

Table 8. March C- elements

=======  ==========  =========  ===============
Element  Operations  Addresses  Cycles per port
=======  ==========  =========  ===============
0        w0          0 to 255   256
1        r0, w1      0 to 255   512
2        r1, w0      0 to 255   512
3        r0, w1      255 to 0   512
4        r1, w0      255 to 0   512
5        r0          0 to 255   256
=======  ==========  =========  ===============

A start from the TAP is accepted only while ``mbist_allowed`` is high, which
the datapath holds high while the sequencer is idle and the soft-symbol path
is empty. The controller checks ``mbist_allowed`` again in the cycle after it
accepts, with ``mbist_busy`` already high and no memory enable yet held. A
strobe or tap memory access taken in the start cycle has by then made
``mbist_allowed`` low, and the run is refused without touching a memory.

From the second cycle of a run to its last, ``func_hold`` holds every
functional MEN low. A BIST enable changes only while every functional and
BIST enable of the macros is low in the cycle before and the cycle after the
change, as the macro datasheet requires. At the end ``mbist_end`` is high for
one cycle, and the datapath clears the cache valid flags and the soft-symbol
queue and sets train_reload. An assertion of ``rst_n`` stops a run at once,
with no ``mbist_end``, and clears the status.

4.2 Run length
--------------

The cycles of a run are counted in Table 9, from the first cycle with
``mbist_busy`` high to the last. MBIST_STATUS.cycles counts the same cycles.

Table 9. Run length

=================================================================  ======
Cycle                                                              Cycles
=================================================================  ======
Confirm: ``mbist_allowed`` checked again, no enable held yet       1
Setup: ``func_hold`` high, every enable low                        1
Open: port A BIST_EN high, no access                               1
March C- on port A, 10 operations on each of 256 words             2,560
Turn: port A BIST_EN low and port B BIST_EN high after this cycle  1
Open: port B, no access                                            1
March C- on port B                                                 2,560
Close: port B BIST_EN low after this cycle                         1
Finish: last comparison, ``func_hold`` still high                  1
Total                                                              5,127
=================================================================  ======

The run is 873 cycles inside the limit of 6,000.

5 Crossings
===========

5.1 Summary
-----------

The crossings of these units are listed in Table 10. Every synchronizer is a
``sync_2ff``, and every word that crosses is held stable while a signal from
a synchronizer selects it.

Table 10. Crossings

============  =======================  =================  =============================================================
Crossing      Direction                Scheme             Signals
============  =======================  =================  =============================================================
MBIST start   ``tck`` to ``clk``       Four-phase         ``start_req`` into ``u_start_sync`` (reset value 1),
                                                          ``start_seen`` back into ``u_start_ack_sync``
MBIST status  ``clk`` to ``tck``       Held word, toggle  ``status_hold`` copied into ``status_copy`` on a new
                                                          ``status_flag`` from ``u_status_sync``, ``status_seen`` back
                                                          into ``u_status_ack_sync``
Ring request  ``ring_clk`` to ``clk``  Four-phase, held   ``req`` into ``u_req_sync``, with ``bus_write``, ``bus_addr``
                                                          and ``bus_wdata`` held until the answer
Ring answer   ``clk`` to ``ring_clk``  Held               ``ack_flag`` into ``u_ack_sync``, with ``hold_ok`` and
                                                          ``hold_rdata`` taken at the deadline
Ring reset    ``ring_clk`` to ``clk``  Reset              ``ring_rst_n`` into ``u_link_reset``, a ``reset_sync``
============  =======================  =================  =============================================================

5.2 TAP
-------

The MBIST start request rises on the edge that leaves Update-DR and falls
when the acknowledge returns. The ``clk`` side gives ``mbist_start`` for one
cycle on a rising request, at the latest after the fourth ``clk`` edge that
follows it, and the controller accepts it on the fifth. The synchronizer and
the edge register of the ``clk`` side reset to 1, so a request that is high
across a core reset is acknowledged but never starts a run. The same reset
value returns as an acknowledge to the ``tck`` side, where it clears a
request made up to about 2.5 ``tck`` cycles after the core reset ends, so a
request must wait the 10 ``tck`` cycles of specification Section 7.2. A
core reset asserted before the fourth ``clk`` edge after the request rises
drops the request, one asserted after the fifth finds the run accepted and
stops it, and between the two either can occur. In every case the link
returns to idle and the status reads cleared. A ``trst_n`` clears the
``tck`` side only, which loses a request that the core has not yet seen: one
asserted before the first ``clk`` edge after the rise loses it, one after
the second leaves exactly one run, and a ``trst_n`` never stops or repeats a
run.

The ``clk`` side takes a new status snapshot each time the ``tck`` side has
copied the previous one. A copy reaches ``status_copy`` at most four ``tck``
edges after its toggle, and the next snapshot follows at most four ``clk``
edges after the copy, so a change of status is in the copy within 429 ns.
With the 5,132 ``clk`` edges from the request to done (36.13 us) this gives
the bound of 732 ``tck`` cycles of Section 3.2.

These bounds hold while ``rst_n`` stays high. A core reset clears
``status_hold`` and restarts the snapshot, and the ``tck`` side can copy the
cleared word 0 while the core is still in reset or just after it, so a
capture shows the core's status only 10 ``tck`` cycles after the release
(specification Section 7.2). Core resets repeated about once a ``tck``
period keep the snapshot from completing and the copy holds its earlier
word for as long as they last. A ``trst_n`` clears the copy alone, and the
snapshot pending or taken after its release reaches the copy within 429 ns,
so the first capture after the instruction scan of MBIST_STATUS shows the
core's status.

5.3 Ring node
-------------

A frame for the node is a read or write with hop count 0. The node loads its
address and data from bytes 1 to 6, raises ``req`` on the edge that takes
byte 6 (R6, counting the edge that takes byte 0 as R0) and takes the answer
on R11, as byte 0 moves into the last stage of the forward path. Byte 0 then
carries done or not done with hop count 0, and the bytes 3 to 6 of a read
carry its data, or zero when it is not done. ``req`` is withdrawn on R11 in
either case. Table 11 gives the latest time after R6 at which the answer is
held in the ``clk`` domain.

Table 11. Answer time after R6

===========================================================  ======
Step                                                         ns
===========================================================  ======
First stage of ``u_req_sync``, second ``clk`` edge at worst  14.08
Second synchronizer stage                                    7.04
``req_level`` register                                       7.04
``bus_req`` register                                         7.04
``bus_ack`` at the latest, 8 cycles after ``bus_req``        56.32
Held answer registers and ``answer_taken``                   7.04
``ack_flag``                                                 7.04
Total                                                        105.60
===========================================================  ======

R9 comes 120 ns after R6, so ``ack_flag`` is stable 14.4 ns before R9 and is
taken by the first stage of ``u_ack_sync`` at R9 at the latest, even when
that stage is metastable at R8. The second stage shows it after R10, and it
is used on R11. This fixes the forward latency at 12 ``ring_clk`` cycles.

When ``req`` falls on R11 the ``clk`` side clears ``ack_flag`` within four
``clk`` edges (28.2 ns), well before R12, so the ring side sees the link idle
after R13. A frame for the node that starts less than 16 ``ring_clk``
cycles after the previous one for the node is answered not done, whether the
previous frame was done or not. The spacing rule of 16 cycles leaves two
cycles in hand.

The synchronizer and ``ack_flag`` are reset by ``ring_rst_n`` through their
own ``reset_sync``, which is why ``ring_node`` has a ``test_mode`` input.
``req_level`` and ``req_seen``, from which ``bus_req`` is taken, take no
reset, so the ring reset can only make ``req_level`` fall, a cycle before
``bus_req`` uses it. A core reset holds off ``bus_req``, drops a pending
access and clears ``answer_taken``, which is set on the edge that loads the
held answer and raises ``ack_flag`` on the next. It never clears
``ack_flag``. C0 is the first ``clk`` edge after R6. The access is handed
over on C2, ``bus_req`` is set on C3, the register file takes the access on
C4 and, with an answer delay of d cycles (1 to 8), the node takes the answer
on C(4 + d) and marks it held on C(5 + d), when ``ack_flag`` rises. Where
``req`` changes within about 100 ps of a ``clk`` edge, the first stage of
``u_req_sync`` can take it on that edge or the next, and every edge named
here moves by one. The outcomes of Table 12 follow (specification Section
7.2).

Table 12. Resets and a ring access

==================================================  ===========================================================
Case                                                Outcome
==================================================  ===========================================================
``rst_n`` low on C3, or asserted before C4          No access taken, answered not done, not performed
``rst_n`` asserted after C4, before C(5 + d)        No answer and not done, although the register file may have
                                                    performed the access
``rst_n`` asserted after C(5 + d)                   Answered done, performed once
``ring_rst_n`` asserted before C2                   Not performed, no answer
``ring_rst_n`` asserted from C2 to R12              Performed once with the frame's write flag, address and
                                                    data, and the answer is dropped
``ring_rst_n`` asserted after R12                   Performed once, byte 0 of the answer sent and the rest of
                                                    the frame cut short
``trst_n`` at any time                              No effect on the access
==================================================  ===========================================================

After ``ring_rst_n`` rises, the node takes symbols from the third
``ring_clk`` edge on, and a frame for it may start there when the spacing
rule allows.

5.4 Resets in the crossings
---------------------------

Every crossing of Table 10 is tested with each reset alone and with each
other reset, at the minimum lengths of specification Section 7.2 (``rst_n``
4 ``clk`` cycles, ``ring_rst_n`` 4 ``ring_clk`` cycles, ``trst_n`` 2 ``tck``
cycles), in every cycle of the transfer and from a random start state. Two
unit benches sweep every offset and check the outcome that the
specification gives at each: ``ring_cross_tb`` holds the ring node and a
register file model that answers after 1 to 8 cycles, and ``tap_cross_tb``
holds the TAP, the MBIST controller with the ten macros and an idle ring
node. Both take the clock multiplexers and reset synchronizers of the top
level, so the lengths are those at the pins. The limits case of each grade
drives the first, middle and last offset of each crossing at the top level
(Table 12c).

A reset at offset k is asserted just after edge k of its own clock, counted
from 0 at the first edge of the transfer, and held for its minimum length.
A pair is asserted at one instant after an edge of the faster clock, and
each reset is released after its own length. The offsets run from the edge
before the transfer to the edge after it, and begin early enough that the
release also falls on every edge. Before each trial the phases of the
clocks move against each other by a random amount in 40 ps steps. Verilator
starts from random register values (``+verilator+rand+reset+2``, seeds 1
to 3) and the four-state simulator from an unknown state that the first
resets clear. Where a signal changes within about 100 ps of an edge, a
synchronizer can take it on that edge or the next, and the outcomes of both
are accepted.

For the ring, C0 is the first ``clk`` edge after R6 and d the answer delay.
The transfer of the request runs from R6 to the link's idle after R13, and
that of the answer from C(4 + d) to the same idle. Offsets in ``ring_clk``
edges never place ``ring_rst_n`` in the ``clk`` cycle from C3 to C4 in which
``bus_req`` is high, so the transfer rows sweep ``ring_rst_n`` through every
``clk`` cycle of the transfer at five points: just after each edge, just
after the falling edge, and three random points. The skew rows assert a
reset just after the rising and just after the falling edge of every
``clk`` cycle of the transfer, and let one group of its clears land late,
just before or just after the next ``clk`` edge: ``req_clk`` or
``req_seen`` for ``ring_rst_n``, and the handshake or the read data for
``rst_n``. Each offset checks the access (performed or not, with the frame's
word), ``bus_req`` raised at most once, the answer and every forwarded
symbol on ``ring_out``, and the next frame, which must be answered done and
performed once. A read answered done must also carry the word that the core
read. Table 12a gives the rows, with the failed outcomes on the ring node
and on the node before the mend of its reset crossings (Unmended).

Table 12a. Resets in the ring crossings, ``ring_cross_tb``, seed 1

========  ======================  ===============  ================  ==================================================================  ======  ========  ======  ========
Crossing  Reset                   Transfer         Offsets           Outcome                                                             Driven  Checked   Failed  Unmended
========  ======================  ===============  ================  ==================================================================  ======  ========  ======  ========
Request   ``rst_n``               R6 to R13, C0    -5 to 40,         -5 and -4: the core out of reset by C3, done and performed once.    368     2,208     0       33
                                  to C39           ``clk`` edges     -3 to 3: no ``bus_req`` taken by the core (in reset at C3, or
                                                                     ``bus_req`` cleared before C4), not done, not performed. 4 to 4+d:
                                                                     not done, performed at most once. 5+d to 40: done, performed once.
Request   ``ring_rst_n``          R6 to R13        -5 to 8,          -5 to -1 (R1 to R5): frame lost in the node, not performed, idle    112     672       0       0
                                                   ``ring_clk``      on ``ring_out``. 0 (R6): the request is cleared before C2, not
                                                   edges             performed, idle. 1 to 5 (R7 to R11): performed once, answer
                                                                     dropped, idle. 6 to 8 (R12 to R14): performed once, byte 0 done
                                                                     and the bytes before the assertion sent, the rest idle.
Request   ``trst_n``              R6 to R13, T0    -3 to 6, ``tck``  Every offset: done and performed once, TAP in Test-Logic-Reset      80      560       0       0
                                  to T5            edges             with IDCODE, no ``mbist_start``.
Request   ``rst_n``,              R6 to R13, C0    -24 to 40,        -24 to 3: frame lost or request cleared before C4, not performed,   520     3,120     0       3
          ``ring_rst_n``          to C39           ``clk`` edges     idle. 4 to 4+d: performed at most once, answer dropped. 5+d to the
                                                                     last edge before R12: performed once, answer dropped. After R12:
                                                                     performed once, byte 0 done, the rest cut short.
Request   ``rst_n``, ``trst_n``   R6 to R13, C0    -16 to 40,        -16 to -4: done, performed once. -3 to 3: no ``bus_req`` taken,     456     3,192     0       37
                                  to C39           ``clk`` edges     not done, not performed. 4 to 4+d: not done, performed at most
                                                                     once. 5+d to 40: done, performed once. TAP reset at every offset.
Request   ``ring_rst_n``,         R6 to R13        -5 to 8,          As ``ring_rst_n`` alone, and TAP reset at every offset.             112     784       0       0
          ``trst_n``                               ``ring_clk``
                                                   edges
Answer    ``rst_n``               C(4+d) to R13,   -5 to 35,         Up to -(d+1), only at d up to 4: no ``bus_req`` taken, not done,    300     1,800     0       20
                                  28 to 35         ``clk`` edges     not performed. -d to 0: not done, performed at most once. 1 to the
                                  ``clk`` edges                      end: done, performed once.
Answer    ``ring_rst_n``          C(4+d) to R13,   -5 to 7,          By the edge asserted after: R6 or earlier, not performed and idle.  96      576       0       0
                                  from R7, R8 or   ``ring_clk``      R7 to R11, performed once, answer dropped. R12 or later, performed
                                  R9               edges             once, byte 0 done, the rest cut short.
Answer    ``trst_n``              C(4+d) to R13    -3 to 5, ``tck``  Every offset: done and performed once, TAP in Test-Logic-Reset      69      483       0       0
                                                   edges             with IDCODE, no ``mbist_start``.
Answer    ``rst_n``,              C(4+d) to R13    -24 to 35,        Up to C3: not performed, idle. C4 to C(4+d): performed at most      452     2,712     0       1
          ``ring_rst_n``                           ``clk`` edges     once, answer dropped. C(5+d) to the last edge before R12:
                                                                     performed once, answer dropped. After R12: performed once, byte 0
                                                                     done, the rest cut short.
Answer    ``rst_n``, ``trst_n``   C(4+d) to R13    -16 to 35,        As ``rst_n`` alone, and done when the core is out of reset by C3.   388     2,716     0       35
                                                   ``clk`` edges     TAP reset at every offset.
Answer    ``ring_rst_n``,         C(4+d) to R13    -5 to 7,          As ``ring_rst_n`` alone, and TAP reset at every offset.             95      665       0       0
          ``trst_n``                               ``ring_clk``
                                                   edges
Transfer  ``ring_rst_n``          R6 to R13,       -1 to 40,         Cycles -1 to 1: frame lost or request cleared before C2, no         1,680   10,080    0       0
                                  C(-1) to C40     ``clk`` cycles,   ``bus_req``, not performed, idle. Cycle 2 to the last point before
                                                   5 points each     R12, the cycle in which ``bus_req`` is high included: performed
                                                                     once with the frame's write flag, address and data, answer
                                                                     dropped. From R12: performed once, byte 0 done, the rest cut
                                                                     short.
Transfer  ``ring_rst_n``,         R6 to R13,       -1 to 40,         As ``ring_rst_n`` alone in the transfer, and TAP reset at every     1,680   11,760    0       0
          ``trst_n``              C(-1) to C40     ``clk`` cycles,   offset.
                                                   5 points each
Skew      ``ring_rst_n``          R6 to R13,       -1 to 40,         ``req_clk`` or ``req_seen`` cleared late. Cycles -1 to 1: not       2,688   16,128    0       **874**
                                  C(-1) to C40     ``clk`` cycles,   performed, idle, or performed at most once where ``req_clk`` is
                                                   8 trials each     cleared after C2. Cycle 2 to the last trial before R12: performed
                                                                     once, answer dropped. From R12: performed once, byte 0 done, the
                                                                     rest cut short.
Skew      ``rst_n``               C(-1) to         -1 to 7+d,        The handshake (``pending``, ``bus_req``, ``bus_ack``, ``bus_ok``)   864     5,184     0       **166**
                                  C(7+d)           ``clk`` cycles,   or the read data cleared late. Cycles -1 to 3: not done, not
                                                   8 trials each     performed, or performed at most once where the handshake is
                                                                     cleared after C4. 4 to 4+d: not done, performed at most once. From
                                                                     5+d: done, performed once.
========  ======================  ===============  ================  ==================================================================  ======  ========  ======  ========

The bench drove 9,960 offsets in all and checked 62,640 outcomes, with 207
trials on an ambiguous synchronizer edge, none of which needed the outcome
of the later edge, and 1,549 trials with a late clear. Seeds 2 and 3
checked 62,654 and 62,641 outcomes, and every seed gave the same count
lines in both simulators. Started from random register values
(``+verilator+rand+reset+2``), seeds 1 to 3 pass with the same counts
(``make units-ring_cross-random``).

On the node before the mend ``bus_req`` rises on C2 and an answer is marked
held on the edge that takes ``bus_ack``, earlier than Table 12 gives, so
every ``rst_n`` row fails at the offsets where its outcome changes. The skew
rows fail on the crossings themselves. In the ring skew row a late clear of
``req_clk`` gives a second access, and in the core skew row a read is
answered done with zero data::

   FAIL skew ring_rst_n cycle 2 (C2 + 105 ps, 14725 ps after R6), req_clk cleared 7040 ps later, delay 1: performed 2 times, expected 1 (2 for either) at 16520142000
   ring_cross_tb: count skew ring_rst_n: cycles -1 to 40 of clk in 8 trials each, 2688 offsets driven, 16128 outcomes checked, 874 failed
   FAIL skew rst_n delay 1: done answer with read data 00000000, the core read 0890e193 1 times at 22153582000

``make units-ring_cross-refuses`` repeats this in both simulators.

For the TAP and MBIST, the start transfer runs from the ``tck`` edge that
leaves Update-DR to the idle link five ``tck`` edges later, the status
transfer from the toggle of ``status_flag`` to the return of
``status_seen`` to the ``clk`` domain, and the done transfer from the edge
that sets done to the copy of the first snapshot after it. After each
offset the bench reads MBIST_STATUS, makes a request, lets the run end and
reads it again. A capture or request inside the rule of specification
Section 7.2 (both resets high for 10 ``tck`` cycles) must give a word that
the core held in the 429 ns before the capture, or exactly one run. Outside
the rule a capture may show the word copied before the reset, 0x0000_0010
or 0, and a request no run or one, never two; these are counted apart
(Outside). Table 12b gives the rows.

Table 12b. Resets in the TAP and MBIST crossings, ``tap_cross_tb``, seed 1

============  ==========================  =========  ==================  ================================================  ======  =======  =======
Crossing      Reset                       Transfer   Offsets             Outcome                                           Driven  Checked  Outside
============  ==========================  =========  ==================  ================================================  ======  =======  =======
MBIST start   ``rst_n``                   5 ``tck``  -1 to 36 ``clk``    -1: request outside the rule, no run.             38      1,102    1
                                                                         0 to 2: dropped and acknowledged, no run.
                                                                         3: a run started and stopped, or none.
                                                                         4 to 36: one run, stopped by the reset.
                                                                         Every offset: 0x0000_0010, link idle, the next
                                                                         request starts one run
MBIST start   ``trst_n``                  5 ``tck``  -1 to 6 ``tck``     -1: no request (TAP reset in Update-DR), no run.  8       256      1
                                                                         0: lost, or one run if a ``clk`` edge falls
                                                                         between the rise and ``trst_n``.
                                                                         1 to 6: one run, which ends (0x1407_0016), and
                                                                         the next request is refused (0x1407_001E).
                                                                         Every offset: IDCODE selected
MBIST start   ``ring_rst_n``              5 ``tck``  -1 to 7             No effect: one run, which ends. ``ring_out``      9       261      0
                                                     ``ring_clk``        idle, no ``bus_req``
MBIST start   ``rst_n``, ``trst_n``       5 ``tck``  -1 to 36 ``clk``    -1: no request. 0 to 2: no run. 3: a run started  38      1,216    1
                                                                         and stopped, or none. 4 to 36: one run, stopped.
                                                                         Every offset: 0x0000_0010, IDCODE selected
MBIST start   ``rst_n``, ``ring_rst_n``   5 ``tck``  -1 to 36 ``clk``    As ``rst_n`` alone                                38      1,102    1
MBIST start   ``trst_n``, ``ring_rst_n``  5 ``tck``  -1 to 7             As ``trst_n`` alone, by the time of assertion:    9       288      1
                                                     ``ring_clk``        before the rise no request, before the first
                                                                         ``clk`` edge after it lost, before the second
                                                                         either, later one run that ends
MBIST status  ``rst_n``                   16 to 23   -1 to 22 ``clk``    Status cleared, no run. The read started in the   24      670      24
                                          ``clk``                        first ``tck`` cycle after the reset is outside
                                                                         the rule and shows the word before it,
                                                                         0x0000_0010 or 0 (0 at offsets 14 and 16). A
                                                                         read 650 ns later shows 0x0000_0010. The next
                                                                         request starts one run
MBIST status  ``trst_n``                  16 to 23   -1 to 3 ``tck``     Status kept (0x1407_0016 or 0x1407_001E), IDCODE  5       139      0
                                          ``clk``                        selected, the next request starts one run
MBIST status  ``ring_rst_n``              16 to 23   -1 to 4             No effect                                         6       173      0
                                          ``clk``    ``ring_clk``
MBIST status  ``rst_n``, ``trst_n``       16 to 23   -1 to 22 ``clk``    Status cleared, IDCODE selected                   24      670      0
                                          ``clk``
MBIST status  ``rst_n``, ``ring_rst_n``   16 to 23   -1 to 22 ``clk``    As ``rst_n`` alone                                24      670      24
                                          ``clk``
MBIST status  ``trst_n``, ``ring_rst_n``  16 to 23   -1 to 4             As ``trst_n`` alone                               6       167      0
                                          ``clk``    ``ring_clk``
MBIST done    ``rst_n``                   15 to 46   -1 to 41 ``clk``    -1: the run stopped a cycle before done.          43      1,630    43
                                          ``clk``                        0 to 41: done cleared. Every offset: reads as
                                                                         for the status (0 outside the rule at 7, 34
                                                                         and 41), the next request starts one run
MBIST done    ``trst_n``                  15 to 46   -1 to 6 ``tck``     Done read after the TAP reset (0x1407_0016),      8       302      0
                                          ``clk``                        IDCODE selected
MBIST done    ``ring_rst_n``              15 to 46   -1 to 7             No effect, done read                              9       349      0
                                          ``clk``    ``ring_clk``
MBIST done    ``rst_n``, ``trst_n``       15 to 46   -1 to 41 ``clk``    Status cleared, IDCODE selected                   43      1,630    0
                                          ``clk``
MBIST done    ``rst_n``, ``ring_rst_n``   15 to 46   -1 to 41 ``clk``    As ``rst_n`` alone                                43      1,630    43
                                          ``clk``
MBIST done    ``trst_n``, ``ring_rst_n``  15 to 46   -1 to 7             As ``trst_n`` alone                               9       340      0
                                          ``clk``    ``ring_clk``
MBIST status  ``rst_n`` once a ``tck``    Read       Phases 0 to 7       Read under the resets outside the rule: the       8       304      8
              period during a read                   of 8 against        word before them, 0x0000_0010 or 0 (0 at 7 of
                                                     ``tck``             8). First capture 10 ``tck`` cycles after the
                                                                         last release: 0x0000_0010
MBIST status  ``trst_n`` at an offset,    16 to 23   -1 to 3 ``tck``,    Read under the resets outside the rule, as        400     15,200   400
              then ``rst_n`` once a       ``clk``    both flag levels,   above (0 at 350 of 400). First capture
              ``tck`` period during a                40 phases each      10 ``tck`` cycles after the last release:
              read                                                       0x0000_0010
MBIST start   ``rst_n`` released before   Rise       0 to 85 ``clk``     Outside the rule (71 offsets, release less than   86      2,150    71
              the request                            edges before the    500 ns before the rise): 59 runs, lost at 4.2,
                                                     rise (4 to 605 ns)  7.7 and 18.9 ns and from 72.7 to 128.4 ns.
                                                                         Inside: one run. Every offset: the next request
                                                                         starts one run, link idle
MBIST start   ``trst_n`` released before  Rise       0 to 12 ``tck``     The reset falls inside the instruction or data    13      364      0
              the request                            edges before the    scan, so there is no request and no run. IDCODE
                                                     rise                selected, the next request starts one run
MBIST start   ``trst_n``, then the first  Rise       0 to 12 ``tck``     Inside the rule at every offset (the rise         13      403      0
              request                                cycles in           follows the release by 18.5 cycles or more),
                                                     Run-Test/Idle       one run
Test mode     All three at random         300 us     About 130 pulses    No unknown on ``tdo``, ``mbist_start``, the       1       27       0
                                                     of each reset       handshake flags, the memory enables or
                                                                         ``ring_out`` in 43,019 ``clk`` samples. After
                                                                         ``test_mode`` 0 and the resets: IDCODE, status
                                                                         and one run
============  ==========================  =========  ==================  ================================================  ======  =======  =======

No row failed, in either simulator or seed. The reads of 0 all fall outside
the rule (design review RX-04 and RX-05). In test mode the three resets were
pulsed at random for 300 us with TAP traffic, and only unknowns and the
return to function mode were checked, since MBIST serves only with
``test_mode`` at 0.

Table 12c gives the top-level rows, the last section of ``+test=limits_lanes4``,
``+test=limits_lanes6`` and ``+test=limits_lanes8``. An armed reset falls on
the falling edge of its own clock after the given number of its rising
edges from the bench's trigger (byte 0 of a ring write, or the ``tck`` edge
that enters Update-DR). For the release of the ring reset both resets come
from reset records on the ``clk`` grid, counted from the fall of
``ring_rst_n``. They pass on the RTL and on the final netlists of the three
parts.

Table 12c. Resets in the crossings at the top level

=====================  ==============  ===========================  ==========================================================
Crossing               Reset           First, middle, last          Outcome checked
=====================  ==============  ===========================  ==========================================================
Ring request and       ``rst_n``       37, 57, 76 ``clk``           Not done and not performed (old value), then done and
answer                                                              performed (new value) twice. A read and STATUS follow
Ring request and       ``ring_rst_n``  7, 10, 13 ``ring_clk``       Answer dropped. Old or new value (20 ns after ``req``,
answer                                                              where the access may not yet be handed to the core),
                                                                    then performed twice
Ring request and       ``trst_n``      6, 8, 10 ``tck``             Done and performed each time, IDCODE read afterwards
answer
Ring reset release     each of three   22, 27, 32 ``clk`` after     The next write and read answered done. ``rst_n`` also
                                       ``ring_rst_n`` falls         gives STATUS with train_reload and CONTROL 0, ``trst_n``
                                                                    IDCODE
MBIST start            ``ring_rst_n``  2, 4, 7 ``ring_clk``         MBIST_STATUS 0x1407_0016: one run
MBIST start            ``trst_n``      1, 3, 5 ``tck``              One run or none at the first, one run at the others
MBIST start            ``rst_n``       7, 25, 42 ``clk``            MBIST_STATUS 0x0000_0010: no run left, none restarts
Status copy of done    ``rst_n``       5,139, 5,169, 5,199 ``clk``  MBIST_STATUS 0x0000_0010
Status copy of done    ``ring_rst_n``  906, 911, 915 ``ring_clk``   MBIST_STATUS 0x1407_0016
Status copy of done    ``trst_n``      724, 728, 731 ``tck``        MBIST_STATUS 0x1407_0016
=====================  ==============  ===========================  ==========================================================

Before the start rows of ``ring_rst_n`` and ``trst_n`` a refused request
sets the status to 0x1407_001E, so that an accepted start, which clears
refused, is told from a lost one. The status is read 5,600 ``clk`` cycles
after the request, when one run has ended and a second would still be busy.

6 Verification
==============

Each unit has a self-checking testbench in ``tests/units``. Every bench runs
in the four-state simulator and in Verilator, on the kit's cell and SRAM
models with FUNCTIONAL defined, and ends with a PASS line or a fatal error.
``make units`` runs them all, most of its time in the Verilator build of
``tap_cross_tb`` (about 9 minutes). ``ring_cross_tb`` runs with the other
benches, and ``make units-ring_cross-refuses`` runs it on the node before the
mend of Section 5.4. The benches are listed in Table 13.

Table 13. Unit testbenches

=================  ================================================================
Bench              Checks
=================  ================================================================
``sram_tb``        Read data in cycle t+2 and held over idle and write cycles,
                   ``func_hold``, port ties for both WRITE_PORT values, BIST access
                   on both ports
``infra_tb``       Clock gate enable timing, no pulse from an enable change while
                   ``clk`` is high, SCE, synchronizer delay and reset values, reset
                   synchronizer, test clock select
``tap_tb``         IDCODE after ``trst_n`` and Test-Logic-Reset, a scan through
                   Pause-DR, IR capture, BYPASS and unlisted codes, ``tdo`` high
                   outside shift, one ``mbist_start`` per request, no start in core
                   reset, status readback, the status snapshot taken after a
                   ``trst_n`` that falls with a snapshot pending
``mbist_tb``       Operation order at the macro pins, enable rule on all 15 ports,
                   run length, refusals, stuck cells in ``u_hist2`` and
                   ``u_train``, a stuck port B read path in ``u_tapm3``, a core
                   reset during a run
``ring_tb``        Every symbol on ``ring_out``, hop counts, answer delays of 1 to
                   8 cycles, unmapped addresses, the spacing rule, core resets
                   before, during and after an access, a ring reset
``mbist_tap_tb``   The procedure of Section 3.2 on all ten macros, and a stuck cell
                   in ``u_tapm1`` read through the TAP
``ring_cross_tb``  Every reset and pair of resets at every offset of the ring
                   request and answer, and with one group of a reset's clears
                   landing late around a ``clk`` edge (Table 12a)
``tap_cross_tb``   Every reset and pair of resets at every offset of the MBIST
                   start, the status snapshot and the done flag, requests after a
                   release, core resets during a read, resets in test mode (Table
                   12b)
=================  ================================================================

The top-level testbench takes the steps of Table 7 as they stand, without
polling, in two runs. ``+test=mbist`` expects the fault-free word of Section
3.1. In ``+test=mbist_fault +fault=soft_b`` the two-port macro model of the
sign-off configuration, the kit's model with a fault module bound into it,
holds bit 20 of the port B read data (B_DOUT) of ``u_soft`` at 1, and the run
expects done, pass at 0 and bit 14 as the only fail bit. The module picks its
macro by instance name, so the run is the same on the RTL and on the
flattened gate netlists, and a fault that reached no macro or more than one
would fail the run on its MBIST_STATUS. Both runs pass in Verilator on the RTL and on the
synthesized and final netlists, and in the four-state simulator on the RTL
and the final netlist.

From release 1.5 a tester can tell the grades apart by the read-only GRADE
register at ring address 0x000F (Ganga-EQ interface, Section 4.2). Each grade
has a run of the top-level testbench of its own, listed in Table 14. Both
cases are generated from the reference model with the other cases, and the
design description of each grade runs its own case after the ten others.

Table 14. Grade register runs

========================  ==========  ===========  ==================================================
Run                       Grade       GRADE        Result on the patched RTL
========================  ==========  ===========  ==================================================
``+test=grade_lanes4``    ``lanes4``  0x0003_2404  Passes in ``lanes4``, fails in ``lanes6``
``+test=grade_lanes6``    ``lanes6``  0x0003_1A06  Passes in ``lanes6``, fails in ``lanes4``
``+test=grade_lanes8``    ``lanes8``  0x0003_1408  Passes in ``lanes8``, fails in ``lanes4`` and
                                                   ``lanes6``
========================  ==========  ===========  ==================================================

Each run reads GRADE after the first reset, writes it with 0xFFFF_FFFF,
0x1234_5678 and 0, and expects every write answered done and every read
unchanged. The other registers are written first with values other than
their reset values, and a refused strobe sets STATUS.strobe_refused, so a
GRADE write that reached any of them would show when they are read back.
The 19 unmapped neighbours of 0x000F (0x0008 to 0x000E, 0x0010, 0x001F and
0x000F with one of address bits 5 to 14 set) must answer a read and a write
not done. 0x800F differs from GRADE in bit 15 alone and is a word of
``u_train``, so it is written and read back as memory. GRADE is also
answered not done during a core reset and reads the same value after it.

Registers behind a clock gate are written before they are read. The
testbench holds ``rst_n`` low from time 0, so in Verilator their
asynchronous reset sees no edge, and BURST reads 0 where the reference model
expects 1 until it is first written. This is a weakness of the RTL
simulation and not of the design: the synchronized core reset starts at 0
in Verilator and never falls, and a gate passes no clock while the enables
are low in reset. A four-state gate-level run from six starts (unknown, all
zeros, all ones and three random) with the resets held from time 0 leaves
every register with a reset at its reset value, 2,776 in ``lanes6`` and
2,782 in ``lanes8`` ("Reset held from time zero" in ``runs/``), and the own
check ``reset-start`` repeats it on each grade's synthesized netlist.

The runs of the four- and six-lane grades also fail on the release 1.4 RTL,
whose GRADE address is answered not done, and ``make eco-grade-refuses``
repeats these refusals, with the eight-lane run on both changed grades and
the other two runs on the eight-lane derivative. The
mutants of the new logic and their results are given in "Grade register
mutants" in ``runs/``.

The sequencer cases of Table 14a are generated from the reference model
with the other cases, one of each for every part (``load_cancel_lanes4``,
``load_cancel_lanes6``, ``load_cancel_lanes8`` and the same for
``run_end``), and run on the top-level testbench. The sign-off bench of
each part already holds the twelve runs that the sign-off allows, so these
cases run on the RTL and not on the netlists. ``make seq-cases`` runs the
six cases in the simulator and ``make seq-cases-verilator`` in Verilator.
``make seq-cases-refuse`` runs them on the RTL of commit 8c4e3de, whose
load after a cancelling strobe does not wait for a beat of the cancelled
burst ("Ganga-EQ specification", Section 2.5) and which has no save of a
quiet run (Section 5.3), and passes only when every case fails on a
soft-symbol word. CI runs all three.

Table 14a. Sequencer cases

===============  ===========================================================  ==================================
Case             Stimulus                                                     Checked
===============  ===========================================================  ==================================
``load_cancel``  Bursts of 4 symbols. Remote 0 is strobed with one beat, and  Soft-symbol words of remote 7,
                 remote 7 is strobed 1 to 26 cycles later where remote 0's    STATUS, CACHE_VALID, the loop
                 load is warm and 1 to 19 cycles later where it is cold,      words of remote 7 in ``u_tapm0``
                 through the load and into the run, with its beats T/2        and its cached tap 8 in
                 apart. Each offset starts from cleared valid flags, and      ``u_tapm3``
                 remote 7, and remote 0 for a warm load, is first made warm
                 by a burst of its own
``run_end``      Bursts of 13 symbols cut short and ended by the strobe of    Soft-symbol words of both bursts,
                 the next one: 184, 151 and 154 cycles (4, 6 and 8 lanes)     STATUS, CACHE_VALID
                 after 16 beats T/2 apart. At exactly the interface's guard
                 after 1, 3, 8, 16 or 25 beats, sent at the rate's highest
                 burstiness, T/2 apart or 47 cycles apart, for every pair
                 of cold and warm loads. At the guard with the same remote
                 and with an ID above 11. From 1 to 40 cycles before the
                 guard, through the save. A burst cut after 8 beats that
                 goes on after 32 to 135 cycles of silence, with its next
                 beat in an early loop update, in the save or after it,
                 and the next burst strobed at the guard after its end
===============  ===========================================================  ==================================

The CACHE_VALID bench ``tests/cache_valid/cache_valid_tb.sv`` checks the
rule of interface Section 4.1 that a ring access answered done is performed
and one answered not done is not. It sweeps a ring write across three
edges, and the ring clock restarts at a random phase against ``clk`` for
every frame. A fourth sweep checks at the ports that a quiet run is saved.
Every part runs all four sweeps, and the plusarg ``+sweep=writeback``,
``+sweep=end``, ``+sweep=start`` or ``+sweep=save`` selects one.

The write-back sweep configures a burst of 10 to 12 symbols with a deskew
of 0 to 3 for a random remote, clears CONTROL.enable while it runs, and
sends a write of 0 to CACHE_VALID aimed 12 cycles before to 12 cycles after
G = T + 58 from the last beat. Once STATUS.busy is clear, CACHE_VALID must
read 0 after a write answered done and the remote's flag alone after one
answered not done. The sweep runs 8 frames at each of its 25 offsets.

The save sweep takes the save of a quiet run from specification Section
5.3: a run whose open input has had no beat for 32 cycles is quiet, and
once its last loop update is applied its state is written back as at the
end of a burst. That write-back clears the remote's valid flag as it starts
and sets it as it ends, 27 cycles later (specification Tables 6 and 6a),
and a strobe then finds the run saved and starts its load at once. Each
frame configures a burst of 10 to 12 symbols with a deskew of 0 to 3 and
picks two remotes. With every flag clear, the second remote's full burst is
first sent from an idle sequencer, and the cycles from its strobe to its
first soft-symbol word are counted. The flags are then written again, all
clear, or with the first remote's flag alone set in every other frame, and
the first remote gets a burst cut short after 1 to 2L + D - 1 beats, T/2
apart, with L its symbols and D its largest deskew, and its input is left
open. A CACHE_VALID read is aimed at -64 to G\ :sub:`I` + 8 cycles from the
last beat in steps of 8, where G\ :sub:`I` is the guard of interface Table
2a, 2 frames at each offset. A read up to 30 cycles after the last beat
with the flag set, or up to 57 cycles with it clear, comes before a save
can have changed the flag, 2 cycles short of the two bounds above, and must
find the flags as written. A read from G\ :sub:`I` on must find the first
remote's flag alone, and a second read from G\ :sub:`I` on must find it in
every frame. Eight frames of 1 to 3 beats then read at each of the last 8
cycles of each of the two windows, where the shortest saves come closest.
The second remote's burst then follows, and its first word must come as
many cycles after its strobe as it did from idle, STATUS must hold
strobe_in_run alone once the sequencer is idle, and CACHE_VALID the flags
of both remotes. The sweep runs 68, 64 and 60 frames in ``lanes4``,
``lanes6`` and ``lanes8``. Reads between the windows and G\ :sub:`I` have
no verdict and are counted for the log alone. The bench checks that each
read took its value within 2 cycles of its aim, using the register file's
request as a probe, and logs where the saves ended: 59 to 97 cycles after
the last beat in the three parts with seeds 1 and 101 to 110.

The sweep bounds the save from both sides but does not pin the silence of
32 cycles. ``make cache-valid-save-silence`` runs it with seed 1 on copies
of the RTL whose derotator takes another number of silent cycles as quiet
and lists the parts that fail; it is not in CI. Copies with 1, 16 or 24
cycles fail it in every part, and one with 29 cycles in ``lanes4`` and
``lanes6`` but not ``lanes8``. Copies with 30, 31, 33 or 40 cycles pass in
every part: the first two move the shortest save inside the 2-cycle
tolerance, and a longer silence only delays a save that G\ :sub:`I` still
covers.

The two MBIST sweeps request runs through the TAP with CONTROL.enable
clear, the sequencer idle and CACHE_VALID at 0. A first run without a swept
write gives the run length from MBIST_STATUS (5,127 cycles), and the last
cycle of every later run is taken as 5,130 cycles after the ``tck`` edge
that leaves Update-DR. The end sweep sends a random non-zero write to
CACHE_VALID, aimed to reach the register file from 10 cycles before to 6
cycles after that last cycle. The end of the run clears the flags
(specification Section 8.2), so once MBIST_STATUS shows the run done and
STATUS.mbist is clear, CACHE_VALID must read the written value after a
write answered done and 0 after one answered not done. The start sweep
writes a word of ``u_train``, requests a run and sends a different word to
the same address, aimed to reach the macro from 6 cycles before to 6 cycles
after the cycle in which ``mbist_busy`` rises. The March test overwrites
that word, so this sweep is checked at the macro's functional pins. A
write answered done must have reached the macro with its address and data,
and one answered not done must not. Each MBIST sweep runs 4 frames at each
offset, 68 frames at the end and 52 at the start.

A sweep also fails unless it saw both answers and hit its critical cycle
at least once. The critical cycles are the first idle cycle after the
write-back, the cycle of the MBIST end pulse for a CACHE_VALID write, and
the cycle before ``mbist_busy`` rises or the first busy cycle for a write
that reaches ``u_train``.

``make cache-valid`` runs every part in the simulator and ``make
cache-valid-verilator`` in Verilator. ``make cache-valid-refuses`` runs the
write-back sweep on the RTL of commit 4807d01, which took the answer from
the cycle before the write, and passes only when every part fails with a
write answered not done and performed. ``make cache-valid-refuses-mbist``
runs both MBIST sweeps on the RTL of commit 4af58fc. That RTL answers done
to a write taken in the cycle of the MBIST end pulse while that pulse
clears the flags, and not done to a ``u_train`` write that reached the
macro just before ``mbist_busy`` rose. The target passes only when every
part fails the end sweep with a write answered done and CACHE_VALID read as
0, and the start sweep with a write answered not done that reached the
macro. ``make cache-valid-refuses-save`` runs the save sweep on a copy of
the working tree's RTL with the mutant ``tests/cache_valid/mutant_silent.patch``,
whose derotator restarts its silence count in every cycle without a beat,
so that no open input ever goes quiet and no run is saved. The target passes
only when every part fails with the cut burst's flag read as clear from
G\ :sub:`I` on. CI runs all five targets.

The design's assertions, listed in Table 14b, are disabled while
``test_mode`` is high. In shift and capture ``scan_en`` opens every clock
gate and the chains load any data, so the functional invariants need not
hold there.

Table 14b. Design assertions

====================  ================  ==========================================================
Assertion             Module            Property
====================  ================  ==========================================================
``a_symbol_spacing``  ``mrc_combiner``  A symbol enters the combiner only while it is empty
``a_z_held``          ``mrc_combiner``  z is held while the combiner is busy in stages 1 to 5
``a_one_access``      ``ring_regfile``  A ring request reaches the register file only while it is
                                        idle
``a_ring_port``       ``seq_cache``     No load or write-back runs in the cycle of a ring access
                                        to the tap memories
``a_held_strobe``     ``seq_control``   A held strobe exists only in a run, a write-back or a save
``a_held_served``     ``seq_control``   A strobe held to the end of a write-back starts its load
                                        in the next cycle, unless an ID above 11 drops it then
``a_slot_room``       ``sym_fifo``      A word read from the soft-symbol memory finds the last
                                        output slot free or leaving in that cycle
====================  ================  ==========================================================

The test-mode bench ``tests/testmode/test_mode_tb.sv`` checks that none of
them fires in shift and capture. It runs phases of 300 ``clk`` cycles, shift
at a 40 ns period alternating with capture at 7.04 ns, with random
``scan_in``, ``smp_valid`` and ``smp_data``, ``ring_clk`` and ``tck`` low
and the reset pins high. It runs 4 phases from a random start, which stands
for a scan load of any data, and 40 more after a functional burst, entering
test mode as the combiner takes a symbol. The bench checks the remote ID and
flags of the burst's soft symbols, that the gated clocks of the combiner and
the lanes pulse in every shift cycle, that the internal resets stay high
with the pins, and that z changes under a busy combiner. ``make test-mode``
runs it in ``lanes6`` and ``lanes8`` with seeds 1 to 3, in the simulator
from a random two-state start and in Verilator from random initial values.
A script reads the assertion labels from the RTL and counts the failures of
each by name, and a run passes when it exits with 0, the bench's checks pass
and no assertion fired. ``make test-mode-refuses`` takes the stored patch of
the disables (``tests/testmode/test_mode_disables.patch``) back off a copy
of the RTL and passes only when every run fails on ``a_z_held`` with the
bench's own checks passed. CI runs both.

The figures measured by these benches are given in Table 15.

Table 15. Measured results

============================================================  ===========  ================
Figure                                                        Value        Bench
============================================================  ===========  ================
MBIST run, ``clk`` cycles                                     5,127        ``mbist_tb``
MBIST_STATUS.cycles read through the TAP                      5,127        ``mbist_tap_tb``
Request to the first capture that shows done, ``tck`` cycles  727          ``mbist_tap_tb``
Fail bits, stuck cell in ``u_hist2``                          0x004        ``mbist_tb``
Fail bits, stuck cell in ``u_train``                          0x100        ``mbist_tb``
Fail bits, stuck port B read path in ``u_tapm3``              0x080        ``mbist_tb``
Fail bits, stuck cell in ``u_tapm1``                          0x020        ``mbist_tap_tb``
Ring forward latency, ``ring_clk`` cycles                     12           ``ring_tb``
MBIST_STATUS after a fault-free run                           0x1407_0016  ``ganga_eq_tb``
Fail bits, port B read bit 20 of ``u_soft`` stuck at 1        0x200        ``ganga_eq_tb``
Request to the capture of step 6, ``clk`` cycles              5,206        ``ganga_eq_tb``
============================================================  ===========  ================

The final layout of each grade also passes the project's own checks, two of
which concern test. The reset simulation starts from all registers unknown
and holds the three resets low for 500 ns with every clock running in
functional mode. Every control output and clock-gate enable must be known at
each falling ``clk`` edge from 100 to 2,500 ns. From release 1.3 the same
holds for the 105 MEN, WEN, REN and BIST enable pins of the ten macros, and
each of them must also read 0 at every nanosecond while the resets are held,
so that no macro is selected before the first clock edge.

The IR allowance check takes the activity of the random part of the shift
simulation to every cell pin and gives the shift power of the layout. From
release 1.3 it also analyses the static drop of each rail at that load, fed
at the taps of the sign-off power table, and holds it to 1.6%, so that 1.25
times the shift load stays within 2%. From release 1.7 it takes the taps of
the grade's own sign-off configuration, and it also finds the mode and
corner of highest power among the grade's power reports of ``make
power-table`` (four modes at three corners) and analyses both rails at that
load, at the corner's supply, and reports each against 1.6%. It fails on
that drop only in the modes that the allowance names (workload and shift),
and a table of taps with a single feed a rail must make it fail there when
every mode is counted. The results of run 70 are
given in Table 16.

Table 16. Reset simulation and shift load, run 70

========================================  =================  =================
Figure                                    ``lanes4``         ``lanes6``
========================================  =================  =================
Reset simulation                          Pass               Pass
Control output bits checked               19                 19
Clock-gate enables checked                141                141
Macro enables checked                     105                105
Macro enables not 0 with resets held      0                  0
Shift power at the typical corner         28.14 mW           30.28 mW
Static drop at the shift load, VDD        0.60%              0.50%
Static drop at the shift load, VSS        0.55%              0.48%
========================================  =================  =================

The changed layouts of release 1.5 (run 73) pass the same checks with the
figures of Table 16 in both grades, the shift power at 28.15 and 30.28 mW.
Their scan chains are those of the release 1.4 layouts, since the change
rewires no scan flop, and the shift simulation of each changed netlist shifts
every chain intact. In the sign-off's gate-level simulation of the changed
netlists every MBIST run printed FIGURE mbist_cycles 5127, the ``u_soft``
fault run among them, and the grade case of each grade passed on the
resynthesized and the changed netlist.
