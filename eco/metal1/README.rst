Release 1.3 metal change: ID revision 2 and STATUS.saturated
=============================================================

``sdb_metal1`` is the first change made in metal alone on the routed database of ``sdb_spare``. Its RTL change is
``rtl.patch``, which applies after the base's ``eco/spare/*.patch``, together with every other patch in this folder
in name order.

What the patch changes
----------------------

- ``rtl/sdb_apb_regs.sv``: ``ID_VALUE`` becomes 0x5344_4202. This changes the ``VALUE`` of ``g_id[0].u_bit`` (1 to
  0) and ``g_id[1].u_bit`` (0 to 1) and of no other bit, so in the layout bit 0 moves to its tie-low cell and bit 1
  to its tie-high cell.
- ``rtl/sdb_core_regs.sv``: STATUS bit 6 is ``|saturated_count``, next to the other STATUS bits in
  ``status_word``. It is high while SATURATED is non-zero, and the core reset clears it with the count.

No register is added or renamed, so the equivalence check of the changed netlist pairs the registers of the base.
The synthesis of this copy writes the same register record as the base's. The reference model holds no registers,
so it needs no patch.

How make applies it
-------------------

``make metal1-src`` copies the released sources to ``build/metal1/src``, applies release 1.1's patches, then
``eco/spare/*.patch`` and then ``eco/metal1/*.patch``, and writes ``build/metal1/design.json`` with ``clk_core`` at
666.6 ps. A content stamp (``build/metal1/src.sha``) rebuilds the copy only when one of these inputs changes.

==============================  ==================================================================================
Target                          What it runs
==============================  ==================================================================================
``make metal1-model``           the copy's model tests
``make metal1-synth``           synthesis of the copy at 666.6 ps into ``build/metal1/synth``
``make metal1-id-pairs``        both tie cells of every ID bit in that netlist, with the read ones giving 0x53444202
``make sources-lint``           Verilator's lint of this copy and the base's
==============================  ==================================================================================
