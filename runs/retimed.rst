.. ============================================================================
.. retimed.rst           Lane registers that the RTL check lists as retimed
.. ============================================================================

=========================
Retimed lane registers
=========================

1 Cause
=======

The sign-off rtl check of run 11 compared the netlist with the RTL register
by register and failed on 521 registers::

    FAIL  rtl          5 of 6 items passed, 382 s
            fail registers: 521 of 7923 registers' next states differ from the RTL:

No function differs. The 521 registers are exactly those whose next states
read the lane stage registers ``s0_valid``, ``s2_valid``, ``s2_filter``,
``s2_branch`` and ``s2_tap`` of ``lane_pool``. This was found by tracing
the data cone of every register of the synthesized netlist back to register
outputs. ``s1_valid`` reads ``s0_valid`` and the other 517 registers read the
four ``s2`` arrays through the product routing. Each of these arrays holds one
element per lane, and the RTL reader of the open tools (Yosys with
``read_slang``) stores its elements in an order of its own, while synthesis
keeps one flip-flop per lane under the element's name. Table 1 gives both
encodings.

Table 1. Encoding of the lane stage arrays

==============================  =====  ==========================================  ===========================
Array                           Reset  RTL reader                                  Synthesized netlist
==============================  =====  ==========================================  ===========================
``s0_valid``, ``s2_valid``      yes    one 4-bit vector, bit 3-l holds lane l      ``s2_valid[l]``
``s2_filter``                   no     one memory word, bit l holds lane l         ``s2_filter[l]``
``s2_branch``                   no     one memory word, bits 2l+1:2l hold lane l   ``s2_branch[l][1:0]``
``s2_tap``                      no     one memory word, bits 4l+3:4l hold lane l   ``s2_tap[l][3:0]``
==============================  =====  ==========================================  ===========================

``s1_valid`` settles the question on its own. Its next state is the output
of ``s0_valid`` of the same lane in both descriptions, and its data pin in
the netlist is wired straight to the net ``u_lanes.s0_valid[l]``. A compare
can find a difference there only by pairing the bits of ``s0_valid`` with
other lanes than those of ``s1_valid``.

The other candidates were ruled out as follows.

- Clock gates. The netlist holds five ``sg13g2_slgcp_1``, the five that
  ``clock_gate.sv`` instantiates, and none is inferred. The accumulators,
  ``z`` and ``delta`` are clocked by ``u_lanes.u_gate_branch`` on both sides,
  with their enables in the data logic.
- Product routing. The netlist builds the OR of the lane products as the RTL
  writes it and assumes no one-hot select (section 2).
- Unknown values. The RTL reader builds the routing loop of
  ``lane_pool.sv`` (lines 479 to 491) with 128 multiplexers that have an x
  arm, and the accumulator and ``z`` updates of ``lane_branch.sv`` with 32
  more. Every such arm is selected away by an outer multiplexer on the same
  select, and the proofs of section 3 hold with every x free.
- Register merging. Synthesis kept all 7,923 registers under their RTL names
  and polarity, and no two are joined.

2 Next-state functions
======================

The register ``u_lanes.g_branch[0].u_branch.acc_i[0]`` was taken as the
example. Its cone reads 37 register bits in the netlist, the same bits as
in the RTL. For lane l, let ``f_l`` select a filter product of branch 0, and
let ``V`` be ``f_prod_valid``, ``T`` the OR of the selected tap numbers and
``P`` bit 0 of the routed product. Table 2 gives the terms and both
functions.

Table 2. Next state of acc_i[0] of branch 0

=========  ==================================================================================
Term       Function
=========  ==================================================================================
f_l        s2_valid[l] & s2_filter[l] & ~s2_branch[l][1] & ~s2_branch[l][0]
V          f_0 | f_1 | f_2 | f_3
T          OR over l and k of f_l & s2_tap[l][k]  (f_prod_first is ~T)
P          OR over l of f_l & g_lane[l].u_mac.p_i[0]
RTL        V ? (T ? acc_i[0] ^ P : P) : acc_i[0]
Netlist    (acc_i[0] & ~V) | (P ^ (acc_i[0] & T)), ending in the a21o cell ``_087025_``
=========  ==================================================================================

With ``V`` low, ``T`` and ``P`` are low too and both give ``acc_i[0]``. With
``V`` high, both give ``P`` for the first product and ``acc_i[0] ^ P``
after it.

