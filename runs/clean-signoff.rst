Sign-off from a clean checkout, commit fabb7bc
==============================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit fabb7bc under ``env -i`` with only
``PATH``, as CI runs. It rebuilt the layout from the RTL to the GDS and the views (the stages before the ECO
stage existed), ran the whole sign-off, then the project's own scripts on the routed layout. Everything passed
in 81.5 minutes of wall time, 8.2 GB at most in one process.

The sign-off's verdict::

    SIGNOFF PASS sdb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the project's usual parent folder, so lock had no locked copy to compare and is not
applicable here; CI runs lock on every landing. Record wrote the figures to ``runs/signoff.csv``, which is
committed from this run.

=====================  =====================================================================================
own script             result
=====================  =====================================================================================
scan-shift-final       16 chains pass on the routed netlist (15 of 768 or 769 flops, one of 80)
four-state-reset-final no unknown control output after reset on the routed netlist
clock-check            every register and register file within the tree bound
check-floorplan        placed layout against the floorplan and scan targets
check-floorplan-routed the same on the routed layout
slvt-share-routed      0% SLVT
power-compare          virus 84.84 mW above sustained 78.81 mW (1.08 times)
=====================  =====================================================================================

Worst slack by mode and corner
------------------------------

=====  ==========  ==========  ==========  ==========  ==========  ==========
mode   setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +17.7 ps    +136.6 ps   +197.0 ps   +49.1 ps    +29.3 ps    +15.0 ps
shift  +145.1 ps   +323.3 ps   +421.1 ps   +49.1 ps    +29.3 ps    +15.0 ps
bist   +17.7 ps    +136.6 ps   +197.0 ps   +49.1 ps    +29.3 ps    +15.0 ps
=====  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS runs in pipe 0's area unit (``over_width[91]`` to ``low_difference[107]``). The
worst hold at FF is the BIST engine's FIFO write enable into the slot 1 register file.

Other figures
-------------

=========================  ================================================================
figure                     value
=========================  ================================================================
drop, VDD                  1.22% (8.53 mV) at ``clkbuf_leaf_4_clk_core`` (9.9, 58.1)
drop, VSS                  1.43% (9.99 mV) at ``clkbuf_5_5__f_clk_core`` (147.7, 118.8)
power, virus at TT         84.84 mW
cells                      58,035 synthesized, 57,857 counted by the size check
outline                    191.214 x 120.96 um, 23,129 um2
mutants                    27 of 30 (3 more proved equivalent), control 19 of 20
coverage                   100% of 550 lines and 248 branches
=========================  ================================================================

Every figure that touches the register files rests on their abstract, typical-only views and is an estimate.
This layout predates the ECO stage and the virus and clock changes that followed; it is not the release layout.
