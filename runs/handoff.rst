.. ============================================================================
.. handoff.rst           Read-back of the hand-off views
.. ============================================================================

==================
Hand-off views
==================

1 Build read
============

Ganga-EQ is handed off as fourteen views that ``make handoff`` copies to
``build/handoff``: the GDS, the abstract LEF, the scan-inserted netlist, the
chain file, one Liberty timing model and one SPEF per corner, and one SDC per
mode. The set read here is that of run 20, the clean-checkout build of commit
45f3d74, made by ``make signoff`` and kept read-only under
``/var/cache/ganga_eq/r20-build``. Its final DEF is ``flow/final.def``, a link
to the ECO stage's ``final.def``.

``make handoff`` now ends with the read-back, so a view that cannot be read
fails the target, and ``make signoff``, which depends on it, does not start
the sign-off. In run 20 the target ran these lines::

    rm -rf build/handoff && mkdir -p build/handoff
    cp build/flow/eco-0ce84cd8d5a4/final.gds build/handoff/ganga_eq.gds
    cp build/flow/eco-0ce84cd8d5a4/ganga_eq.v build/handoff/ganga_eq.v
    cp build/flow/place-2fd5e98cd744/scan_chains.stil build/handoff/ganga_eq.stil
    cp build/flow/views-9c6ee678a2a7/ganga_eq.lef build/flow/views-9c6ee678a2a7/ganga_eq_* build/handoff/
    make --no-print-directory read-views HANDOFF_DIR=build/handoff FINAL_DEF=build/flow/eco-0ce84cd8d5a4/final.def
    python3 scripts/read_views.py --def build/flow/eco-0ce84cd8d5a4/final.def --jobs 4 --threads 4 --openroad "openroad -no_init -exit" --klayout-python "/opt/eda/bin/python3" --handoff build/handoff --out build/read_views
    ...
    read views: 14 read, 0 failed, details in build/read_views/read_views.txt

``make read-views`` comes from ``scripts/views.mk`` and runs
``scripts/read_views.py``, which starts one OpenROAD session of
``scripts/read_views.tcl`` per view and kit combination, four at a time with
one thread each, and writes its logs and records to ``build/read_views``.
The read of run 20 took about 33 s. A kept build can be read again with the
same target by setting ``HANDOFF_DIR`` and ``FINAL_DEF``.

2 Read-back
===========

Each view is read by an open tool and compared with the layout, the kit or
another view. Table 1 lists what is read and compared.

Table 1. Reads and comparisons

================  ===================================  ===========================================================================
View              Read with                            Compared
================  ===================================  ===========================================================================
``.lef``          OpenROAD ``read_lef``, ``read_def``  One macro of class BLOCK at origin (0, 0), SIZE against the DEF die area,
                                                       every DEF pin shape against a LEF shape of the same pin (direction, use,
                                                       edge, layer, corners within 0.005 um), and no LEF pin without a DEF pin
``.gds``          KLayout Python (``klayout.db``)      One top cell named as the LEF macro, bounding box against (0, 0) to SIZE
                                                       within half a database unit
``.v``            OpenROAD ``read_verilog``,           Link on the kit LEFs and slow Liberty without a warning, cell count, every
                  ``link_design``                      master with signal pins has a Liberty cell, ports against LEF signal pins
``.stil``         Python, on the netlist's cell names  Chain count against ``scan_chains`` of the settings, ScanLength against
                                                       the cells listed, every scan cell and scan port in the netlist, no cell
                                                       in two chains
``_MODE.sdc``     OpenSTA ``read_sdc``,                Any warning while the SDC is read fails it, and the findings of
                  ``check_setup``                      ``check_setup -verbose`` are listed
``_CORNER.spef``  OpenSTA ``read_spef``,               Any warning while the SPEF is read fails it, and so does every driver
                  ``report_parasitic_annotation``      that is unannotated or partly annotated, with or without a load
``_CORNER.lib``   OpenSTA ``read_liberty``             Library ``ganga_eq_CORNER`` with the one cell ``ganga_eq``, pins and supply
                                                       pins against the LEF, nominal voltage and temperature against the kit
                                                       Liberty of the corner, and the mode it models
================  ===================================  ===========================================================================

The edge of a pin shape is the die edge that it touches, and a shape that
touches none counts as inside. Names in the chain file are looked up among
the cell names that the timer gives, because the database escapes the
brackets in them.

