Clock structure of clk_core
===========================

The stock tree stage ran the tree builder from the ``clk_core`` pin with a buffer list and a 30 ps skew bound, and
left the placement of the tree to it. On this commit's layout it put 123 of its 672 cells in the strip where the
pipes meet the bank field (x 66.3 to 96.3 um). The tree stage now places a trunk by query (a root buffer on the pin,
a pipe tap and a field tap, each clock gate at the middle of its registers) and holds it, and a blockage keeps the
tree's cells off the strip while the builder builds the rest. The specification describes the structure in
Floorplan, Clock structure.

Both layouts were built from the same synthesis and the same stitched placement of commit 2147edb, the stock one
with that commit's tree stage (``make finish FLOW_DIR=build/flow-stock``) and the new one with the tree stage of
commit 715eac8. A second build of commit 715eac8 gave the same routed DEF byte for byte.

Trials
------

Each trial ran the tree stage on the stitched placement and was read at the placement estimate, before repair.
The stock tree read 396.7 to 408.0 ps with 11.3 ps of skew there.

==============================================================  ==============  ========
Tree stage                                                      Insertion, ps   Skew, ps
==============================================================  ==============  ========
Four taps, tap and gate nets listed together (-clk_nets)        not read        281 (a)
Four taps, gate nets first and tap nets in a second pass        not read        155 (a)
Two taps, gate nets first and tap nets in a second pass         406.2 to 455.5  49.2
Two taps behind a hub, trunk not held, tree on the whole clock  433.4 to 447.6  14.2
Two taps behind a hub, trunk held, tree on the whole clock      433.7 to 447.6  13.9
Two taps on the root, trunk held, tree on the whole clock       398.7 to 412.4  13.8
The same with the pin net held                                  368.0 to 382.3  14.3
==============================================================  ==============  ========

(a) the tree builder's own figure for the spread of the registers, derates included.

Built on a list of nets, the builder treats each net as a tree of its own. In one pass it did not count the gates'
insertion at all (the registers lay 281 ps apart), and in two passes it balanced each tap against its gates but
still left the pipes' gated registers about 30 ps after the ungated ones on the same tap. Taps for the macro rows
of their own, 24 and 44 sinks, came about 85 ps earlier than the band's gated registers, so the rows now hang on the
field tap. Built on the whole clock, the builder balances every gate against the ungated registers, but it buffers
an unheld trunk again and puts a root buffer of its own ahead of a held one unless the pin net is held too. A hub
between the root and the taps only added a cell. The last row is the committed stage but for its blockage, which then
ended on the strip's east edge. Built through to the routed layout that way, it left 18 tree cells up to 0.45 um
inside the strip, so the blockage now reaches 0.5 um further east.

Result
------

Flow figures at the slow corner, from ``make clock-report`` and each stage's ``summary.rpt``. Insertion and skew
are over every register and register file clock pin of ``clk_core``.

==============================================  ====================  ====================
Figure                                          Stock tree            Clock structure
==============================================  ====================  ====================
Tree cells, of which in the strip               672, 123              789, 0
Insertion at global route, ps                   413.4 to 444.3        366.8 to 402.1
Skew at global route, ps                        30.9                  35.2
Insertion on the routed layout, ps              380.7 to 399.5        350.6 to 371.5
Skew on the routed layout, ps                   18.7                  20.9
Setup / hold after the tree stage, ps           +13.4 / +20.0         +8.8 / +19.3
Setup / hold at global route, ps                +8.9 / +19.5          +11.4 / +17.9
Setup / hold on the routed layout, ps           +11.8 / +17.2         +13.2 / +16.5
Cell area on the routed layout, um2             15,238                15,395
==============================================  ====================  ====================

Both routed layouts pass ``scripts/clock_check.py`` (five of five items), and ``clk_apb`` is unchanged (94 to 95
ps, skew 1.1 and 1.3 ps). At global route the skew is over 30 ps in both, and it comes back under the bound once
the wires are extracted.

