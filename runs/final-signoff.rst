Final sign-off, commit 778f62c
==============================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit 778f62c beside the locked limits, under
``env -i`` with only ``PATH``. The commit holds the scan port budgets, the ECO stage, the clock structure of
``clk_core`` and the new virus. The clone rebuilt the layout from the RTL to the GDS and the views, then ran the
whole sign-off and the project's own scripts on the routed layout. The sign-off took 44 minutes and the whole
target 68 minutes, 9.3 GB at most in one process.

The sign-off's verdict::

    SIGNOFF PASS sdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record wrote the run's figures to ``runs/signoff.csv``, which is committed from this run. A first attempt with
``--record --release`` together was refused by the command ("CI and releases compare figures with the
record; write it in a run of your own"), so the release run is a second run on the commit that holds this
record.

=====================  =====================================================================================
own script             result
=====================  =====================================================================================
scan-shift-final       16 passed, 0 failed, on the routed netlist
four-state-reset-final FOUR-STATE PASS on the routed netlist
clock-check            clk_core 11,572 sinks, 350.8 to 371.7 ps, skew 20.9 ps; clk_apb skew 1.3 ps
check-floorplan        placed layout against the floorplan and scan targets
check-floorplan-routed the same on the routed layout
slvt-share-routed      0% SLVT
power-compare          virus 94.86 mW above sustained 80.01 mW (1.19 times), ahead in every group
=====================  =====================================================================================

Worst slack by mode and corner
------------------------------

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +18.1 ps    +148.5 ps   +204.6 ps   +50.0 ps    +34.3 ps    +19.2 ps
shift  +150.5 ps   +329.6 ps   +426.2 ps   +50.0 ps    +34.3 ps    +19.2 ps
bist   +18.1 ps    +148.5 ps   +204.6 ps   +50.0 ps    +34.3 ps    +19.2 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

Setup at SS is worst in pipe 0's area unit (``depth[117]`` to ``depth_square_high[111]``), hold at FF on a scan
link from pipe 0's pack register into bank 5's queue. Against the first clean sign-off (commit fabb7bc), the ECO
stage and the clock structure gave +4.2 ps of hold at FF and +0.4 ps of setup at SS.

Power and drop
--------------

=======================  ==============  ==============  ======
group, mW                virus           sustained       ratio
=======================  ==============  ==============  ======
register files           31.26           31.14           1.00
clock                    10.91           10.04           1.09
sequential               27.39           21.57           1.27
combinational            25.31           17.26           1.47
total                    94.86           80.01           1.19
=======================  ==============  ==============  ======

=====  ===============================================  ====================  ==========
rail   worst drop at the virus power                    at 1.25 times         limit
=====  ===============================================  ====================  ==========
VDD    1.41% (9.90 mV), ``clkbuf_leaf_65`` at (9.9, 86.1)    1.77% (12.38 mV)      2.4% / 3%
VSS    1.39% (9.72 mV), ``_085126_`` at (0.3, 109.6)         1.74% (12.16 mV)      2.4% / 3%
=====  ===============================================  ====================  ==========

The drop at 1.25 times follows from the linearity of the static solve (``flow/ir_map.py``, ``ir-map.png`` and
``ir-map-worst.rpt``). Both rails are worst at the west edge, beside the FIFO macros and in the north-west
corner, farthest from the nearest pad of their rail. The strip where the pipes meet the banks holds no clock
buffer and reads under half of each rail's worst, because it lies under the VDD pads and between VSS pads and
its M5 and M7 straps are doubled.

Other figures
-------------

======================  ====================================================
figure                  value
======================  ====================================================
cells                   58,035 synthesized, 57,857 counted by the size check
outline                 191.214 x 120.96 um, 23,129 um2 (goal at most 23,136)
utilization             67.0% of the core after the tree, repair and ECO
ECO stage               1,270 cells inserted, 115 resized, 6,733 nets rerouted
router                  0 violations
mutants                 27 of 30 (3 more proved equivalent), control 19 of 20
coverage                100% of 550 lines and 248 branches
======================  ====================================================

Every figure that touches the register files rests on their abstract, typical-only views and is an estimate.
Not run here: ``make handoff`` and ``make virus-vectors`` ran on the same build and passed, but they are not
sign-off steps.
