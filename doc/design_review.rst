.. ============================================================================
.. design_review.rst     Ganga-EQ design review findings
.. ============================================================================

============================
Ganga-EQ design review
============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below was
shown with a concrete failing case. The specification carries every fix, and
each row names the bench run or flow step that covers it. Bench runs are
named by their plusargs (``test=NAME``).

2 Findings on the plan
======================

Table 1 lists the findings on the first plan.

Table 1. Findings on the plan

=====  =========================================================  ========  ============================================================  ==================================================
ID     Failing case                                               Severity  Fix                                                           Covered by
=====  =========================================================  ========  ============================================================  ==================================================
DR-01  A branch deskewed by 10 samples read the four newest       high      Four-sample head register at each branch's own read point,    ``test=doppler`` (unequal deskew), smoke-test
       samples in place of s[p] to s[p-3]                                   two reads a period                                            port-schedule assertions
DR-02  e_b(n) arrived inside period n+1 and replaced e_b(n-1)     high      Staging register, copied to the operand register at the       ``test=doppler`` against the model, smoke-test
       while slots 18 to 63 still needed it                                 start of period n+2 only                                      operand-register assertion
DR-03  An MBIST start in cycle 5 of a period switched BIST_EN     high      Start only when idle and empty, strobes and ring memory       ``test=mbist``, smoke-test enable assertion
       during traffic and left March data in every memory                   access refused, enables low one cycle around BIST_EN,
                                                                            caches and queue cleared, train_reload set
DR-04  A strobe ten cycles into a load wrote half of the old      medium    One pending strobe and the outcomes of specification          ``test=edges``, state-cache models
       remote's taps back as the new remote's cache                         Table 5
DR-05  Three beats of a new burst were derotated with the old     medium    Loop state loaded first, beats wait in the raw-beat queue,    ``test=guard``
       remote's frequency                                                   guard G = T + G0
DR-06  Symbols 0 to 8 after reset read unwritten history words    medium    Samples before the burst's first sample read as zero          ``test=resets``, ``test=workload``, four-state
                                                                                                                                          simulation
DR-07  Cold weights of zero gave y = 0 and e_b = 0, so nothing    medium    Cold weights 0.25                                             ``test=edges`` (never-trained remote)
       trained
DR-08  A 24-bit frequency word truncated a 15 Hz/s drift to zero  medium    40-bit frequency, 24-bit drift at its low end                 ``test=doppler`` (frequency ramp)
DR-09  (96, 96) at -45 degrees gave I = 135.8 and wrapped         low       Derotator output saturated to +-127                           ``test=corners``
DR-10  Test clock multiplexers fed from the pin or a leaf broke   medium    Multiplexers' test inputs taken from a matched point of the   Insertion and skew script in shift and capture
       skew or insertion in shift and capture                               clk tree                                                      on the routed layout, 2.46 ns and 0.45 ns at worst
DR-11  A two-port DIN needs 1.02 ns of hold at the slow corner,   medium    Hold budgeted at both corners, masks and unused inputs tied,  Hold-buffer area script and sign-off hold slack
       so fast-corner hold repair missed it                                 macro clocks allowed to lead                                  on the routed layout, 0.69% and +0.108 ns
DR-12  A row of one history and two two-port macros left 30 um    medium    History pairs at the west end between the tap rows, macros    Floorplan check in CI
       for every gap                                                        face north as MX
DR-13  A falling-edge tdo at 45% of 7.04 ns missed by 0.36 ns in  medium    tdo timed in the test modes as the interface document's       Sign-off timing of tdo in capture
       capture                                                              Section 6 states                                              on the routed layout, met
=====  =========================================================  ========  ============================================================  ==================================================

3 Findings of the second review
===============================

A second reading of the plan worked the cases of Table 2 through it. Each
held for the plan and is closed by the specification.

Table 2. Findings of the second review

====  ==============================================================  ========  ===========================================================  ===============================
ID    Failing case                                                    Severity  Fix                                                          Covered by
====  ==============================================================  ========  ===========================================================  ===============================
SR-1  A strobe in the cycle of the first beat met NCOs still          medium    First sample is the first beat in or after the strobe's      ``test=edges``, ``test=guard``
      holding the previous remote's state, and the guard left out               cycle, beats wait in the raw-beat queue until the load is
      the write-back                                                            done, G counts drain and write-back
SR-2  A main tap at 0x7FFF wrapped to -16 on an update of one LSB,    medium    Saturation of the tap update, the cached copy, z, y, e, e_b  ``test=corners``
      and 0x7FF8 rounded to 0x800 in the cache                                  and c_b
SR-3  A decoder stalled for 300 symbols left the behaviour of a       medium    The schedule never waits for the decoder, words are dropped  ``test=overrun``
      full queue undefined, and a stalling schedule lost the burst's            with a gap flag, one place is kept for the last word
      end
SR-4  Beats in cycles 0 to 3 met a derotator busy for four cycles     medium    Token-bucket input rate and a four-beat raw queue with an    ``test=overrun``
      a beat, with no queue and no flag                                         overrun flag
SR-5  An MBIST start with 40 words in the output queue broke the      medium    Start only with the combiner, the queue and the output       ``test=mbist``
      valid/ready rule and lost the words                                       register empty, else refused in MBIST_STATUS
SR-6  A core reset during MBIST left March data in u_train with no    medium    Every assertion of rst_n sets train_reload, which refuses    ``test=resets``, ``test=mbist``
      request to reload it                                                      strobes until the references are written again
====  ==============================================================  ========  ===========================================================  ===============================

4 Findings on the specification
===============================

The specification changed the plan's loop timing, input queue, strobe rules,
register file placement and output queue, so it was reviewed again in the same
way before the RTL depended on it. Table 3 lists the findings and their fixes.

Table 3. Findings on the specification

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
SP-1   With dmax = 31 the loop delay was 8 symbols on one branch     high      Delay 8 + (dmax - d_b) / 2 stated, gains chosen for the         ``test=doppler`` (unequal deskew, gains from
       and 23.5 on another, so one branch slipped cycles at a gain             largest delay (specification Table 2a); derotation stays ahead  Table 2a)
       that locked the other                                                   of history, so the spread itself remains
SP-2   A full four-token bucket and a strobe gave five beats in      medium    Bucket of two tokens, window bound 2 + ceil(2W/T), loop-state   ``test=overrun``, ``test=edges``
       five cycles, one more than the queue holds during a load                load within 8 cycles
SP-3   G0 was left open, so a strobe 50 cycles after the last beat   medium    G0 derived from the pipeline and given as a number              ``test=guard``
       could find two compliant designs in different states
SP-4   A burst ended early by a strobe 2,000 cycles later could      medium    last only on n = burst_len - 1, no last word for a burst        ``test=edges``
       not flag its last word without holding every word                       ended early
SP-5   Beat 20 of a burst ended after 10 symbols could be derotated  low       Every beat before the ending strobe is derotated                ``test=edges``
       or dropped, giving two values of theta
SP-6   Rows of the strobe table overlapped (ID 12 in a run, ID 14    medium    Row precedence with one flag a strobe, beats of cancelled or    ``test=edges``, state-cache models
       while one was pending, a strobe while disabled)                         replaced bursts discarded
SP-7   A read-modify-write of CACHE_VALID lost a valid flag that a   medium    CACHE_VALID written only while disabled and idle, a set event   ``test=ring``
       write-back set between the read and the write                           wins over a same-cycle clear, a handed-over ring access ends
                                                                               before a strobe's load
SP-8   The output queue's capacity could be read as 256 or 258       medium    256 words in all, the output register included                  ``test=overrun``
SP-9   MBIST start conditions and run length were missing            high      Start rules and end actions in specification Section 8.2, run   ``test=mbist``
                                                                               length in the test document
