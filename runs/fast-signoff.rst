1.5 GHz grade: sign-off record
==============================

``signoff run signoff/sdb_fast.toml --record -j 6`` ran on the grade's layout as ``make fast`` builds it at commit
4bf7570, beside release 1.0's rebuilt layout (the ``[frozen]`` start, DEF sha256 149d35c1). The own steps came from
``make fast-checks`` on the same layout (the power window check, added to the steps afterwards, from ``make
power-window-check-fast`` at commit ce0569f).

The sign-off's verdict::

    SIGNOFF PASS sdb_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record wrote the grade's 18 figures to ``runs/signoff.csv``, which is committed from this run. The run took 23
minutes. Two earlier attempts were stopped: the first read a GDS without the kit's SLVT cells, which ``lvs`` failed
("46088 cells differ between the GDS and the database"), and the plan review had found before it ended that the reset
chain's cells and nets shared names (R22).

=========================  ===================================================================================
own step                   result
=========================  ===================================================================================
scan-shift-final           16 passed, 0 failed, on the routed netlist
four-state-reset-final     FOUR-STATE PASS on the routed netlist
clock-check                clk_core 11,640 sinks, 352.5 to 378.0 ps, skew 25.5 ps; clk_apb skew 1.5 ps
check-floorplan            placed layout against release 1.0's floorplan and the scan targets
check-floorplan-routed     the same on the routed layout
slvt-share-routed          14.75% SLVT
power-compare              virus 103.62 mW above sustained 86.38 mW (1.20 times), ahead in every group
reset-ports                ``shot_ready`` 264.0 ps (bound 366.6), ``dens_valid`` 305.5 ps (bound 336.6)
power-window-check-fast    both committed windows equal the bench's at 666.6 ps
=========================  ===================================================================================

The reset figures also meet the tighter reading of design review R24, which takes the 22 ps of uncertainty from the
bound (344.6 and 314.6 ps), by 80.6 and 9.1 ps.

Worst slack by mode and corner
------------------------------

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +23.8 ps    +122.1 ps   +159.0 ps   +51.2 ps    +30.1 ps    +19.6 ps
shift  +116.9 ps   +281.8 ps   +370.8 ps   +51.2 ps    +30.1 ps    +19.6 ps
bist   +23.8 ps    +122.1 ps   +159.0 ps   +51.2 ps    +30.1 ps    +19.6 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

Setup at SS is worst in pipe 1's area unit (``over_width[64]`` to ``low_difference[78]``), and the bank read from a
register file into ``s2_sum`` follows within a few ps (design review R26: that slack rests on the register file's
typical-only view). The memory BIST mode is timed at 666.6 ps like the functional one, and the bench's ``bist`` run
passes on the grade's final netlist in the sign-off's ``gatesim`` check.

Power and drop
--------------

=======================  ==============  ==============  ======
group, mW                virus           sustained       ratio
=======================  ==============  ==============  ======
register files           31.53           31.32           1.01
clock                    11.95           10.98           1.09
sequential               30.78           24.14           1.27
combinational            29.36           19.93           1.47
total                    103.62          86.38           1.20
=======================  ==============  ==============  ======

=====  ===============================================================  ====================  ==========
rail   worst drop at the virus power                                    at 1.25 times         limit
=====  ===============================================================  ====================  ==========
VDD    1.623% (11.36 mV), ``clkbuf_leaf_14_clk_core_tap_pipes6269``      2.03% (14.20 mV)      2.4% / 3%
VSS    1.600% (11.20 mV), ``hold8772`` at the north-west corner          2.00% (14.00 mV)      2.4% / 3%
=====  ===============================================================  ====================  ==========

The map (``fast-ir-map.png``, worst instances in ``fast-ir-map-worst.rpt``, from ``make ir-map`` on this run's
output) has the shape of release 1.0's: both rails are worst at the west edge beside the FIFO macros, farthest from
their pads, and the drop grew with the power, by 15% against the virus's 9% more power.

Frozen and other figures
------------------------

``frozen`` passed with ports, pins, pin order and outline unchanged against release 1.0's routed DEF. As a new
layout the grade adds, removes, resizes and moves cells against it (12,424 added, 9,697 removed, 60,257 moved), which
the table does not judge.

======================  ====================================================
figure                  value
======================  ====================================================
cells                   60,949 synthesized
outline                 191.214 x 120.96 um, 23,129 um2, release 1.0's
utilization             68% of the core after the tree, repair and fill
equivalence             ``equiv`` and ``rtl`` pass; ``make fast-equiv`` proves it in 16 s
coverage                100% of lines and branches
mutants                 28 of 30 (3 more proved equivalent), 20 of 20 in control
bench                   rate 902 per mille, marker to first beat 14 cycles
======================  ====================================================

The two grades side by side
---------------------------

The 1.35 GHz figures are release 1.0's final sign-off (``final-signoff.rst``, commit 778f62c) and, for the reset,
``make reset-ports`` on its rebuilt layout.

================================  ==========================  ==========================
figure                            1.35 GHz (release 1.0)      1.5 GHz (grade)
================================  ==========================  ==========================
period                            740.7 ps                    666.6 ps
setup at SS, func and bist        +18.1 ps                    +23.8 ps
setup at SS, shift                +150.5 ps                   +116.9 ps
setup at TT / FF, func            +148.5 / +204.6 ps          +122.1 / +159.0 ps
hold at SS / TT / FF              +50.0 / +34.3 / +19.2 ps    +51.2 / +30.1 / +19.6 ps
virus power                       94.86 mW                    103.62 mW
sustained power                   80.01 mW                    86.38 mW
drop VDD / VSS at the virus       1.41% / 1.39%               1.62% / 1.60%
SLVT share                        0%                          14.75%
utilization                       67.0%                       68%
clk_core skew, insertion          20.9 ps, 350.8 to 371.7     25.5 ps, 352.5 to 378.0
cells synthesized                 58,035                      60,949
reset to ``shot_ready``           386.2 ps (bound 440)        264.0 ps (bound 366.6)
reset to ``dens_valid``           470.0 ps (bound 410, miss)  305.5 ps (bound 336.6)
================================  ==========================  ==========================

Not covered by this run: the hand-off views and the virus vectors, which ``make fast-handoff`` and ``make
fast-virus-vectors`` build apart, and the release bars, which the release run applies.
