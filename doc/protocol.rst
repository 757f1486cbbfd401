.. ============================================================================
.. protocol.rst          State-cache protocol of the burst sequencer
.. ============================================================================

==========================
Ganga-EQ state-cache rules
==========================

1 Design
========

The burst sequencer keeps the equalizer state of each of the twelve remotes
in the tap memory of every branch. A burst loads the remote's loop state and
cached taps into the working words, runs, drains and writes the adapted state
back. Two Murphi models check the rules below before the RTL is written.
``cache_protocol.m`` treats every step as one atomic message.
``sequencer_pipeline.m`` clocks the sequencer cycle by cycle against the two
memory ports, with the 2-cycle port A read latency. Both are run by the
``model`` target of ``models/model.mk`` and must finish without an error.

2 Rules
=======

2.1 Strobe outcome
------------------

A strobe that is not refused has the outcome of Table 1 in each state. A
strobe is refused while MBIST runs, while ``train_reload`` is set and while
the block is disabled. SAVE is the write-back of a run whose open input has
gone quiet, and SAVED follows it until a strobe, or a beat that continues
the run ("Ganga-EQ specification", Section 5.3).

Table 1. Strobe outcome

=========  ======================================  =======================
State      Outcome                                 Flag
=========  ======================================  =======================
IDLE       LOAD of the new remote                  none
LOAD       Load cancelled, in-flight reads killed  ``strobe_in_load``
RUN        DRAIN and WRITEBACK, strobe held        ``strobe_in_run``
DRAIN      Strobe held                             ``strobe_in_writeback``
WRITEBACK  Strobe held                             ``strobe_in_writeback``
SAVE       Strobe held                             ``strobe_in_run``
SAVED      LOAD of the new remote                  ``strobe_in_run``
=========  ======================================  =======================

A held strobe is served when the write-back sets the valid flag. A newer
strobe replaces it (``strobe_replaced``). An ID above 11 is held like any
other and then returns the sequencer to IDLE.

2.2 Decided or changed rules
----------------------------

The facts given for the design were silent or unsafe on the points of
Table 2, and the models use the rule in the last column.

Table 2. Rules added by the models

===  =======================================  ====================================================
No.  Case                                     Rule
===  =======================================  ====================================================
1    Strobe in DRAIN                          Held as in WRITEBACK, replaced by a newer one
2    Invalid ID in DRAIN or WRITEBACK         Held, replaces a valid held strobe, then IDLE
3    Valid flag during a write-back           Cleared in the snapshot cycle, set at the end
4    Valid flags during MBIST                 Cleared when MBIST starts and again when it ends
5    Ring write to a cache or loop word of m  Clears ``CACHE_VALID`` bit m
6    Idle check of a ring access              Made in the core cycle that performs the access
7    Load cancelled by a strobe               Port A reads in flight are discarded
8    End of DRAIN                             After the last lane write on port B has landed
9    Start of RUN                             After the load's last port B write has landed
===  =======================================  ====================================================

Rules 3 and 4 close a window in which a set valid flag covers a half-written
entry. No path in the model reads the entry in that window, but the
invariant fails without them. Rule 5 is needed because a ring write to one
word of a valid entry otherwise leaves a mix marked valid. Software that
preloads a remote writes its words and then sets the bit, and such an entry
is not checked for content. Rule 6 matters because the ring request crosses
from ``ring_clk``: an idle check made when the frame is decoded lets a strobe
start a load before the write lands.

3 Checks
========

Both models check the properties of Table 3 in every state of Table 1 but
SAVE and SAVED, which they do not hold (Section 4). Data values are tags
(remote, cold or junk) with a version that each adapted symbol increases.

Table 3. Properties

================================  =============================================================
Property                          Check
================================  =============================================================
Ownership                         In RUN and DRAIN every working word and loop register holds
                                  the running remote's latest version
Data                              A valid entry of m holds one version, adapted only on m
Load                              A load of m gives the last written-back version, or cold
Order                             A load never reads the entry of a write-back in progress
Progress                          A held strobe exists only in DRAIN, WRITEBACK or SAVE, and in
                                  DRAIN or WRITEBACK is served within NWORD + 4 sequencer steps
Ports                             One read on port A and one write on port B each cycle, and
                                  never a read and a write of one word in one cycle
================================  =============================================================

4 What the models leave out
===========================

Both models use 2 remotes plus one invalid ID, 2 taps and 1 branch. The
message model has one loop-state word, burst_len of 1 or 2 and 2 versions
per remote. The pipeline model has one loop-state word, burst_len 2, and
leaves out MBIST, the ring, enable and ``train_reload``. It also runs one
symbol at a time, so the overlap of consecutive symbols inside a burst is
not checked. With 2 taps the load's last write lands in the first RUN
cycle, so rule 9 is tight in the model. With 16 taps the same fault leaves
14 cycles of margin and the bench will not see it. The sticky flags are not
held in either model.

Neither model holds SAVE or SAVED. The save of a quiet run, a strobe held
in SAVE, a beat that stops the save and the valid flag that it leaves clear
are therefore not model-checked. In the RTL the assertion ``a_held_strobe``
admits a held strobe only in a run, a write-back or SAVE, and the sequencer
cases of "Ganga-EQ test and infrastructure" (Section 6) run the save, strobes
during and after it and beats that continue the run at the top level. The
save sweep of its CACHE_VALID bench checks at the ports that a cut burst's
run is saved by the interface's guard and that the next strobe then starts
its load at once.

5 Bench test cases
==================

Each counterexample is listed in Table 4 as a stimulus for the testbench.

Table 4. Test cases from the counterexamples

====================================  ===========================================================
Stimulus                              Expected result
====================================  ===========================================================
Strobe in cycle 3 of a write-back     Write-back completes and sets the valid flag, then LOAD
Strobe for the same remote during     Load reads the new cache words only
its own write-back
Strobe in each cycle of a warm load,  New load gives the new remote's state or the cold state,
new remote invalid                    no port B conflict
Invalid ID in cycle 1 of a load       IDLE, working words untouched after the cancel
Ring write of a cached tap of a       ``CACHE_VALID`` bit cleared, next load is cold
valid remote
Ring write of a cache word in the     Performed before the load starts, and the load of that
cycle of a strobe                     remote is then cold
Ring write of a cache word after a    Answered not done, cache word unchanged
strobe has started a load
Strobe in RUN with the last symbol's  Write-back stores the last symbol's taps
tap writes still in flight
====================================  ===========================================================