SP-10  After MBIST a valid remote loaded zero taps and zero          high      MBIST end clears every valid flag                               ``test=mbist``
       weights and never trained again
SP-11  The ring's response deadline was undefined                    medium    Deadline defined as the cycle of byte 0 out, done means         ``test=resets``
                                                                               performed
SP-12  A ring reset in mid-frame cut a frame short for the next      medium    ``ring_rst_n`` is ring-wide                                     None, a rule for the ring's integrator
       node, which took idle symbols as data
SP-13  Cross-references and the Q format of e and e_b were wrong     low       Corrected                                                       None, a document fix
=====  ============================================================  ========  ==============================================================  ============================================

A residual case stays open. A host that writes the training references while
the tester runs MBIST can write CONTROL.train_loaded after the run and so
clear train_reload over March data. MBIST is a production-test operation run
with the block disabled, and the host must not write train_loaded while a run
may be in progress.

5 Findings on the six-lane grade
================================

The six-lane grade (``LANES`` = 6, T = 26 cycles) was reviewed before its
layout by a reviewer who had no part in the change and was given the
specification, the plan and the change. The schedule was worked through
cycle by cycle and then run at six lanes in the bench, the smoke test and a
smoke test paced apart from ``LANES``. Table 4 lists the findings.

Table 4. Findings on the six-lane grade

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
R6-01  Nothing outside tells the grades apart (ID 0x4745_0001,       medium    No RTL change. The bench and its cases are locked and check     Integration notes, input rate of each grade
       IDCODE 0x1A5E_0001), while their input rates differ. A                  the ID word and the not-done answer at 0x0008, so no ID field
       four-lane block fed one beat every 13 cycles dropped its                or new register can be added at either grade. The grade is
       first beat after 10 symbols and 39 beats of a 48-symbol                 fixed when the chip instantiates its GDS, and the integration
       burst, and the burst never closed                                       notes give each grade's input rate and guard
R6-02  The six-lane netlist fills the shared outline to 56.4%,       medium    None in this grade, which keeps the four-lane outline by        Floorplan check at ``GRADE=lanes6``, open
       against the 53% starting utilization                                    definition. The check holds it to 53% and it stands open in     under ``utilization-lanes6``
                                                                               the pending list
R6-03  The ``[[retimed]]`` entry's proof was made on the four-lane   low       Paired-by-lane compare repeated on the six-lane netlist, with   "Retimed lane registers" in ``runs/``
       netlist, while the same names match 523 registers at six                the count of each grade in the reason
       lanes, with lane l at bit 5-l of the reader's vectors
R6-04  The documents gave the decision-loop cycles and the input     low       Figures of both grades in the specification and the             Smoke-test operand assertion at six lanes,
       rate at four lanes only. A copy of the error in cycle 52                integration notes. The RTL copies in cycle 3 of period n+2      the integration notes
       would give slot 63 of period n+1 (cycle T+1) e_3(n) in                  (cycle 55), after the last operand load at 53
       place of e_3(n-1)
=====  ============================================================  ========  ==============================================================  ============================================

The following were worked at six lanes and found sound, with the cycles that
show it. Cycles count from the start of a period.

- Decision loop. Slots issue in cycles 2 to 23, three a cycle. The last
  filter product is registered in cycle 30 and the error in cycle 38, and
  the staging registers hold it from cycle 39, which is 9 cycles against the
  10 allowed, as at four lanes (product 40, error 48, staged from 49).
- Delayed LMS. e_b(n) is staged from cycle 39 (cycle 13 of period n+1),
  period n+1 loads its operands in its cycles 6 to 27, and the copy in cycle
  55 comes after the last load at 53 and before period n+2's first at 58.
  The operand equalled e_b(n-2) in every period of the smoke run. At most
  three of the four phase-queue entries are in use, and the derotator needs
  13 of the 26 cycles of a symbol.
- Memory ports. Each branch makes 18 history reads and 2 writes, 16 tap
  reads on port A and 16 tap writes on port B a period. A cycle's three slots
  belong to three branches, and no branch saw two accesses to one port in a
  cycle over the smoke run. Each branch has 8 free history-write cycles a
  period against the 2 it needs.
- Load and write-back. The load reads port A in steps 0 to 19 and writes
  port B in steps 7 to 22, and the first lane request comes at step 29 or
  later. From the last beat the write-back starts at +61 and ends at +84, so
  the guard is G = T + 58 = 84 cycles. ``test=guard``, which strobes at G
  and at G - 1, passed.
- Output queue and input rate. ``test=workload`` measured 26.000 cycles a
  symbol, 5.46 Msymbol/s, and ``test=overrun`` passed. Beats 13 cycles apart
  dropped none, and a window of 8 load cycles gets at most three beats.
- Ring and MBIST. MBIST ran 5,127 cycles at both grades with the same
  status words, and ``test=ring`` and ``test=resets`` passed.
- Counters and widths. The period counter reaches 25 of its 6 bits and the
  issue counter 126 of its 7 bits, and no constant was sized for T = 36.

Synthesis, layout and the four-state simulator were outside the review and
are covered by the runs in ``runs/``.

6 Findings on clock gating
==========================

The clock gating of release 1.2 was reviewed before its layout by a
reviewer who had no part in the change and was given the specification, the
plan and the changed RTL. The gates were worked through every mode cycle by
cycle, and the enable timing was read on a four-lane tree database. Table 5
lists the findings.

Table 5. Findings on clock gating

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
CG-01  The plan gates every bank of 8 or more flops with a common    medium    The remaining banks are gated in the RTL, each on a gate of     Enable census of each grade (no bank of 8
       load enable, but synthesis infers no gate, because its                  its own, with the soft-symbol slots in a change of their own.   or more flops left), sign-off of both
       registers are kept by name. The four-lane netlist of the                The census of either grade finds no bank of 8 or more flops     grades in run 63 ("Release 1.2")
       change still holds 1,432 flops behind a hold multiplexer                behind a hold multiplexer
       (``u_fifo.slot_data``, the NCO ring registers, TAP and ring
       banks, the history buffers)
CG-02  The plan gates the derotator, the combiner and the            low       The specification now gates these units bank by bank and        Specification, Section 10.2
       sequencer as whole units, while the RTL gates only banks in             states why no exact idle condition exists for them. The MBIST
       them                                                                    controller alone is gated as a whole
CG-03  With each gate retapped like a test multiplexer, the first    low       The gates' subtrees are built first, the tree from the trunk's  Tree-stage insertion and skew lines, own
       tree of the change reached 3.335 ns of insertion and                    end takes the gates as sinks and balances them, and only gates  clock-tree check
       1.269 ns of skew, over 3.0 and 0.6 ns. With the gates as                with over 200 registers are retapped. The enables met setup
       sinks of the tree the gate clocks lead their flops by up to             with +1.03 ns at the worst gate against that lead
       1.1 ns
CG-04  The ring and TAP resets in capture counted their 45% budget   medium    In the test modes these resets count from the clock pin, as     Runs 59 and 63, the sign-off's slack and sdc
       from the mean arrival, while their release bound leaves out             rst_n does in every mode                                        checks
       the clock latency, so the gated tree's latency fell on the
       launch alone. Six lanes missed by 0.341 ns at global route
       (run 53)
CG-05  In the flow's session of all modes, the mbist port budgets    medium    Arrivals are reported in the mode's own scenes while its        Run 61 (mbist launch of sym_ready 0.000 to
       took as reference a ring register that clk reaches only in              constraints are read, and the hand-off SDCs are written the     0.778 ns on the run-60 database)
       the test modes, and the flow repaired a false hold of up to             same way
       -1.0 ns on sym_ready against the gated soft-symbol slots
       (run 60)