3 Proof and counterexample
==========================

Both descriptions were cut at every register, so that each register output
is an input and each data pin an output. Register bits were paired by array
element, taking the RTL reader's layout of Table 1 into account, and the
ports and macro pins by name. Yosys's SAT solver then proved each data pin
equal to its RTL counterpart with ``scan_en`` at 0. Yosys takes an x as 0 by
default, so every x of the RTL was first made a free input
(``setundef -anyseq``). The scripts are in ``scripts/retimed``, with ``run.sh`` for the whole
sequence (``scripts/retimed/run.sh SYNTH_DIR ROUTED_NETLIST OUT_DIR``). Table 3 gives the
results.

Table 3. Next states paired by element

==========================================  ============  =====  ======
Netlist                                     Registers     Equal  Differ
==========================================  ============  =====  ======
Synthesized, key 34c29f22bfae               the 521       521    0
Routed with scan flops, ECO 2e3a80b06ad1    the 521       521    0
Routed with scan flops, ECO 0ce84cd8d5a4    the 521       521    0
Synthesized, key 34c29f22bfae               stage arrays  128    0
==========================================  ============  =====  ======

The first routed netlist is that of run 15, and the second that of run 20,
which the release rebuilds. ``scripts/retimed/run.sh`` repeated the whole
sequence on the run-20 netlists in 36 minutes, with the same counts, the
element pairing of ``acc_i[0]`` proved and its bit-position pairing failed. The stage
arrays are ``s0``, ``s1`` and ``s2`` of ``valid``, ``filter``, ``branch``
and ``tap`` and the two load pipes, whose own next states pair the same
elements. Four of them, ``s1_valid``, are among the 521.

A pairing that takes bit k of the RTL reader's ``s2_valid`` vector for lane
k pairs each lane with its mirror image, and the proof then fails. The
solver's counterexample for ``acc_i[0]``, reduced by hand, is listed in
Table 4. Every input not listed is 0.

Table 4. Counterexample under pairing by bit position

=====================================  =====
Input                                  Value
=====================================  =====
``u_lanes.s2_valid[1]``                1
``u_lanes.s2_filter[1]``               1
``u_lanes.s2_branch[1]``               00
``u_lanes.g_lane[1].u_mac.p_i[0]``     1
``acc_i[0]``                           0
=====================================  =====

The netlist loads 1, the first filter product of lane 1. Paired by element,
the RTL loads 1 as well. Paired by bit position, the RTL sees lane 2 valid
with an update product, holds the accumulator and loads 0.

4 Fix
=====

Nothing was changed. There is no x, gate, merge or setting to remove, since
both descriptions already compute the same next states, and
``tools/synth.tcl`` and the RTL stay as they are. Packing the stage arrays
of ``lane_pool.sv`` into vectors such as ``logic [LANES-1:0] s2_valid`` would
give both descriptions one bit order. The RTL is frozen, though, the change
would need a new layout before the rtl check could judge it, and it was not
tried.

The entry under ``[[retimed]]`` stays, and its reason now names the
mechanism:

    These registers read the lane stage arrays s0_valid and s2_* of
    lane_pool, which the RTL reader stores as packed words in an element
    order of its own while synthesis keeps one flip-flop per lane. Paired by
    lane, all 521 next states are proved equal to the RTL's.

The comment above the entry said before that the difference lay in how
synthesis encodes the registers. By the evidence here it lies in how the two
descriptions encode the stage arrays, and synthesis changes nothing in these
registers.

5 Not checked
=============

The sign-off rtl check was not run, since the netlist behind
``build/synth/ganga_eq.v`` did not change. How that check pairs the bits of
these arrays was not examined, so the reading above rests on the set of
registers, on the wiring of ``s1_valid`` and on the proofs, not on the
check's own pairing. The proofs cover next states alone, not clocks or
resets, and only the 521 registers and the stage arrays. The other 7,278
registers were not compared this way.

A first compare selected only the netlist's cone and reported a false
difference for ``acc_i[0]``. The selection now takes both cones, and the
false difference is gone.

6 Six-lane grade
================

The six-lane grade (``designs/lanes6.json``, define ``GANGA_EQ_LANES=6``)
has 8,495 registers. The globs under ``[[retimed]]`` match 523 of them,
since ``s1_valid`` holds one bit a lane, while the other 517 do not depend
on the lane count. The proof of section 3 was made on the four-lane
netlist, and at six lanes the RTL reader places the lanes of the valid
vectors at other bit positions, so the compare was repeated for this grade.

