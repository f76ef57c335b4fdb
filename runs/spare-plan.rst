Spare-cell base: the spare plan and its first layout
====================================================

The base ``sdb_spare`` is the 1.5 GHz grade with a spare stage at placement (``flow/spare.tcl``, settings in
``flow/settings/spare.tcl``) and the ID bits taken from tie pairs (``eco/spare/rtl.patch``). Its first layout after
the plan's review is also its last: ``make spare`` at commit 995f5b8 gave the routed DEF 077efc44, which every later
build of this release reproduced, and ``signoff run signoff/sdb_spare.toml --record`` on it gave
``SIGNOFF PASS sdb_spare: 29 passed`` (record not applicable, since it was the first). ``make spare-checks`` passed
all its steps.

Spares
------

Forty clusters stand on the plan's 24 um grid. The five nearest to a register of the core or APB registers (c01,
c02, c03, c20, c21) hold the register mix, with four NAND4 and four NOR4. ``make spare-check`` read them off the
routed DEF:

=========================  =======  ===============================================================
cell (SLVT gates)           count    note
=========================  =======  ===============================================================
``INVx2``, ``INVx4``        80, 40
``NAND2x1``, ``NOR2x1``     80, 80
``NAND4xp75``, ``NOR4xp75`` 90, 90   two a cluster, four in the register clusters
``AOI22x1``, ``OAI22x1``    40, 40
``XOR2x1``, ``AO22x1``      40, 40
``BUFx4``, ``BUFx8``        40, 40
``SDFHx1`` (RVT)            80       all in ``clk_core`` chains, which hold 778 to 779 flops each
``TIELOx1`` (RVT)           80       two a cluster, holding every spare input
=========================  =======  ===============================================================

The 780 spare gates and flops are 1.06% of the layout's 73,815 logic cells (hold, repair and tree buffers
included) and 1.28% of the 61,154 synthesized cells. The largest distance from a logic cell's centre to a spare is
22.7 um (at 23.3, 120.8 um, under the top grid row), and every core and APB register has a register cluster within
20.5 um. For each of the five 32-bit counters of the core registers, the NAND4 and NOR4 within 25 um of every bit can
take all 32 bits, four to a gate. The 32 ID pairs stand within 1.67 um of their read gates. The 1,708 nets that a
metal change may touch (tie nets, ID pairs, core and APB registers) are routed with no wire on M6 or M7; the other
32 are the unread ID tie nets, which have one pin.

Before and after
----------------

The grade's figures are its record run's (commit 4bf7570, ``runs/fast-signoff.rst``).

======================================  ==================  ==================
figure                                  1.5 GHz grade       spare-cell base
======================================  ==================  ==================
setup at SS (func, bist)                +23.8 ps            +24.8 ps
hold at FF                              +19.6 ps            +18.3 ps
synthesized cells                       60,949              61,154
standard-cell area (sign-off)           10,621.6 um2        10,844.7 um2
utilization                             68%                 68.8%
SLVT share                              14.75%              10.77%
``clk_core`` skew (``make clock-check``)  25.5 ps             25.3 ps (11,720 sinks)
virus power                             103.62 mW           104.04 mW
  register files / clock                31.53 / 11.95 mW    31.47 / 12.49 mW
  sequential / combinational            30.78 / 29.36 mW    30.88 / 29.20 mW
leakage                                 not recorded        0.10 mW
static drop, VDD / VSS                  1.62% / 1.60%       1.56% / 1.68%
reset to ``shot_ready`` / ``dens_valid``  264.0 / 305.5 ps    259.4 / 305.7 ps
======================================  ==================  ==================

The spares cost 0.54 mW of clock power, mostly the 80 flops' clock pins and the leaves that the tree builder grew for
them, and no skew: the tree builder hung the flops on free-running leaves without raising the spread of arrivals.
Repair swapped fewer cells to SLVT in this placement, so the share fell although 700 spare gates are SLVT.

Runs that decided
-----------------

- A development layout of the stage on release 1.1's sources ran before the plan's review was in. It showed that the
  stage and the tree builder take the spare flops, and it is not a layout of this release.
- The base's first layout after the review (commit 995f5b8) met every target, so no further attempt was needed. The
  layer setting of the nets that a change may touch was checked on it: none of them reached M6 or M7.

Not checked here: the spares' effect on routing congestion at global route was read only from the flow's overflow
(none), and the spare gates' leakage state was not varied.