CG-06  The test multiplexers' trees took the new gates of the tck    medium    The multiplexers' trees are built after the gates' subtrees     Run 62, own clock-tree check of run 63
       and ring_clk banks as plain sinks, and the TAP shift
       register came 0.8 ns late in capture (3.40 ns insertion, run
       61)
=====  ============================================================  ========  ==============================================================  ============================================

CG-04 to CG-06 came from the layout runs of the change, not from the review.
The following were worked through and found sound:

- Enable setup and hold at the gates. On the four-lane tree the worst
  enable setup is +1.03 ns (an entry gate of the derotator's beat queue, fed
  from ``burst_dmax`` through ``burst_limit`` and ``count``), and the worst
  enable hold +0.34 ns at the fast corner, which the early gate clock helps.
- Shift and capture. SCE takes ``scan_en``, so every gated flop shifts, and
  in capture each gate latches its functional enable at speed.
- MBIST start. ``mbist_start`` is a one-cycle pulse of a ``clk`` register
  behind the TAP's synchronizer and opens the controller's gate directly,
  so no start or refusal is lost or delayed.
- MBIST whole-unit gate. While the gate is closed, every register's next
  value equals its present value, and after reset the gate stays open for
  the two cycles that settle ``expect_d1`` and ``expect_bit``.
- Resets. Every gate enable comes from registers with a reset or is masked
  by one (``s2_valid`` masks ``s2_branch`` and ``s2_tap``). No gate of the
  reviewed change lay in the ``ring_clk`` or ``tck`` domain. The gating of
  the remaining banks (CG-01) placed gates in both, whose trees CG-06
  covers.
- Load conditions. Each enable equals the old load condition with its
  priorities (``accept`` holds ``~clear``, and ``weight_load`` stays ahead of
  ``step_update``).
- Decision loop. No gate adds a register stage, and the bench still
  measures 36 and 26 cycles a symbol and 5,127 MBIST cycles.
- Lockup latches. The stitching gives each gate's output its own clock
  branch and puts a latch at every change of branch, and shift hold was met
  on the tree.

Not covered by the review: the six-lane grade after the tree, routed and
extracted timing, power, fault coverage, and a sequential equivalence run
of the old RTL against the new, where the locked bench stands instead.

7 Findings on the area recovery
===============================

The area recovery of release 1.3 was reviewed before its layout by a
reviewer who had no part in the change and was given the specification with
its area census, the plan and the changed RTL. Each of the three changes was
worked through cycle by cycle at both grades. Table 6 lists the findings,
both of them in the text that the change left behind.

Table 6. Findings on the area recovery

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
AR-01  The combiner document still listed z_b among its registers    low       z_b left the combiner's register table, the pipeline section    Combiner document Section 1.2,
       in cycle 1 and did not say that the lanes must now hold z               states the hold on z, and Section 10.2 of the specification     specification Section 10.2, ``a_z_held``
       through cycle 5, and the specification still gave 145 gates             gives the new counts (141 gates, 5,881 and 6,269 flops)         fires on a one-cycle change of z in cycles
       over 6,281 and 6,805 flops                                                                                                              1 to 5 and not in 6 or 7
AR-02  The branch comment said that z took the last multiplexer      low       The comment and the specification's Table 15 say that the       Reading, and a probe of the lanes' z over
       level, where the error operand takes it, and that the lanes             error operand takes the last level and that z holds for         the bench's runs (first change 25 cycles
       hold z for at least T cycles, where a branch that finishes              T - 1 cycles                                                    after ``z_valid`` at six lanes, 35 at four)
       one cycle before branch 3 changes it after T - 1
=====  ============================================================  ========  ==============================================================  ============================================

The following were worked through and found sound:

- Bit-exactness of the products. An exhaustive comparison of the old and the
  new lane multiplier, and of both against the integer formula, covered
  every 16-bit tap with every 8-bit sample, -32768 x -128 included, in both
  simulators. The same comparison of the rotators covered every sample at
  every table index. Neither found a difference.
- Pipeline depth. The operand, product and sum registers keep their clocks
  and stages, and the bench measures 36 and 26 cycles a symbol and 5,127
  MBIST cycles, as at release 1.2.
- Whole-block trace. The locked bench was built with the old and with the
  new RTL at both grades, and every change of the lanes' products, the
  rotator's output, the combiner's products, errors, weights and word, and
  the block's outputs was recorded. The records of all runs were identical.
- The window of z. A branch loads z only with its last filter product,
  which comes T - 1 cycles after ``z_valid`` at the earliest, and the
  gradient and phase products read it in cycles 4 and 5.
- Strobes and resets in mid-period. A strobe reaches the lanes only through
  the sequencer's load, which waits for the run and its write-back to end.
  A reset clears the combiner's stages, so no product reads a stale z. The
  four-lane reset run asserts reset twice while the combiner is active and
  matched the old RTL.
- Gates, scan and MBIST. The lane products stay behind the existing partial
  gate, the rotator loads every cycle as before, and the combiner's z gate
  went with its flops. No gate stands behind another, and the enable census
  finds no bank of 8 or more flops on a hold multiplexer at either grade.

Not covered by the review: timing after layout, the equivalence of the
netlists, the gate-level simulations and coverage, which the runs of
release 1.3 cover.

8 Findings on the spare-cell plan
=================================

The spare-cell plan of release 1.4 (Section 12 of the specification) was
reviewed by a reviewer who had no part in it and was given the
specification, the plan and the task of the release, with the flow scripts
and the first placed layout with spares (run 67). Each change case was
mapped onto the nearest groups of that layout and timed from the kit's
slow-corner tables, and each step of the flow was read for what it could do
to a spare. Table 7 lists the findings and what became of them.

Table 7. Findings on the spare-cell plan

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
SP-01  Each tie net had the name of its tie cell, so the placed      high      Tie nets are named ``spare_COLUMN_ROW_high_INDEX``              The floorplan check fails on a net named
       netlist declared a net and an instance of one name. The                 (specification Section 12.4)                                    like an instance, and refuses the case
       sign-off's netlist reader stopped on it, and the hand-off                                                                               ``net_named_as_cell``. Hand-off read-back
       SPEF read its nodes as pins of the tie cell                                                                                             and sign-off of runs 68 and 70
SP-02  The keep that protects the spares also refuses to rewire and  medium    Section 12.5 states the change's order: clear the keep on the   The release 1.5 ECO sign-off with its
       resize them, and the ECO stage's repairs and fill would                 used cells and nets alone, rewire, keep them again, and run no  ``[frozen]`` table. Not run in this release
       change the base layers of a metal-only change                           repair or filler step over the base layers
SP-03  Two scheduler enables had 0.496 and 0.597 ns of slack, under  medium    Table 19 lists the gated enables with their slack and nearest   Slack of the two scheduler gates from the
       the 1.3 ns that the second case needs, and the sequencer's              group, and marks the count and symbol gates as not mendable     tree stage of run 67. The sequencer's gates
       gates lay 52 to 170 um from groups, not the 50 um stated                in place                                                        were not measured
SP-04  The third case's 0.7 ns held only within about 110 um of a    medium    Table 18 gives the slack against distance, 0.6 ns within        Estimate from the kit's tables. No trial
       group. At 200 um the XOR2 and its wires add about 1.0 ns                100 um and 1.0 ns at 200 um, and the text the saving of the     change was timed
                                                                               group's buffer
