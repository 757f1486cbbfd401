.. ============================================================================
.. README.rst            Metal change of release 1.5
.. ============================================================================

=====================
Grade register change
=====================

Release 1.5 adds the read-only register ``GRADE`` at ring address 0x000F,
which gives ``LANES`` in bits 3:0, T in bits 13:8 and the change revision in
bits 19:16 (0x00012404 at four lanes, 0x00011A06 at six). Nothing else told
the grades apart at the ports or in the registers. A write to it is answered
done and changes nothing, as at ``ID``. The change is made in the metal and
via layers of each grade's release 1.4 layout, with spare cells alone
("Ganga-EQ specification", Section 12.7).

The release 1.4 RTL in ``rtl/`` stays as released. ``grade_register.patch``
is applied by ``make eco-rtl`` to a copy in ``build/eco/rtl``, which the
design descriptions ``designs/eco_lanes4.json`` and ``designs/eco_lanes6.json``
name. The patch changes three files:

- ``ring_regfile.sv`` decodes 0x000F and answers it with ``GRADE_VALUE``,
  a new parameter. 0x0008, which the change was first planned for, is read
  as unmapped by the locked ring case, and no locked case reads 0x000F.
- ``ganga_eq.sv`` computes ``GRADE_VALUE`` from ``LANES`` and passes the
  reset pin to the register file and the combiner.
- ``mrc_combiner.sv`` and ``ring_regfile.sv`` take the reset pin as an input
  that only their assertions read. ``a_one_access``, ``a_symbol_spacing``
  and ``a_z_held`` fired at the first clock edge of runs that start from
  random register values, before the reset pin had cleared the reset
  synchronizer, and are now also disabled while the pin is low.

``grade_register.gates`` is the same change at the level of the kit's
cells, which the change's flow stage maps onto the spare cells of each
grade's released layout: the existing partial decodes it taps, the new gates
and the answer registers whose D input each gate takes, with the places that
the first layouts showed to be needed and their reasons. The equivalence
checker proves each rewired layout against the patched RTL synthesized
afresh.

``eco.mk`` holds the make targets: ``eco-rtl``, ``eco-synth``,
``eco-delta``, ``eco-metal``, ``eco-handoff``, ``eco-prove``,
``eco-own-checks``, ``eco-signoff`` and ``eco-picture``.

==================
Ring-hold change
==================

The ring node holds the request word (``bus_write``, ``bus_addr`` and
``bus_wdata``) on ``ring_clk`` until the answer, while ``bus_req`` lives on
the core reset. In the released parts the ring reset cleared those 49 flops
asynchronously, so a ring reset in the cycle of ``bus_req``, or while the
register file still reads the word, changed the access that the core took
(a read of 0x0000 in place of a write in RTL). ``ring_hold.patch`` takes the
reset off the word, which is read only under ``bus_req``, and steps the
GRADE revision to 2 (0x00022404, 0x00021A06 and 0x00021408). It is applied
after ``grade_register.patch``, and for the derivative after its own
patches, by ``make hold-rtl`` into ``build/ring_hold``. The design
descriptions ``designs/hold_lanes4.json``, ``hold_lanes6.json`` and
``hold_lanes8.json`` name that RTL and the revision 2 grade cases.

``ring_hold.gates`` is the change at cell level, which
``scripts/hold_map.py`` maps onto the released layout of each part:

- ``tie`` moves the reset pins of the held word to tie-high nets. Where a
  buffer of the reset tree drives held flops alone, its input moves instead,
  so no buffer is left with an open output. The nearest tie cells with free
  fanout are those of the scan lockup latches, among the held flops.
- ``move`` steps the revision of the release 1.5 parts by moving bit 16's
  OR2 spare to bit 17, which takes the gate's output, while bit 16 takes
  back its old D net.
- ``term``, ``drop`` and ``add`` do the same on the derivative, whose GRADE
  was synthesized: the active-low term that every bit at 1 reads is found by
  its fan-out, bit 16's gate sees it at a constant 1, and bit 17 takes an
  AND-OR spare of the term's two inputs and its old D net.

``ring_hold.mk`` holds the targets ``hold-rtl``, ``hold-synth``,
``hold-metal``, ``hold-prove``, ``hold-prove-refuse``, ``hold-views`` and
``hold-handoff``, each for ``GRADE=hold_lanes4``, ``hold_lanes6`` or
``hold_lanes8``. The stage starts from the release 1.5 change of the grade
or the release 1.6 layout of the derivative, and runs the release 1.5
change's rewiring, routing and splice scripts. The sign-off configurations
are ``signoff/ganga_eq_hold.toml`` (``-D grade=lanes4`` or ``lanes6``) and
``signoff/ganga_eq_hold_lanes8.toml``, each frozen on its base layout.
