Release 1.3 base: metal-programmable ID
========================================

The spare-cell base ``sdb_spare`` has release 1.1's function at the 1.5 GHz grade's period, with one RTL change:
every bit of the ID register comes from a pair of tie cells that a later metal change can swap. ``rtl.patch`` holds
that change and applies after release 1.1's ``eco/*.patch``. ``rtl/``, the released patches and the released bench
stay as they are.

What the patch changes
----------------------

- ``rtl/sdb_metal_bit.sv`` (new): one ``TIEHIx1_ASAP7_75t_R u_high`` and one ``TIELOx1_ASAP7_75t_R u_low``, with
  the output ``q`` wired to the cell that gives the parameter ``VALUE``. Both cells are marked ``dont_touch``,
  because synthesis drops a kit cell that nothing reads. A trial synthesis of the patch without the attribute, by
  the same rule, kept the 32 read cells and dropped the 32 others.
- ``rtl/sdb_apb_regs.sv``: 32 instances ``g_id[b].u_bit`` with ``VALUE`` taken from bit b of ``ID_VALUE``
  (0x5344_4201), and the ID read takes their outputs in place of the constant.
- ``design.json``: the new file, ahead of ``sdb_apb_regs.sv``.
- ``tb/models/``: simulation models of the two tie cells, which the bench runner compiles with every run. The
  sign-off's own runs and the netlist runs (scan shift, four-state reset, virus vectors) take the kit's models of
  these cells, so the design list names no model.

The ID reads 0x5344_4201 as before, so the locked bench and release 1.1's patched bench pass on the copy unchanged.
Synthesis has no setting of its own for the pairs, and the registers and their names are release 1.1's.

How make applies it
-------------------

``make spare-src`` copies the released sources to ``build/spare/src`` and applies release 1.1's patches and then
``eco/spare/*.patch`` there (``scripts/eco_copy.py``). It writes the design list ``build/spare/design.json`` with
``clk_core`` at 666.6 ps. A content stamp (``build/spare/src.sha``) rebuilds the copy only when a released source or
a patch changes.

==============================  ==================================================================================
Target                          What it runs
==============================  ==================================================================================
``make spare-model``            the copy's model tests
``make spare-synth``            synthesis of the copy at 666.6 ps into ``build/spare/synth``
``make spare-id-pairs``         both tie cells of every ID bit in that netlist, and the ID that the read ones give
``make id-pairs-fails``         the same check on a netlist with two broken pairs, which must fail on those two
``make spare-synth-equiv``      equivalence of that netlist and release 1.1's RTL
``make sources-lint``           Verilator's lint of this copy and the metal change's
==============================  ==================================================================================

Run on this copy, ``make spare-id-pairs`` found 64 tie cells in 32 pairs that read 0x53444201, and
``make spare-synth-equiv`` proved the netlist equivalent to release 1.1's RTL in 17 s of wall time. The tie cells
enter that check by their Liberty functions, as constants.