SP-05  The first case's groups lie 270 to 360 um apart and the read  low       Section 12.1 gives the path as 4.3 to 5.4 ns of 6.64 ns, with   Estimate from the kit's tables. No trial
       qualifier's net runs about 540 um, so a NOR2 of drive 1                 the long nets driven by the groups' inverters and buffers       decode was mapped and timed
       takes 1.2 ns, and the path was 4.3 to 5.4 ns, not 3.0
SP-06  Free core along the east and west edges and in the southwest  low       Both edge columns carry a group at every row, 56 groups in      The floorplan check holds free points on a
       corner lay up to 245 um from any group. Both grades passed              all, and the check also holds free points of the core           10 um grid to 200 um: 196 um in run 68
       only because no cell had landed there (worst cell 198 um)
SP-07  The check measured the history channels straight across the   low       Inside the channels the distance is taken through the mouth     Run 68: 402 um to the farthest cell and
       SRAMs, which block Metal1 to Metal4, so a wire from the west            and held to 420 um                                              413 um to the farthest free point
       end of the upper channel runs 411 um, not 254 um
SP-08  The specification and the test document said that every       low       Both now except the spare flops                                 Specification Section 8.1, test document
       flip-flop is on a scan chain                                                                                                            Section 1
SP-09  A spare flop behind the group's buffer on a late leaf would   low       Section 12.4 puts the buffer's input on the parent net of a     The change's own clock check in release 1.5
       arrive at about 3.06 ns, over the insertion of 3.0 ns, and a            leaf at least 0.3 ns before the latest, never on a leaf of 8
       leaf of 8 pins would take a ninth                                       pins
SP-10  Function names mux, xor, nand, nor and andor were not whole   low       mux became multiplexer. NAND, NOR, XOR and AND-OR are the       The floorplan check's name pattern
       words                                                                   names of the gates and stay
SP-11  The core area was given as 2,828,380 um2, where it is         low       Section 12.6 gives 2,828,341 um2                                Reading
       2,828,341 um2
=====  ============================================================  ========  ==============================================================  ============================================

The following were worked through and found sound:

- Places. Every group of run 67 was at the same place in both grades, fixed
  and unchanged from the floorplan through placement to the tree, and every
  one of the 1,450 spare pin connections was unchanged.
- Clearances. Each group stood at least 21.8 um from the trunk legs and
  33 um from the pin edges of the tap macros.
- Tie nets. They carried 8, 7, 8 and 2 inputs in each group, within the
  kit's fanout of 8, and no spare pin was on a net of the design.
- Area and leakage. The group area, the leakage at the typical corner and
  the starting utilization recompute as the specification gives them.
- The first case's gate count, 26 at ``lanes6`` and 24 at ``lanes4``,
  agrees with the register file's RTL and the interface document.
- Protection. Placement cannot move fixed cells, the keep blocks resizing
  and rewiring, the removal of idle buffers skips kept cells, scan
  stitching takes only scan flops, and the reset and shift simulations probe
  no spare output. The flow's constraint check accepts exactly the clock
  pins of the spare flops as unclocked.
- Density. The only congested gcell of the placement lay 73 um from the
  nearest group, and the densest window around a group reached 86%.

Not covered by the review: the sign-off's equivalence, LVS, power and
gate-level checks and the routed layouts with spares, which the runs of
release 1.4 cover, timing at ``lanes4``, and the hold and IR effects of a
change.

9 Findings on the metal change
==============================

The metal change of release 1.5 adds the read-only ``GRADE`` register at
0x000F with spare cells alone (Section 12.1 of the specification). It was
reviewed by a reviewer who had no part in the plan and was given the
specification, the plan and the task of the release, with the RTL patch,
the ECO sign-off configuration and the release 1.4 layouts of both grades.
The review worked from those layouts and a trial mapping of its own, and
was written while the first changed layout was being built, before any
sign-off of it. The planned gates were mapped onto the nearest free spares of
the released DEFs, and the paths into the answer registers were timed at
the slow corner with the release SPEF and ``func.sdc`` and ``capture.sdc``.
The trial mapping was then applied to the placed database, and the change
of each path's slack was taken from placement estimates with the kit's wire
resistance and capacitance and the slow corner's 12% more capacitance,
before and after the change. Every locked case was decoded for its ring
addresses, and each step of the change was read against the flow, the
floorplan check, the spare list and the sign-off's items. Table 8 lists the
findings.

Table 8. Findings on the metal change

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
MC-01  At ``lanes6`` the seven AND-OR gates need four groups, and    medium    The read hit is formed once, as a NOR2 of the inverted address  Slack table of the metal change, ``slack``
       only (2,0) and (3,1) lie near the answer registers. In the              match and read qualifier, and a group's buffer drives it. Each  of both ECO sign-offs. Not run yet, and the
       trial mapping ``bus_rdata[9]`` and ``bus_rdata[11]`` took               bit then needs an OR2 (an AND-OR with A2 left on its tie, or    split was not timed
       group (5,1), with 296 and 442 um of wire on bit 9, which                the group's multiplexer with A1 on its tie), so (2,0) and
       then kept 0.13 ns in capture, 1.75 ns less than before                  (3,1) hold all six bits. This split needs MC-05
MC-02  The decode taps existing nets on the answer registers' worst  medium    Section 12.1 states the loss on the registers that get no       ``slack`` of both ECO sign-offs. Not run yet
       paths. At ``lanes4`` it taps ``z11_8``, a NOR4 of drive 1,              gate. ``h1`` stays in group (3,1), the nearest to the NOR4,
       with about 110 um of wire on a net of 30 fF, and every                  and the slack table of the change lists all 33 answer
       answer register lost 0.52 ns by the estimate.                           registers
       ``bus_rdata[24]``, which Section 12.1 treats as untouched,
       fell from 1.11 to 0.60 ns in capture. At ``lanes6`` the
       untouched registers lost up to 0.58 ns in capture
MC-03  Section 12.1 times the new path against the functional        medium    The budget of Section 12.1 and the change's slack table give    ``slack`` in capture on both ECO sign-offs.
       crossing of 7.04 ns without clock latency. In capture the               both modes, and capture binds                                   Not run yet
       address register runs on ``clk`` through the test
       multiplexer, and the same paths have 0.27 ns less
       (``bus_rdata[24]`` at ``lanes4``, 1.387 ns in func and 1.113
       ns in capture). The trial leaves ``bus_rdata[2]`` at
       ``lanes4`` 0.49 ns in func and 0.22 ns in capture
MC-04  Section 12.1 gives 2.25 ns as the worst answer-register       low       Section 12.1 gives the worst of both, 1.39 ns at ``lanes4``     Reading, and Table 9
       slack at ``lanes6`` before the change. That is the crossing             and 1.60 ns at ``lanes6`` in func, 1.11 and 1.60 ns in capture
       from ``ring_clk`` alone. The paths from
       ``u_mbist.mbist_busy`` on ``clk`` have 1.600 ns at
       ``bus_rdata[21]``
MC-05  Section 12.2 lets a used gate keep one input on its tie as a  low       The check accepts an input that the spare list names on a tie   A refused case with an unlisted tied input
       smaller function. The floorplan check fails every input of a            net of the cell's own group, and still fails an unlisted one    and an accepted one with a listed input. Not
       used cell that is still on a tie net, listed or not, so a                                                                               run yet
       spare list that keeps A2 of an AND-OR on
       ``spare_2_0_high_1`` is refused
MC-06  The trial empties three tie nets in each grade                medium    The keep is cleared on the used cells and on the tie nets that  ``frozen`` (base layers) and ``structure``
       (``spare_4_0_high_2`` at ``lanes4`` loses all eight inputs).            they leave, never on a tie cell. The metal change runs no       of both ECO sign-offs. Not run yet
       A tie cell that drives nothing is removed by the flow's                 removal of idle cells, and an emptied tie cell stays in place
       removal of idle cells unless it is kept, and its net then
       has a driver alone, which the netlist checks have not met
       before
MC-07  With no diode, the gate's side of a net may hold 200 times    medium    These nets take their long span on Metal4 or Metal5 and drop    ``antenna`` and the kit's antenna rules in
       its gate area, which is 213 um of minimum-width wire for an             to the gate within a few microns, so the gate's side holds a    ``drc`` on both ECO layouts. Not run yet
       AND-OR input and 226 um for a flop's D. In the trial the old            short stub until the driver joins. The stage checks antennas
       D nets of ``bus_rdata[2]`` and ``bus_rdata[10]`` at                     and reroutes a failing net, never with a diode
       ``lanes4`` run 269 and 255 um to one AND-OR input. At
       ``lanes6`` four old D nets run 240 to 365 um and three new D
       nets 283 to 442 um
MC-08  Holding the clock wires does not hold their capacitance. A    medium    New nets keep one free track from every clock wire, the clock   Own clock-tree check and a compare of the
       new wire on the track beside a leaf adds coupling, of the               nets' routing is compared with the base layout's net by net,    clock wiring on both ECO layouts. Not run
       order of the technology LEF's Metal2 edge capacitance of                and the own clock-tree check runs on the extracted ECO layouts  yet
       0.045 fF/um, so a parallel run of 100 um adds some 4.5 fF to
       that leaf, while the four-lane insertion has 8 ps left. The
       ``clock_tree`` item of ``[frozen]`` compares cells, places
       and sinks, not wires
MC-09  The plan's gate list holds 5 NAND2, 5 NOR2, 1 INV and 5 or 7  low       Counts corrected where the change gives them                    The metal change's list of used spares
       AND-OR gates, which is 16 and 18 gates, not 17 and 19. With
       the two buffers it is 18 and 20
MC-10  A fresh synthesis renames every internal net (``_000988_``    low       The equivalence checker compares the release 1.4 synthesized    Equivalence of the release 1.4 synthesized
       does not survive it), so no compare of netlist text can show            netlist with the patched one. Every output and register but     netlist with the patched one. Not run yet
       that only the grade logic changed. The ``[[retimed]]``                  ``bus_ok`` and the grade's one-bits of ``bus_rdata`` (5
       reason rests on proofs made on the release 1.4 netlists                 registers at ``lanes4``, 7 at ``lanes6``) must prove equal.
                                                                               The paired-by-lane compare is repeated on the new netlists
