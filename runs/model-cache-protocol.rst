.. ============================================================================
.. model-cache-protocol.rst  Runs of the state-cache protocol models
.. ============================================================================

===============================
State-cache protocol model runs
===============================

1 Runs
======

Both models were built with rumur 2025.02.02, compiled with
``gcc -std=c11 -O2 -mcx16`` and run with 4 threads by ``make model``. The
first version of the message model kept the contents of invalid cache
entries and was stopped by hand after 1820 s and 457 million states. The
entries of an invalid remote are now undefined, which brought it to the
figures of Table 1.

Table 1. Committed models

======================  ==========  ===========  ======  ===============
Model                   States      Rules fired  Time    Result
======================  ==========  ===========  ======  ===============
cache_protocol.m        3,744,786   35,155,420   17 s    No error found
sequencer_pipeline.m    20,640      148,320      0.1 s   No error found
======================  ==========  ===========  ======  ===============

2 Seeded faults
===============

``make model-faults`` sets the ``FAULT`` constant of each model to a wrong
rule, and every run failed as Table 2 shows.

Table 2. Seeded-fault runs

=====  ====================  ===========================================  ================================================  ========
FAULT  Model                 Wrong rule                                   Failure                                           States
=====  ====================  ===========================================  ================================================  ========
1      cache_protocol        Held strobe forgotten at write-back end      pending strobe only while the sequencer moves     18,964
2      cache_protocol        Strobe in WRITEBACK starts a load at once    no write-back owner outside WRITEBACK             2,422
4      cache_protocol        Valid flag kept set during write-back        valid entry holds one remote's latest state       188,390
5      cache_protocol        Ring idle check made at request              ring wrote a cache word outside IDLE              362
6      cache_protocol        Ring word write leaves the valid flag        valid entry holds one remote's latest state       50,835
1      sequencer_pipeline    WRITEBACK after the last lane read           no lane symbol outside RUN and DRAIN              70
2      sequencer_pipeline    RUN after the load's last read               load does not return the last written-back state  343
3      sequencer_pipeline    Cancelled load keeps its reads in flight     working tap written outside LOAD, RUN and DRAIN   316
=====  ====================  ===========================================  ================================================  ========

Faults 4 and 6 are the rules as first stated, so the committed models use
the changed rules 3 and 5 of the state-cache rules document (Section 2.2).

3 Not checked
=============

Rumur's liveness properties were not used, because core reset makes every
such property hold. Progress is checked by the bounded wait invariant
instead. Nothing was run at 16 taps or 4 branches.
