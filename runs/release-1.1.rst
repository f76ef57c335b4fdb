Release 1.1
===========

Release 1.1 is commit c4cd1cf. It holds release 1.0's design and flow unchanged, the ECO of ``eco/`` that adds
SATURATED (``runs/eco-1.rst``), and both configurations' recorded figures in ``runs/signoff.csv``.

A clean checkout of c4cd1cf, cloned beside the locked limits and run under ``env -i``, ran
``make signoff SIGNOFF_RECORD=--release``. It rebuilt release 1.0's layout from the RTL to the GDS and views, and
``make start-check`` found the routed DEF equal to release 1.0's (sha256 149d35c1...). The ECO then made the same
change as the record build (462 cells from the patch, 115 swept, 160 and 91 repair buffers, 1,563 and 384 nets
rerouted). Both sign-off runs passed under the release bars::

    SIGNOFF PASS sdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 20 of 20 items in each, so every recorded figure repeated within 2%, and ``frozen`` passed 7 of 7
in ``sdb_eco1``. The own steps of both layouts passed:

===========================  ======
step                         status
===========================  ======
signoff-run-sdb              0
signoff-pass-sdb             0
signoff-run-sdb_eco1         0
signoff-pass-sdb_eco1        0
scan-shift-final             0
four-state-reset-final       0
clock-check                  0
check-floorplan              0
check-floorplan-routed       0
slvt-share-routed            0
eco-checks (7 steps)         0
power-compare                0
===========================  ======

The ECO's own steps were its chains and clocks, scan shift through the 16 chains with their new lengths, the
four-state reset, the clock check, the routed floorplan check, the SLVT share and virus against sustained power
(95.17 against 80.32 mW, 1.18 times, ahead in every group; release 1.0's layout read 94.86 against 80.01 mW). The
target took 97 minutes with both sign-off runs side by side.

Mutants 16 and 30 survive in both runs and 24 in ``sdb_eco1`` (``runs/mutants-release-1.0.rst``,
``runs/eco-1.rst``). Both runs pass the mutant bars with them.