MC-11  The kit has fill datatypes on Activ (1/22) and GatPoly        low       The mask list compares the flattened layouts layer by layer     The mask list of both grades. Not run yet
       (5/22), and the base layers of a moved or swapped cell lie              and datatype by datatype with an exclusive-or, and lists every
       in its master, so a count of top-level shapes can pass a                base layer of Table 10 with no difference
       changed base layer
=====  ============================================================  ========  ==============================================================  ============================================

The trial mapping uses the groups that the nearest-spare rule gives, with
the groups' buffers on the two long nets of the decode. At ``lanes4`` it
takes 18 cells from groups (3,1), (4,0) and (5,1), and at ``lanes6`` 20
cells from groups (2,0), (3,1), (4,0) and (5,1). Table 9 gives the slack
at the D pin of each answer register that the change joins, with the worst
of the others. The slack before the change is that of the release layouts,
and the slack after is that figure with the change of the estimate added.

Table 9. Answer-register slack of the trial mapping, slow corner (ns)

==========  ===================  ==========  ==========  ============  ==========  ==========
Grade       Register             Before,     Before,     Change        After,      After,
                                 func        capture                   func        capture
==========  ===================  ==========  ==========  ============  ==========  ==========
``lanes4``  ``bus_ok``           3.130       2.856       -0.88         2.25        1.98
            ``bus_rdata[2]``     1.835       1.560       -1.34         0.49        0.22
            ``bus_rdata[10]``    2.241       1.965       -1.22         1.02        0.74
            ``bus_rdata[13]``    2.489       2.215       -1.19         1.30        1.03
            ``bus_rdata[16]``    2.119       1.844       -0.82         1.30        1.03
            Worst of the others  1.387       1.113       -0.52         0.87        0.60
``lanes6``  ``bus_ok``           2.595       2.595       -1.07         1.53        1.53
            ``bus_rdata[1]``     2.295       2.120       -1.39, -1.65  0.91        0.47
            ``bus_rdata[2]``     2.077       2.077       -0.13, -0.26  1.95        1.82
            ``bus_rdata[9]``     1.973       1.878       -1.38, -1.75  0.59        0.13
            ``bus_rdata[11]``    2.123       2.123       -1.32, -1.76  0.80        0.36
            ``bus_rdata[12]``    2.197       2.197       -0.16, -0.63  2.04        1.56
            ``bus_rdata[16]``    1.981       1.981       -0.90, -1.39  1.08        0.59
            Worst of the others  1.600       1.600                     1.58        1.20
==========  ===================  ==========  ==========  ============  ==========  ==========

Where one change is given it holds in both modes. The new paths through the
decode (from the address, request, write and state registers to the answer
registers) have 3.35 to 4.05 ns of slack at ``lanes4`` and 2.71 to 3.61 ns
at ``lanes6`` in capture, by the estimate. Section 12.1 expected 1.3 to
2.3 ns. The difference comes from the existing decode nets, which replace
four levels of gates, and from groups that lie 50 to 300 um from the
registers.

Table 10 gives the layers of the kit's layer map that the mask list must
show. Only the metal and via layers may change, and each metal layer also
has its fill on datatype 22.

Table 10. Base and metal layers of the kit (GDS layer/datatype)

====================  ===========================  ======
Layer                 GDS                          Class
====================  ===========================  ======
Activ                 1/0, fill 1/22               Base
GatPoly               5/0, fill 5/22               Base
Cont                  6/0                          Base
nSD, pSD              7/0, 14/0                    Base
SalBlock              28/0                         Base
NWell, PWell, nBuLay  31/0, 46/0, 32/0             Base
ThickGateOx           44/0                         Base
Metal1 to Metal5      8/0, 10/0, 30/0, 50/0, 67/0  Metal
Via1 to Via4          19/0, 29/0, 49/0, 66/0       Metal
TopVia1, TopMetal1    125/0, 126/0                 Metal
TopVia2, TopMetal2    133/0, 134/0                 Metal
====================  ===========================  ======

The following were worked through and found sound:

- Function. The planned gates give the address match (``hA`` with ``h5``
  low) exactly at 0x000F. ``sel`` equals the register file's start there,
  since 0x000F is neither a training nor a tap address and the MBIST term
  is 0, and ``selr`` leaves out writes, so a write is answered done with
  zero data as at ID. The old D value at 0x000F is 0 for ``bus_ok`` and
  every data bit, because the access was answered not done with zero data,
  so an OR into the old D net is exact. The answer strobe is already
  raised at 0x000F, and the enable of ``u_gate_answer`` does not change.
- Existing nets. ``z11_8``, ``z7_4``, ``z14_12`` and ``idle`` are in both
  netlists with the functions that the plan gives (``_000988_``,
  ``_000996_``, ``_000997_`` and ``_000987_`` at ``lanes4``, ``_000915_``,
  ``_000917_``, ``_000914_`` and ``_000922_`` at ``lanes6``). None of the
  changed nets carries an antenna diode.
- Address. The ten locked cases hold 1,695 ring accesses (reads, writes and
  raw frames for the node), and none of them is at 0x000F. The ring case
  reads 38 addresses, of which only 0x0008 lies between 0x0008 and 0x001F,
  and five of its raw frames are for another node.