The mode of a timing model is found by writing a model here from each of the
four SDCs (``write_timing_model`` on the linked netlist without parasitics)
and comparing its arcs, as pairs of pins with their role, and its clock pins
with those of the hand-off model. Pulse-width and period groups are left out
of the comparison, because the models written here with the installed
OpenROAD have none. A model is taken as functional when both sets equal
those of the ``func`` SDC. The ``mbist`` SDC gives the same model from this
netlist, since it differs from ``func`` only in the case values on the
macros' BIST enables and in the reference pins of the input delays, neither
of which reaches an arc at the ports. The read-back therefore tells the
functional model from a test-mode one but not from an MBIST one. The delays
and constraints of the arcs are not compared.

A driver without a load has no wire in the DEF and no D_NET in the SPEF, so
OpenSTA counts it as unannotated. Such a driver is a cell that serves
nothing, and it fails the SPEF view like any other unannotated driver, with
no exception. Up to run 15 these drivers were only listed. Run 16 had seven
of them, six leaf buffers of the clock tree that retapping had left empty and
one inverter of repair, and the flow now removes such buffers and inverters
after retapping and after each repair. Run 18 then failed its read-back on
one tie cell whose only load had been one of those buffers, and tie cells
without a load are now removed as well ("Closure to margin", Section 4).

Every view prints one line, ``view NAME: read, ...`` or
``view NAME: FAIL ...`` with its first failure, and the last line counts
them. The full list of failures and notes is in
``build/read_views/read_views.txt``. A view whose read cannot run fails, and
any failure gives a non-zero exit.

3 Results
=========

Every view of run 20 was read and none failed. Table 2 gives what was seen.

Table 2. Views of run 20

========================  =======  ================================================================================
View                      Verdict  Seen
========================  =======  ================================================================================
``ganga_eq.lef``          Read     Macro ``ganga_eq`` 1938.72 x 1496.88 um equal to the die, 151 pins in 169 shapes
                                   (70 west, 34 east, 55 south, 10 north) equal to the DEF
``ganga_eq.gds``          Read     Top cell ``ganga_eq`` of 382 cells, bounding box (0, 0) to (1938.72, 1496.88) um
``ganga_eq.v``            Read     182,500 cells of 62 masters linked, none unresolved, flat, 149 ports equal to
                                   the LEF signal pins
``ganga_eq.stil``         Read     8 chains of 991, 991, 991, 990, 990, 990, 990 and 990 cells (7,923), all in the
                                   netlist (7,675 ``sg13g2_sdfrbpq_1`` and 248 ``sg13g2_sdfrbpq_2``)
``ganga_eq_func.sdc``     Read     Clocks ``clk`` 7.04 ns, ``ring_clk`` 40 ns and ``tck`` 50 ns, no unmatched name,
                                   one ``check_setup`` finding (Section 4)
``ganga_eq_shift.sdc``    Read     Clock ``clk`` 40 ns, no unmatched name, ``check_setup`` clean
``ganga_eq_capture.sdc``  Read     Clock ``clk`` 7.04 ns, no unmatched name, ``check_setup`` clean
``ganga_eq_mbist.sdc``    Read     As ``func``, with the same ``check_setup`` finding
``ganga_eq_slow.spef``    Read     72,200 nets of 72,200 in the netlist, every driven net annotated, no driver
                                   without a load, 572.638 in C_UNIT 1.12 PF (641.354 pF)
``ganga_eq_typ.spef``     Read     As slow, 572.638 pF in C_UNIT 1 PF
``ganga_eq_fast.spef``    Read     As slow, 572.638 in C_UNIT 0.88 PF (503.921 pF)
``ganga_eq_slow.lib``     Read     Cell ``ganga_eq``, 149 pins and 2 supply pins equal to the LEF, 1.08 V 125 C,
                                   clock pins ``clk``, ``ring_clk``, ``tck``, 240 arcs equal to the ``func`` model
``ganga_eq_typ.lib``      Read     As slow, at 1.2 V 25 C
``ganga_eq_fast.lib``     Read     As slow, at 1.32 V -55 C
========================  =======  ================================================================================