On the routed layout the pipe gates take the clock at 118 and 121 ps, 7 to 10 ps after the pipe tap, and the
bank and drain gates at 180 to 186 ps, because the pipes' gated branches are the deepest.

Sign-off
--------

``signoff run signoff/sdb.toml --only slack,electrical,clocks`` ran on each routed layout (``build/so-cts-stock``
and ``build/so-cts``). All three checks pass on both, with 63, 19 and 24 items. Worst slack in ps, and the clock
figures of the clocks check (mean arrival at the port registers and skew at the slow corner, slew at the typical
one):

===========================================  ==========  ===============
Figure                                       Stock tree  Clock structure
===========================================  ==========  ===============
Setup SS (func, bist), ps                    +17.7       +18.1
Setup FF (func, bist), ps                    +197.0      +204.8
Hold SS (every mode), ps                     +49.1       +48.1
Hold FF (every mode), ps                     +15.0       +15.6
Setup SS (shift), ps                         +145.1      +150.4
clk_core mean arrival at port registers, ps  367.4       336.0
clk_core skew, ps                            13.1        15.0
Port register skew (limit 37.0), ps          5.2         5.0
Clock slew at registers (limit 60), ps       24.2        27.4
===========================================  ==========  ===============

The structure is no worse on timing: setup gains at both corners, the fast-corner hold that bounds the layout
gains 0.6 ps, and the slow-corner hold loses 1.0 ps of its 49 ps. The skew stays within the 30 ps bound in both
the flow's report and sign-off's, so the structure is kept.

Drop at the leaf buffers
------------------------

``signoff run signoff/sdb.toml --only power,ir`` on the routed layout of the clock structure (``build/so-ir``) passes
both rails at 85.9 mW on the virus, 10.9 mW of it in the clock network::

    drop/VDD 1.2444 % (at most 2.4), 8.71 mV at clkbuf_leaf_90_clk_core_tap_pipes5529 (9.936, 58.05)
    drop/VSS 1.3696 % (at most 2.4), 9.59 mV at clkbuf_leaf_38_clk_core_tap_field5530 (181.278, 119.34)

The same run on the stock tree's layout (``build/so-ir-stock``) reads 84.8 mW, 10.5 mW of it in the clock::

    drop/VDD 1.2191 % (at most 2.4), 8.53 mV at clkbuf_leaf_4_clk_core (9.936, 58.05)
    drop/VSS 1.4267 % (at most 2.4), 9.99 mV at clkbuf_5_5__f_clk_core (147.69, 118.8)

============================================  ==========  ===============
Worst drop at a clock buffer                  Stock tree  Clock structure
============================================  ==========  ===============
VDD, mV                                       8.53        8.71
VSS, mV                                       9.99        9.59
VSS, worst instance of any kind, mV           9.99        9.59
============================================  ==========  ===============

The worst clock buffers on either rail do not stand in the strip. On VDD they sit on the west edge beside the FIFO
macros (9.9, 58.1), where the grid is weakest, in both layouts, and the drop there rises by 0.18 mV with the 1.1 mW
more that the new tree draws. On VSS the worst cell moves from a buffer at (147.7, 118.8) on the north edge to
(181.3, 119.3), 0.40 mV less. Keeping the tree off the strip therefore does not lower the worst drop on VDD: that
figure is set by the grid at the west edge, and the structure's gains are the 28 to 31 ps of insertion and the strip kept clear.

What was not run
----------------

Only slack, electrical, clocks, power and ir were run, each layout once and with one seed. The other sign-off
checks (drc, lvs, equiv, gatesim, sdc and the rest) were not run on the new layout. The stock build's saved tree stage was
later rebuilt by a report target with an intermediate version of the stage, so its tree-stage figures are the
``summary.rpt`` read before that and the trial's placement estimate, and its global route and routed figures come
from stages that were not rebuilt.