- Clock nets. The change uses no spare flop, connects no clock pin and
  changes no gate enable, so no clock net gains or loses a pin. The risk to
  the tree is in the routing alone (MC-08).
- Order of the keep (finding SP-02). A kept cell cannot be rewired, so the
  keep is cleared on the used cells and the tie nets that they leave, the
  used inputs leave their tie nets, the new connections are made, the keep
  is set again on the used cells and the new nets, and only then are the
  changed nets routed. The tie cells keep their keep throughout (MC-06).
  The frozen check then finds the same cells at the same places, and the
  floorplan check holds the used cells to the change's list and the others
  to the plan.
- Floorplan check and spare list. The check reads the change's list, one
  used pin a line with its instance, cell, group and net, fails a used
  input still on a tie net and an output that the list does not name, and
  holds the unused spares to every rule of the plan. The spare list marks
  a cell used when an input leaves its tie or its output is connected, and
  compares that with the change's list.
- Equivalence setup. Both netlists come from the same synthesis, so the
  registers keep their names. The unused spare flops have no counterpart
  in the reference, as at release 1.4, where the check passed with them.
  The scan ports of ``[[inserted]]`` are unchanged, and the reference is
  the patched RTL synthesized as its own grade.
- Scan, shift and MBIST. The used cells are combinational, and the answer
  registers keep their scan data, scan enable, clock and reset pins, so
  the chains, the lockup latches and the shift simulation are unchanged.
  In shift the D pins are not selected. Capture observes the new logic,
  whose timing is in Table 9. MBIST runs from the TAP and does not pass
  the register file's decode.

Not covered by the review: the routed and extracted change, whose figures
here are placement estimates applied as differences to the routed slack,
the slack of the new logic alone in functional mode, hold, the typical and
fast corners, IR drop, power, the equivalence and gate-level runs, and the
split of MC-01, which was not timed.

The change's layouts and their sign-off later covered the findings as Table
11 gives. The figures are those of the final layouts of both grades
("Release 1.5" in ``runs/``).

Table 11. Findings on the metal change after its layouts

=====  ==========================================================================
ID     Outcome
=====  ==========================================================================
MC-01  At ``lanes6`` the map by wire length put three OR2 in group (2,0), 400 to
       600 um round trip, and the old paths of ``bus_rdata[9]`` and
       ``bus_rdata[16]`` missed capture by 0.30 and 0.12 ns in the first
       layout. Each bit's OR2 now takes any form a group offers (AND-OR,
       multiplexer, XOR2), and the old D nets of bits 1 and 9 leave through an
       inverter pair and the buffer of group (3,1) beside their drivers. The
       changed registers keep 0.85 ns on old paths and 1.73 ns on new ones in
       capture
MC-02  Confirmed: with the tap on the NOR4 of ``bus_addr[11:8]`` placed in group
       (4,0), 255 um away, the old paths of the four-lane answer registers
       whose OR2 had not moved lost 0.3 to 0.5 ns more in capture. The tap
       stays in (3,1), 110 um away, by a placement in the gate list
MC-03  Confirmed: capture binds. The change's slack report gives every mode,
       and the sign-off's slack item passes in all four at both grades
MC-04  Specification Section 12.1 gives both modes' worst before the change
MC-05  Not needed: no used input stays on a tie net, and the floorplan check
       fails any that does (its refused case re-ties one used input)
MC-06  One tie cell at four lanes and four at six lost every input. They stay
       in place, the structure and frozen items pass, and the hand-off's
       read-back accepts a spare tie net without loads and no other driver
       without loads
MC-07  The router's antenna check found no violation on the changed nets at
       either grade, and the sign-off's antenna and DRC items pass
MC-08  Every clock net of both grades has the base layout's wiring (2,076 and
       2,134 clock nets compared), and the own clock-tree check gives the
       base layout's insertion and skew
MC-09  The final gate lists hold 16 cells at ``lanes4`` and 23 at ``lanes6``
MC-10  The patched netlist differs from the release netlist in the answer
       registers that the change drives and nowhere else, with the same
       7,570 and 8,006 state elements on both sides (``make eco-delta``, which
       refuses the release netlist against itself). The sign-off's equivalence item passes at
       ``lanes6`` and leaves 287 multiplier next states undecided at
       ``lanes4``, which stays open as a tool row; the equivalence checker
       proves both layouts against the reference
MC-11  The mask list compares every cell's shapes and the top's instances and
       wiring at exact coordinates, datatypes apart, and lists every base
       layer of the kit's map unchanged
=====  ==========================================================================

10 Findings on the eight-lane derivative
========================================

The eight-lane derivative of release 1.6 (specification Sections 2.4 and
13) was reviewed before its layout work by a reviewer who had no part in the
plan and was given the requirements, the specification, the plan and the
task of the release. The review worked its cases from the RTL, the flow
scripts, the kit's slow-corner Liberty and LEF views, the run records of
releases 1.4 and 1.5, the first eight-lane synthesis (64,244 cells, 941,004
um2) and the first eight-lane bench run. It built and simulated nothing, and
its figures are estimates. Table 12 lists the findings, with what was done
and what covers each.

Table 12. Findings on the eight-lane derivative

=====  ============================================================  ========  ==============================================================  ============================================
ID     Failing case                                                  Severity  Fix                                                             Covered by
=====  ============================================================  ========  ==============================================================  ============================================
L8-01  The first eight-lane bench failed the locked ``edges`` case:  high      The trace showed a cold load that held its beats for 17         ``test=edges`` at eight lanes (fails without
       soft-symbol word 660 read 4403c055 for 4403d056, and words              cycles, since its first step cleared the flag that releases     the patch, passes with it), the eight-lane
       660 to 671 of the last burst were wrong. At T = 20 a history            them. At T = 20 five beats reach the four-place raw-beat queue  bench of 12 runs, coverage and mutants
       port has no free cycle in a period (18 reads, 2 writes), so             before the first pop and one is dropped. The derivative's
       a backlog of beats held over a load never drains                        patch lets the load's NCO set take priority (specification
                                                                               Section 2.4). The released grades keep the release RTL
L8-02  The plan's estimated core of 1,980 x 1,523 um starts at       medium    The outline is derived from the synthesized netlist at the      Floorplan check with the range of 52.5% to
       52.20%, under the range of 52.5% to 53.0%, since two more               middle of the range (specification Section 13.1), 1,969.92 x    53.0%, refused on a copy with a wider core
       lanes added 78,094 um2 of cells and not the 97,000 of the               1,515.78 um
       plan
L8-03  On the new core the spare checkerboard at 180 um left a       medium    Pitch of 167 um with full edge rows, 75 groups (specification   Floorplan check, spare distance and channel
       point at the north edge 220.8 um and one at the south edge              Section 13.5)                                                   rules
       212.8 um from a group, over the 200 um of the rule
L8-04  The plan's 2.85 ns of insertion had nothing behind it: the    medium    The trunk is buffered every 400 um, six stages in place of      Own clock-tree check on the final layout in
       same tree gave 2.992 and 2.882 ns in the smaller core, and              nine, which the review estimated at 0.17 ns less                every mode and corner, against the limits
       the estimate for eight lanes was about 2.90 ns                                                                                          and the plan
L8-05  A bound on the capture registers derived from the 0.87 ns     medium    The bound is 60 um, derived from the DOUT pin's load and the    Capture-register report of the floorplan
       window of Table 11 of the specification would allow about               measured slack at the pin edge (specification Section 13.3).    check, refused on a copy with one register
       1,260 um and pass the 600 um register of release 1.4, while             The flow places every capture register in the four rows in      moved 200 um
       the DOUT pin's 64 fF limit is reached at 316 um                         front of its pin
