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

The change in the layout
------------------------

``eco/metal1/design.tcl`` writes the change as pin reconnections on the base's database, and ``make metal1`` routes
them with the machinery of ``eco/metal/``. Each ID bit's read net moves to the pair's other tie cell, and the cell
that it leaves gets a net of its own, as the unread cell of every pair has in the base.

STATUS bit 6 is built from spares. The registers give their value out on ``QN`` alone, so eight NAND4 of the count's
``QN`` nets give the OR of four bits each, and two NOR4 tell that no bit of each half is set. A spare inverter on
``req_addr[2]``'s ``QN`` and a NAND4 give the complement of the decode of word 0x4, and an AO22 of these terms is low
exactly while the count is non-zero and word 0x4 is read. The term goes into the read data of ``rsp_rdata[6]``
ahead of its hold logic: the script takes the net nearest to the flop's D that carries bit 6's read data alone
(``saturated_count[6]`` among its sources, and neither the flop nor ``req_write``), and reads from the cells'
functions whether D follows that net or its inverse while a read is served. Where it follows, the net's loads on
the way to D take an inverter and a NAND2 with the AO22's output (the OR of the term), and where D is its inverse
an AO22 with the term's complement (the AND). The base synthesizes bit 6's read data as a NAND2 that feeds an AO32
with the hold, so D follows it. Each gate takes the free spare nearest to the centroid of its inputs and the cut,
the gate with the nearest spare first.

On the base as ``make spare`` rebuilds it from commit 995f5b8 (``make metal1`` at commit af66ad8):

==================================  ===========================================================================
Figure                              Value
==================================  ===========================================================================
spares used                         15: 9 NAND4, 2 NOR4, 2 inverters, an AO22 and a NAND2, in c01, c02, c03
reconnections                       73, of which 4 for the ID
nets touched                        61 (17 created, 2 removed); 59 rerouted as the sign-off counts them
masks that differ from the base's   M2 to M5 and V1 to V4 (``make mask-compare``)
setup at SS into ``rsp_rdata[6]``   +73.9 ps from ``req_addr`` (one core period), +165.1 ps on ``clk_core``
hold at FF into ``rsp_rdata[6]``    +52.8 ps
whole design, flow's report         setup +20.4 ps, hold +20.6 ps, as in the base
equivalence with the patched RTL    proved in 14 s (``make metal1-equiv``)
==================================  ===========================================================================

The slacks into ``rsp_rdata[6]`` are the flow's, on its extraction of the change. The count's fourth group of bits
took a NAND4 of c01, 31.6 um from its target, because c02 and c03 hold eight NAND4 and the decode needs a ninth.