The models of the ``shift`` and ``capture`` SDCs have only the clock pin
``clk``. Each has 36 arcs that the hand-off models lack and lacks 40 that they
have, because the ring and TAP ports are timed by ``ring_clk`` and ``tck`` in
the hand-off models and by ``clk`` in these. Some lines of the run::

    view ganga_eq.lef: read, macro ganga_eq 1938.72 x 1496.88 um equal to the DEF die, 151 pins in 169 shapes (70 west, 34 east, 55 south, 10 north) match the DEF in name, edge, layer and position within 0.005 um
    view ganga_eq.v: read, 182,500 cells of 62 masters linked to the kit LEF and Liberty, none unresolved, flat, 149 ports equal to the LEF signal pins
    view ganga_eq_slow.spef: read, 72,200 nets read of 72,200 in the netlist, every driven net annotated, total capacitance 572.638 x 1.12 PF
    view ganga_eq_typ.spef: read, 72,200 nets read of 72,200 in the netlist, every driven net annotated, total capacitance 572.638 pF
    view ganga_eq_fast.lib: read, cell ganga_eq, 149 pins and 2 supply pins equal to the LEF, nominal 1.32 V -55 C as the kit's fast SRAMs, models func: clock pins clk, ring_clk, tck and 240 arcs equal to the model of the func SDC, mbist gives the same model, shift and capture do not
    read views: 14 read, 0 failed, details in build/read_views/read_views.txt

4 Findings
==========

``check_setup`` reports 263 register and latch pins with multiple clocks in
``func`` and ``mbist``::

    Warning: There are 263 register/latch pins with multiple clocks.
      scan_lockup_4_4/GATE_N
      scan_lockup_4_5/GATE_N

They are the pins behind the ring and TAP clock muxes (178 in
``u_ring_node``, 79 in ``u_tap``, 2 each in ``u_ring_reset`` and
``u_tck_reset``, and two lockup latches). The muxes take ``clk`` in test
mode, and the check counts every clock that reaches them. The timer, with
``test_mode`` at 0, propagates one clock at each of the 263 pins
(``ring_clk`` at 181, ``tck`` at 82). The finding is listed and does not fail
the views.

Each SPEF holds every net of the netlist, and the annotation report of every
corner is::

    Found 0 unannotated drivers.
    Found 0 partially unannotated drivers.

The three SPEF files are one nominal extraction with the kit's rules in the
open extractor. The slow and fast files carry a C_UNIT of 1.12 and 0.88 PF,
which scales the capacitance at nominal resistance. The read-back reports
each total in the file's own unit and compares no corner's SPEF with
another's. Compared apart from it, the three files differ only in the C_UNIT
line, and each equals the sign-off's own extraction of its corner except for
the date line.

The fast model gives -55 C, the nominal of the kit's fast SRAM Liberty,
where the fast cells are characterized at -40 C. The slow and typical models
carry the one nominal that cells and SRAMs share.

5 Bad cases
===========

``make read-views-refuse`` derives a bad set from ``HANDOFF_DIR`` with
``tests/cases/read_views_bad/make_case.py``, reads it, and passes only where
the view fails with the expected line. It was run on the set of run 20 in
23 s with::

    make -f Makefile read-views-refuse HANDOFF_DIR=/var/cache/ganga_eq/r20-build/handoff \
        FINAL_DEF=/var/cache/ganga_eq/r20-build/flow/final.def VIEWS_OUT=build/read_views_refuse

Both cases were refused as expected and the target exited with 0. Table 3
gives them.

Table 3. Bad cases, run 20

============  ======================================  =================================================================================
View          Change                                  Line seen
============  ======================================  =================================================================================
LEF           ``sym_valid`` moved from the east edge  ``view ganga_eq.lef: FAIL pin sym_valid: north edge in the LEF, east in the DEF``
              to the north
``func`` SDC  ``unmatched.sdc`` appended, naming      ``view ganga_eq_func.sdc: FAIL unmatched or refused name: [WARNING STA-0366]
              port ``smp_strobe``                     port 'smp_strobe' not found. (and 1 more)``
============  ======================================  =================================================================================

The last lines of each case were::

    read views: 0 read, 1 failed, details in build/read_views_refuse/bad/lef/read_views.txt
    read_views_bad lef: refused as expected
    read views: 3 read, 1 failed, details in build/read_views_refuse/bad/sdc/read_views.txt
    read_views_bad sdc: refused as expected

The other three SDCs of the bad set, which are linked unchanged, were read in
the second case. Scratch copies with other faults (a cell of an unknown
master in the netlist, one D_NET removed from the slow SPEF, a renamed scan
cell in the chain file, the ``shift`` model in place of the slow Liberty and
a GDS with another top cell) failed in their views on the set of run 15.
They were not kept and were not repeated on run 20.

6 Not checked
=============

The read-back does not compare the delays or constraint values of the
timing models, nor the layers, labels or contents of the GDS below the top
cell. The netlist and SDCs are linked on the slow Liberty alone. No bad case
covers a driver without a load on the run-20 set, since that set has none.
The clock-tree arcs of the slow model were read apart from the read-back and
are given with the sign-off arrivals in "Ganga-EQ integration", Section 13.