=====  ============================================================  ========  ==============================================================  ============================================

The review also worked the tap memories' ports at T = 20, the decision loop
(9 cycles), the pin spacing on the longer edges, the supply taps, the scan
crossings in shift, the lane band's fill and the static IR drop with the
larger load, and found no fault there. It flagged the product buses of eight
lanes across the lane band as a route risk without a failing case. The first
global routes of the derivative confirmed it with one gcell edge a track over
its adjusted capacity, which the placement settings of Section 13.6 remove.

11 Findings on the raw-beat queue
=================================

The cold load of the released grades holds the beats of its burst for 17
cycles (specification Section 2.4). Release 1.7 had the raw-beat queue
reviewed at T = 26 and T = 36 by a reviewer who had no part in the RTL and
was given the requirements, the specification, the interface document and
the datapath document. The review counted beats cycle by cycle from the
documents' figures and built nothing. Every failing case was then run on
the release RTL with the queue's occupancy traced and compared with the
model (specification Section 2.5). Table 13 lists the findings, with what
was done and what covers each.

Table 13. Findings on the raw-beat queue

=====  ==========================================================  ========  ==========================================================  ============================================
ID     Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ============================================
RQ-01  The interface bound the front end by the rate alone. The    high      The interface states the guard as a rule, with its figure   Interface Section 2.2, Table 2a
       guard of specification Section 5.3 was a definition, and              for each grade
       an earlier strobe was admitted "as long as the queue does
       not overflow", which the front end cannot know
RQ-02  A burst with deskew 0 whose beats start with two in         high      The guard T + 45 + P0 + T/2 (132, 117 and 102 cycles),      ``limits_lanes4``, ``limits_lanes6`` and
       consecutive cycles keeps its periods behind its beats to              derived in specification Section 2.5. The release cold      ``limits_lanes8``, sections ``guard`` (beats
       its end. A cold burst strobed at exactly G = T + 58 behind            load makes it 6 cycles longer than the eight-lane cold      lost as derived) and ``rule`` (no beat
       it is held 33 cycles at T = 26 and 38 at T = 36, and loses            load would. No metal change of the cold load removes the    lost), and the queue check against the model
       beats 4 to 6 (T = 26) or 4 and 5 (T = 36). Warm loads and             loss at G                                                   on the RTL and on the release 1.5 netlists
       the eight-lane RTL lose one or two beats there too
RQ-03  After a short burst (burst_len 1) whose beats arrive in     medium    Covered by the same guard, whose P0 is the longest time     Model sweep, the ``rule`` sections
       its own load, a strobe at G is held 12 to 21 cycles, and a            from a load to its first period
       cold load behind it loses one or two beats at T = 26
RQ-04  A strobe held through a write-back collects beats from the  medium    Outside the guard. The interface now says that such a       ``limits_lanesN``, section ``guard``
       strobe to the held load's first pop. At T = 26 a cold load            strobe is served but its beats beyond four are dropped
       loses a beat when held 5 cycles or more, at T = 36 when               with ``input_overrun``
       held 15 or more
RQ-05  Interface Table 2 gave 2 + ceil(2W/T) beats in W cycles,    low       The window row gives the bucket's own count, 3 + floor((W   ``limits_lanesN``, section ``beyond``: a
       one more than the bucket admits at some W, and the bucket             - 2) / (T/2)), and beats in consecutive cycles stay         third beat in consecutive cycles is lost
       alone would admit three beats in consecutive cycles                   limited to two                                              with ``input_overrun`` where the margin is 0
RQ-06  The idle cold load fills the queue exactly: 4 of 4 entries  low       None needed. The margin of 0 beats is stated in             ``limits_lanesN``, section ``idle``
       at T = 26 and 36 before its first pop, 21 cycles after the            specification Section 2.5 and in the interface
       load starts
RQ-07  No document said when a cancelled load restarts or what     low       Specification Section 2.5: the new load starts at once or   Model sweep over every cycle of a load, and
       becomes of the queued beats of a cancelled load or of a               up to 9 cycles later, with 2 or 3 entries and no loss. A    spot runs on the release RTL
       replaced strobe                                                       replaced strobe arises only earlier than the guard
RQ-08  Interface Section 2.1 said a load takes at most 8 cycles    low       The sentence now refers to the load's first pop and to the  Interface Section 2.1
       from the strobe, against the 21 cycles of the release cold            guard
       load
=====  ==========================================================  ========  ==========================================================  ============================================

The review also asked when a strobe for the remote whose write-back it waits
for loads warm, and which beat a full queue drops. The queue drops the
newest beat, so the later samples of the burst move up by one, and the
model and the cases follow that. The first question was not run.

12 Findings on resets in the crossings
======================================

Release 1.8 had every reset tested at its minimum length in each cycle of
the transfers between clocks. A reviewer who had no part in the RTL was
given the requirements, the specification, the interface document and the
test document, and looked for a reset in a crossing that gives a wrong
output, a stuck handshake, a lost or doubled access or an unknown, and that
no case drove. Each suspected failure was run in a scratch bench on the
release RTL, in Verilator from a random start and in the four-state
simulator from an unknown start, before it was listed. Table 14 gives the
findings, with what was done and what covers each. The unit benches
``ring_cross_tb`` and ``tap_cross_tb`` and the limits case of each grade
were written from the specification after the review.

Table 14. Findings on resets in the crossings

=====  ==========================================================  ========  ==========================================================  ============================================
ID     Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ============================================
RX-01  ``ring_rst_n`` falling in the ``clk`` cycle in which        high      Defect of every released part. The 49 held-word flops       ``ring_cross_tb``, transfer rows: 80 failed
       ``bus_req`` is high clears ``bus_write``, ``bus_addr`` and            take no reset, so the word stays until the core has taken   outcomes on the release ring node, none on
       ``bus_wdata`` before the register file takes them on the              it. The change is a metal-only change of each part with     the node without the reset
       next edge. The core performs a read of 0x0000 in place of             GRADE revision 2 (integration notes Section 15)
       the frame's write. At gate level the asynchronous clear
       can leave some bits old and write another register with
       partly cleared data
RX-02  An MBIST request 73 to 126 ns after a core reset ends is    medium    Specification Section 7.2: a request waits 10 ``tck``       ``tap_cross_tb``, start rows with the
       lost. The reset value of ``start_seen`` returns to the                cycles after ``rst_n`` and ``trst_n`` rise. Test document   release of each reset swept up to the
       ``tck`` side as an acknowledge that belongs to no request             Sections 3.2 and 5.2                                        request
       and clears it
RX-03  Specification Section 8.2 had a request in core reset       low       A request in reset, or sooner after it than Section 7.2     ``tap_cross_tb``, start rows (refused stays
       refused with MBIST_STATUS.refused set, the test document              allows, is dropped and sets no flag                         0)
       had it dropped
RX-04  A status capture 50 to 110 ns after a single core reset     medium    Specification Section 7.2: a capture shows the core's       ``tap_cross_tb``, status and done rows
       reads 0x0000_0000, which the core never held                          status 10 ``tck`` cycles after ``rst_n`` and ``trst_n``     (captures outside the rule counted apart),
       (train_reload reads clear)                                            rise. Test document Section 5.2                             ``tap_tb``
RX-05  Core resets of minimum length about once a ``tck`` period   medium    The same rule. Mutant ``status_seen`` is proved equal to    ``tap_cross_tb``, reset storm rows, ``make
       starve the status snapshot, and captures read 0 or the                the RTL under it (``make tap-status-proof``)                tap-status-proof``
       word from before the first reset microseconds later. This
       is the timing of the formal trace of mutant
       ``status_seen``
