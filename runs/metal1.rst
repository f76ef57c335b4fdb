First metal change: ID revision 2 and STATUS bit 6
==================================================

``sdb_metal1`` is the first change made in metal alone, on the spare-cell base's routed database as ``make spare``
rebuilds it (DEF 077efc44, checked by ``make metal1-start-check``). It raises the ID to 0x5344_4202 and adds STATUS bit
6, high while SATURATED is non-zero. ``make metal1`` at commit d928370 built it, and
``signoff run signoff/sdb_metal1.toml --record`` on it gave ``SIGNOFF PASS sdb_metal1: 29 passed`` with ``frozen`` 19
of 19 and the goals 8 of 8. ``make metal1-checks`` passed its nine steps (scan shift through all 16 chains and the
four-state reset on the change's routed netlist, clock, floorplan, SLVT, power comparison, reset, mask comparison and
power windows), and the sign-off's ``gatesim`` ran the bench's ``bist`` runs on the change's netlist (24 of 24).

Spares used and why
-------------------

``eco/metal1/design.tcl`` chose them by query, each gate taking the free spare nearest to the centroid of its inputs
and its cut, the gate with the nearest free spare first. That order left 73.9 ps on the read data's crossing from
``req_addr``, against 24.4 ps when the gates took spares in their own order.

========================  =====  ==============================================================================
spare                     count  use
========================  =====  ==============================================================================
NAND4 (c01, c02, c03)     9      eight give the OR of four count bits each from their ``QN`` nets, one decodes word 0x4
NOR4 (c02, c03)           2      no bit of each half of the count set
inverters                 2      ``req_addr[2]``'s ``QN`` for the decode, and bit 6's read data at the cut
AO22                      1      low exactly while the count is non-zero and word 0x4 is read
NAND2                     1      bit 6's read data with the term, into the hold logic of ``rsp_rdata[6]``
ID tie pairs              4      bit 0 moves to its tie-low cell and bit 1 to its tie-high cell
========================  =====  ==============================================================================

Eight of the nine NAND4 stand in the three register clusters nearest to the counter. The ninth is c01's, 31.6 um from
its count bits, beyond the plan's reach (listed in the README's open items).

Nets and layers
---------------

The change reconnects 73 pins on 61 nets, of which it creates 17 and removes 2, and the sign-off counts 59 nets
rerouted (at most 64). Every other net was held as special wiring of its own shapes while the touched nets were
routed alone on M2 to M5 (6.7 s, 1.2 GB), and their wiring was put back into the base's DEF:

::

    metal: 73 pins reconnected, 61 nets touched, 17 created, 2 removed
    metal: 77958 nets held
    metal: shapes by layer: M2 376, M3 377, M4 391, M5 170, VIA12 356, VIA23 337, VIA34 288, VIA45 304
    mask-compare: 46 layers in 126 s, 8 differ; metal masks changed: M2 M3 M4 M5 V1 V2 V3 V4

No cell was added, removed, resized or moved, fill included (``frozen``: 0, 0, 0, 0), and the base layers and clock
tree are the base's. The sign-off's ``frozen`` check counts the 251 pin vias that came or went on 56 nets as M1
wiring, so the rerouted nets are named under ``except`` with that reason; the merged M1 mask is unchanged, and the
mask comparison fails on a pad moved 9 nm off its pin.

Before and after
----------------

================================  ==================  ==================
figure                            spare-cell base     metal change
================================  ==================  ==================
setup at SS, func and bist        +24.8 ps            +24.8 ps
setup at SS, shift                +102.0 ps           +75.5 ps
hold at FF, every mode            +18.3 ps            +18.3 ps
virus power                       104.04 mW           104.04 mW
static drop, VDD / VSS            1.56% / 1.68%       1.56% / 1.68%
``clk_core`` skew (clock check)   25.3 ps             25.2 ps
reset to ``dens_valid``           305.7 ps            305.7 ps
equivalence                       to release 1.1's    to the patched RTL, 15.7 s (``make metal1-equiv``)
================================  ==================  ==================

Into ``rsp_rdata[6]`` the flow's own extraction of the change gives +73.9 ps of setup at SS from ``req_addr`` (its
one-period bound), +165.1 ps on ``clk_core`` and +52.8 ps of hold at FF. Shift mode lost 26.5 ps of its 10 ns margin
to the new paths; its worst path was not read.