6.1 Scripts
-----------

``run.sh`` read the RTL from ``rtl/`` with no define and passed a lane count
of 4 to the mirrored pairing. Since ``ganga_eq.sv`` now takes ``LANES`` from
``GANGA_EQ_LANES``, that read fails with an unknown macro. The script now
reads the RTL copy in the synthesis folder's ``rtl/`` with
``-DGANGA_EQ_LANES=N`` and takes N from the number of ``s0_valid`` flops
in the synthesis register ladder. An optional fourth argument gives N and
must agree with the ladder. The release RTL sets ``LANES`` = 4 itself and
ignores the define. The define ``FUNCTIONAL`` of the design descriptions is
read by no RTL file and is not passed. The compare lists are now named
``compare_listed.txt`` and ``compare_listed_routed.txt``, and
``element_order.py`` writes the vector bit of every element of ``s0_valid``,
``s1_valid`` and ``s2_valid`` to ``element_order.txt``. The Python scripts
held no lane count of their own.

The six-lane run was made before ``element_order.py`` joined ``run.sh``,
and that step was run on its own with the same settings. The commands
were::

    scripts/retimed/run.sh build/lanes6/synth/a3b5679fd612 \
        build/lanes6/flow/eco-365d4f953212/ganga_eq.v /var/cache/ganga_eq/retimed6
    scripts/retimed/run.sh /var/cache/ganga_eq/r21-build/synth/34c29f22bfae \
        /var/cache/ganga_eq/r21-build/flow/eco-0ce84cd8d5a4/ganga_eq.v /var/cache/ganga_eq/retimed4

The routed six-lane netlist is that of the run-22 layout (ECO
``365d4f953212``), which is not the final layout of the grade. The
four-lane folders are those of the release build, and their RTL copy is
identical to ``rtl/`` of release 1.0.

6.2 Encoding at six lanes
-------------------------

Table 5 gives the encoding that the RTL reader chose at six lanes. The
valid vectors were read from ``element_order.txt``, and the memory words
from the cut of ``rtl_side.il``::

    u_lanes.s2_valid    0    6    5
    u_lanes.s2_valid    1    6    4
    ...
    u_lanes.s2_valid    5    6    0

Table 5. Encoding of the lane stage arrays at six lanes

==============================  ==========================================================  ===========================
Array                           RTL reader                                                  Synthesized netlist
==============================  ==========================================================  ===========================
``s0_valid`` to ``s2_valid``    one 6-bit vector each, bit 5-l holds lane l                 ``s2_valid[l]``
``s2_filter``                   one 8-bit memory word, bit l holds lane l                   ``s2_filter[l]``
``s2_branch``                   one 16-bit memory word, bits 2l+1:2l hold lane l            ``s2_branch[l][1:0]``
``s2_tap``                      one 32-bit memory word, bits 4l+3:4l hold lane l            ``s2_tap[l][3:0]``
==============================  ==========================================================  ===========================

The valid vectors keep the reversed order, now with bit 5-l. The memory
words are rounded up to eight lanes, and the bits of lanes 6 and 7 have no
netlist register. These 42 bits (``s0``, ``s1`` and ``s2`` of filter, branch
and tap) are the whole difference between the 980 RTL bits without a
netlist register at six lanes and the 938 at four lanes. No proved next
state depends on them.

6.3 Results
-----------

Every listed register and every stage register was proved equal paired by
lane, on the synthesized and on the routed netlist, and ``leaves.txt`` holds
exactly the listed registers as the readers of the stage arrays. The
summary of ``run.sh`` at six lanes::

    synth_run/compare_listed.txt: 523 compared, 523 equal
    final/compare_listed_routed.txt: 523 compared, 523 equal
    stage/compare_stage.txt: 176 compared, 176 equal
    leaves.txt: the 523 readers of the stage arrays are the listed registers
    SAT proof finished - no model found: SUCCESS!
    SAT proof finished - model found: FAIL!

Table 6 compares the two grades. The four-lane column is the rerun with the
changed scripts, which gave the same compare lists, the same two cones of
``acc_i[0]`` and the same counterexample as the run of section 3.

Table 6. Next states paired by lane at both grades

