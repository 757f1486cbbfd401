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