RX-06  A core reset clears ``status_hold`` at any time against     medium    The same rule, which leaves a capture within 10 ``tck``     Not run at gate level
       the ``tck`` edge that copies it, so at gate level a copy              cycles of a reset undefined
       can mix old and cleared bits (reasoning, not run)
RX-07  With ``test_mode`` at 1 a ring access is performed and      low       Specification Section 7.3: the ring and MBIST serve only    ``tap_cross_tb``, test-mode row (unknowns
       answered not done                                                     with ``test_mode`` at 0                                     and the return to function mode)
RX-08  The stand-ins of ``tap_tb`` and ``mbist_tap_tb`` cleared    low       The stand-ins set train_reload in reset. ``tap_tb`` reads   ``tap_tb``, ``mbist_tap_tb``
       train_reload in reset, so ``tap_tb`` expected the zero                the status 10 ``tck`` cycles after the reset and expects
       word of RX-04 after a core reset                                      0x0000_0010
=====  ==========================================================  ========  ==========================================================  ============================================

Everything else held in the review's runs: no access or run was doubled, no
handshake stuck, and no unknown appeared after the first reset, from an
unknown or a random start. Table 12 of the test document held for ``rst_n``
at every quarter cycle of a ring access, the first frame after a ring
reset was accepted, and ``trst_n`` alone and with ``rst_n`` left both TAP
crossings working. The review did not run gate-level netlists, resets
shorter than the minimum or other clock periods.

13 Findings on the save of a quiet run
======================================

The save of a quiet run (specification Section 5.3 and the rows "Save of a
quiet run" and "Saved run" of its Table 5) was reviewed after its RTL, as
the plan was, by three reviewers who had no part in it and who were given
only the requirements and the plan. Each hunted one kind of failure:
ordinary traffic, limits and mode changes, and budgets. Every reported
failing case of the design's behaviour was then run on the release 1.9
RTL at every part, in cases of the top-level testbench generated from the
reference model, with a monitor bound to the sequencer and the derotator
that reports where each strobe is seen and how long it is held. ``make
review-save`` runs them, in the simulator, ``make review-save-verilator``
in Verilator, and ``make review-save-mutants`` runs the two copies of the
RTL that they must refuse. None of them is in CI. Table 15 gives the
findings, with what those runs showed. Where a run showed no fault, the
finding came from a gap in the specification, which is now closed.

Table 15. Findings on the save of a quiet run

=====  ==========================================================  ========  ==========================================================  ============================================
ID     Failing case                                                Severity  Fix                                                         Covered by
=====  ==========================================================  ========  ==========================================================  ============================================
SQ-01  A burst cut short at the highest burstiness and strobed at  high      None in the RTL, which applies the early updates from the   Case ``run_end`` (cuts of 1 to 25 beats at
       the interface guard G\ :sub:`I` finds the save still                  quiet decision inside the run. The save's last cycle came   the highest burstiness, every pair of loads,
       running. The strobe is held 12 to 15 cycles, and beat 4 of            131, 116 and 101 cycles after the last beat in ``lanes4``,  strobe at G\ :sub:`I`). ``make
       a cold load in ``lanes6`` is lost (three reviews, reading             ``lanes6`` and ``lanes8``, against G\ :sub:`I` of 132, 117  review-save``, case ``save_guard`` (cuts of
       the four early updates as starting after the last drain)              and 102. Specification Sections 5.1 and 5.3 now say when    25 to 62 beats and trains of three): every
                                                                             the updates are applied                                     strobe at G\ :sub:`I` found SAVED and loaded
                                                                                                                                         at once
SQ-02  A beat of the saved burst in cycle x and a strobe of        medium    None in the RTL. The derotator sees the beat as it enters   ``make review-save``, cases ``save_ahead1``
       another remote in x + 1: the sequencer, seeing the strobe             the queue, a cycle before the sequencer sees the strobe,    and ``save_ahead`` (strobe 1 to 4 cycles
       first, loads with the old beat in the queue (two reviews)             so the strobe is held as one in the run. Specification      behind a beat in the run, in SAVE and in
                                                                             Section 5.3 now states the order                            SAVED). ``make review-save-mutants``: a copy
                                                                                                                                         that sees the beat a cycle later fails
                                                                                                                                         ``save_ahead1``
SQ-03  CONTROL.enable cleared while a run is saved: the next       medium    None. An open run behaved so before the save (the same      ``make review-save``, cases ``save_refused``
       strobe is refused, the next remote's beats resume the                 case on the RTL of commit dd61b4d), as the refused row of   and ``save_refused_idle``. Open: the front
       saved run, and its cache entry is written back over                   Table 5 gives. The sequencer stays busy until a strobe, a   end must not send beats while the block is
       samples of the other remote                                           beat or a core reset                                        disabled
SQ-04  A strobe held in SAVE sets strobe_in_run, as does one that  low       None. The flags follow Table 5. A strobe that keeps G\      Open
       keeps the guard and finds SAVED, so STATUS cannot show a              :sub:`I` is never held (SQ-01)
       held strobe
SQ-05  The ``lanes8`` guard G = T + 58 after a paced burst cut     low       None in the RTL. G\ :sub:`I` binds the front end            ``make review-save``, cases ``save_paced``,
       short: the strobe finds the save's last cycle and is held             (interface Section 2.2), and no beat is lost                ``save_paced_even`` and ``save_paced_full``:
       (specification Section 5.3 says G finds the run saved)                                                                            held 1 cycle after an odd cut and 7 after an
                                                                                                                                         even cut in ``lanes8``. After a complete
                                                                                                                                         burst with a cold load a strobe at G is held
                                                                                                                                         3 and 8 cycles in ``lanes4`` and ``lanes6``,
                                                                                                                                         with no save
SQ-06  A beat that resumes the run after the last period's phase   medium    None in the RTL, whose restore moves only the queue's read  Case ``run_end`` (its resume sweep restores
       error was queued loses that error, if the restore returns             point back. Specification Section 5.3 now says so           84 times in ``lanes6`` after a later push).
       the whole phase-error queue                                                                                                       ``make review-save-mutants``: a copy that
                                                                                                                                         restores the whole queue fails it
SQ-07  The copies that the restore needs, about 370 flops, take    high      None. The outline and supply taps are the slot's            Floorplan check, pending rows
       ``lanes6`` and ``lanes8`` over the starting utilization of                                                                        utilization-lanes6,
       53.0%                                                                                                                             utilization-target-lanes6,
                                                                                                                                         utilization-lanes8 and
                                                                                                                                         utilization-range-lanes8
SQ-08  The rules for leaving a run differ: Section 5.1 asked for   low       Section 5.1 now asks for the update of every period that    Specification
       every loop update of the run, which never holds while the             has run. The state-cache rules bound a held strobe only in
       input is open                                                         DRAIN and WRITEBACK, since the models hold no SAVE
SQ-09  The lanes own the tap ports only while no write-back has    low       Specification Section 2.4 now hands the ports back to a     Specification
       started, which a stopped save has                                     resumed run
SQ-10  The restore's length and the queue's fill at a resume are   low       None. The restore takes effect in the beat's own cycle      Case ``run_end`` (resume sweep, silence of
       not derived                                                                                                                       32 to 135 cycles with a full bucket)
=====  ==========================================================  ========  ==========================================================  ============================================

The review also worked every ring access in and around SAVE and SAVED, an
MBIST request, each reset in each step of the save, an invalid ID, a
replaced strobe, quiet gaps of 31 to 33 cycles and a beat in each save
step, and showed no fault. The protocol models still hold no SAVE or SAVED
state (state-cache rules, Section 4).