=============================================  ========================  ========================
Item                                           Four lanes                Six lanes
=============================================  ========================  ========================
Synthesis key                                  34c29f22bfae              a3b5679fd612
Netlist registers                              7,923                     8,495
Registers listed under ``[[retimed]]``         521                       523
Readers of the stage arrays                    521                       523
Equal, synthesized netlist                     521                       523
Routed netlist, ECO                            0ce84cd8d5a4 (run 20)     365d4f953212 (run 22)
Equal, routed netlist                          521                       523
Stage registers equal                          128                       176
Register bits in the cone of ``acc_i[0]``      37                        55
``acc_i[0]`` paired by element                 SUCCESS                   SUCCESS
``acc_i[0]`` paired by bit position            FAIL                      FAIL
Run time of ``run.sh``                         30 min 22 s               44 min 39 s
=============================================  ========================  ========================

No register differs and none was left without an answer at either grade.
The stage registers at six lanes are the 144 bits of ``s0`` to ``s2`` and
the 32 bits of the two load pipes. Six of them, ``s1_valid``, are among the
523.

The pairing by bit position takes bit k of the reader's ``s2_valid`` for lane
k and so pairs lane l with lane 5-l. The solver's model for ``acc_i[0]``
sets ten inputs. Table 7 gives a reduced one, for which two further SAT runs
on the same miter proved the netlist's next state 1 and the RTL's 0 for
every value of the free x inputs. Every input not listed is 0.

Table 7. Counterexample under pairing by bit position at six lanes

=====================================  =====
Input                                  Value
=====================================  =====
``u_lanes.s2_valid[0]``                1
``u_lanes.s2_filter[0]``               1
``u_lanes.s2_branch[0]``               00
``u_lanes.g_lane[0].u_mac.p_i[0]``     1
``acc_i[0]``                           0
=====================================  =====

The netlist loads 1, the first filter product of lane 0. Paired by bit
position, the RTL sees lane 5 valid with an update product, since
``s2_filter[5]`` is 0, holds the accumulator and loads 0.

6.4 Not checked
---------------

The final layout of the six-lane grade was not compared. The routed
netlist above is that of run 22, and the proof covers a later layout only
if its registers and their cones are unchanged. The sign-off rtl check was
not run at six lanes. The proofs cover next states alone, and only the 523
listed registers and the 176 stage registers. The other 7,802 registers of
the six-lane grade were not compared this way. The reduced counterexample
of Table 7 was checked by hand with ``sat -set`` and is not part of
``run.sh``. The reason under ``[[retimed]]`` still gives the four-lane count
of 521.

7 Eight-lane derivative
=======================

The sign-off of the eight-lane derivative (run 78, "Release 1.6") failed
the rtl item on 8 registers that differ, ``u_lanes.s2_valid[0]`` to
``[7]``, and 547 that found no partner, with the same [[retimed]] list as
the other grades. The check had read the RTL a second time with its
optimizing reader, which it had not done at four or six lanes, and had
paired the elements of ``s2_valid`` by bit position. With
``u_lanes.s0_valid`` and ``u_lanes.s2_valid`` listed as well in the
derivative's configuration, the rtl item passed, 7 of 7.

``run.sh`` was then run at eight lanes on the derivative's synthesized
netlist (key 2aead93597e7) and its final routed netlist (ECO 9c877a6b85b1,
the layout of runs 78 and 79)::

    scripts/retimed/run.sh build/lanes8/synth/2aead93597e7 \
        build/lanes8/flow/eco-9c877a6b85b1/ganga_eq.v build/lanes8/retimed 8

Its summary::

    synth_run/compare_listed.txt: 525 compared, 525 equal
    final/compare_listed_routed.txt: 525 compared, 525 equal
    stage/compare_stage.txt: 224 compared, 224 equal
    leaves.txt: the 525 readers of the stage arrays are the listed registers
    SAT proof finished - no model found: SUCCESS!
    SAT proof finished - model found: FAIL!

Its element order shows the valid vector reversed at eight lanes as well,
bit 7-l holding lane l (``u_lanes.s2_valid 0 8 7`` to ``7 8 0``). Every
listed register and every stage register, the elements of ``s0_valid`` and
``s2_valid`` among them, is equal to the RTL paired by lane on both
netlists. The run took 109 min on four threads. What section 6.4 lists as
not checked holds here too, for the 525 and 224 registers compared.
