Static drop at the virus power
==============================

The first whole sign-off run failed its ir check by a factor of six on both rails, at a bank register file in
the south-east corner. Three causes added up: the sign-off counted the register files' power twice, it took
the virus's activity over the whole bench run, and the grid above M7 and in the bank channels was too thin.
All figures here are at the typical corner (0.70 V), and every figure that touches the register files rests on
their abstract, typical-only views, so all of them are estimates.

Before
------

A run on commit c30228b, fed at the bump feed points, gave::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 13.815 % (at most 2.4), 96.7 mV at g_bank[7].g_ram[1].u_ram.u_macro (186.818, 16.944)
            fail drop/VSS: 8.0984 % (at most 2.4), 56.7 mV at clkbuf_leaf_83_clk_core (181.062, 119.34)
    figures: power_mw=203.24

The drop map rose smoothly from about 12 mV near the west VDD pads to over 90 mV along the east edge, with no
step at the register files. The fault was in the power and in the grid as a whole, not in the macros' own connection.

Power
-----

Of the 203.2 mW, 164.4 mW was register file power. The kit's Liberty views give each register file 1.345 pJ on
every edge of both its clock pins and 0.13 mW of leakage, 7.4 mW at 1.35 GHz, and the sign-off adds the
specification's fixed 1.8 mW and 1.0 mW (``power.macro_mw``) on top of what Liberty states. So each bank
register file drew 9.2 mW where the specification gives 1.8 mW. The sign-off now reads copies of the two views
without their power (``make register-file-views``), with every timing arc unchanged, and each register file
draws the fixed figure alone.

The activity was counted over the whole virus run of 1,928 ns, about half of which is reset, the post-reset clear,
the last tile's drain and the closing register reads. The window is now the span in which both pipes retire
and a drain runs, from the first drained beat (401.4 ns) to the last accepted beat (1,396.0 ns). The bench
prints no figure for these times, so they stand as numbers in ``signoff/sdb_virus.toml``, taken from the RTL
run, which keeps the same cycles as the netlist.

==========================  ===============================  ===============================
Figure (mW)                 whole run, kit register files    virus window, fixed figures
==========================  ===============================  ===============================
total                       203.2                            84.5
register files              164.4                            31.3
clock tree                  8.8                              10.7
sequential                  18.6                             24.6
combinational               11.4                             17.9
==========================  ===============================  ===============================

Grid
----

With the power right, the old grid still dropped 30 mV on each rail (4.3%) in the flow's own analysis with the
sign-off's instance powers and feed points. Three faults were found.

1. The M8 and M9 straps were 1.6 um wide at 10 um a rail, 16% of each layer, and each pad fed a single strap.
   At the kit's 0.40 ohm a square a rail's top mesh is then 2.5 ohm a square, and the east third of the die
   lies up to 58 um beyond the last VDD pad column. The straps are now 1.75 um wide at 50/9 um a rail, the
   widest that M8 and M9 allow (2 um at most, 1 um apart), and the pitch puts three straps of the pad's own
   rail under every pad, since the two arrays lie 4.5 periods apart. The feed points stand every 2 um along
   each of those straps.
2. The halved M5 and M7 pitch over the strip where the pipes meet the banks was never built. The added straps
   fell on the other rail's straps and the grid generator dropped them. They now take the quarter points of
   the 5.4 um pattern, and the M5 ones keep 0.2 um clear of the south edge's M5 pins.
3. In the bank channels the regular M5 strap next to a wall is removed by the macro halo, which left a
   rail as little as one strap in a 10 um channel. Clock buffers at the channel's far end drew their current
   along 6 um of M1 and M2 rail, 19 mV against 9 mV 5 um away. Each channel now has an M5 strap of each rail
   near both walls.

The two FIFO register files stand 0.128 um apart, and their grids stopped 1 to 2.4 um short of each other, so
5.6% of a FIFO's supply pin area reached the grid only through the macro. Their grid now has no halo between
them.

After
-----

=============================================  ==========  ==========  ========
Run                                            VDD drop    VSS drop    power
=============================================  ==========  ==========  ========
First whole run, fed at the M8 block pins      15.25%      16.34%      204.1 mW
Commit c30228b, fed at the bumps               13.82%      8.10%       203.2 mW
Power fixed, old grid (flow's analysis)        4.31%       4.26%       84.5 mW
Top straps and channel straps (sign-off)       1.85%       1.67%       84.4 mW
and the FIFO grid joined (sign-off)            1.86%       1.73%       84.5 mW
=============================================  ==========  ==========  ========

Lines from the last run::

    PASS  ir
            drop/VDD: 1.8576 % (at most 2.4), 13 mV at clkbuf_3_5__f__012774_ (176.85, 25.65)
            drop/VSS: 1.7284 % (at most 2.4), 12.1 mV at hold6240 (0.297, 93.42)

The worst VDD point lies in the south-east bank field, beyond the last VDD pad column, and the worst VSS point
on the west edge, short of the first VSS pad column. The drop is now spread over the die rather than gathered
at a cell or a macro. On the same layout grid, lvs, macros, routing and drc pass. drc ran its deck on 52 of
the die's 260 windows and found only markers of the 15 rules that stock blocks break too.

The flow's early estimate (``make ir``) gave 2.06% and 2.65% on the old grid at placement. It ran at a stand-in
activity of a quarter of the clock (72 mW) and fed each pad as one 16 um square, while the sign-off fed five
points on a single strap. It now uses the sign-off's feed points, and gives 11.3 mV on VDD and 8.3 mV on VSS
at 69.7 mW on the new grid (1.80% and 1.32% of the slow corner's 0.63 V).

The router's count stayed at 0 violations, and the flow's setup and hold slack stayed positive at 4 threads
(setup 13.8 ps before, 14.1 ps after; hold 11.5 ps and 12.1 ps).

Virus against sustained
-----------------------

``make power-compare`` runs the sign-off's power check on the same layout for each workload, the sustained
one from its first drained beat (1,033.4 ns) to its last accepted beat (2,631.1 ns), and
``scripts/power_compare.py`` compares them.

==========================  ==========  ==========
Figure (mW)                 virus       sustained
==========================  ==========  ==========
total                       84.48       78.61
register files              31.28       31.16
clock tree                  10.73       9.93
sequential                  24.60       21.79
combinational               17.87       15.74
==========================  ==========  ==========

The virus is 1.07 times the sustained workload, and 1.12 times without the register files' fixed figures.
Averaged over its whole run, reset and the idle tail included, the virus comes to about 70 mW (the starting
commit's cell power with the fixed register file figures), below the sustained window. ``make
power-compare-fails`` holds the script to that case.

Open
----

The die is 190.998 um wide, so the fourth pad column of each rail (VDD at x 182.999, VSS at 7.999) misses the
die by 1 nm and each rail keeps 6 pads. A die one site (0.054 um) wider keeps 8 a rail.
