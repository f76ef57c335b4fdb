Release 1.0, commit fa0602d
===========================

The release run was ``make signoff SIGNOFF_RECORD=--release`` in a fresh clone of commit fa0602d beside the
locked limits, under ``env -i`` with only ``PATH``. That commit holds the design of the final sign-off (commit
778f62c) and the figures that run recorded. The clone rebuilt the layout from the RTL to the GDS. The sign-off
ran with the release bars, under which nothing may be open and the figures are compared with the record, and
then the project's own steps ran.

The sign-off's verdict::

    SIGNOFF PASS sdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Record passed 20 of 20 items. The rebuilt layout gave the same figures as the final sign-off (setup +18.1 ps at
SS, hold +19.2 ps at FF, 94.864 mW, 58,035 cells, 23,129 um2), so the build repeats from a clean checkout.
``signoff/pending`` is empty. The own steps' results are in the status list below.

===========================  ======
step                         exit
===========================  ======
signoff-run                  0
scan-shift-final             0
four-state-reset-final       0
clock-check                  0
check-floorplan              0
check-floorplan-routed       0
slvt-share-routed            0
power-compare                0
===========================  ======

The target took 59 minutes and ended with 8 passed, 0 failed. power-compare read the virus at 94.86 mW against
80.01 mW for the sustained workload.

Release 1.0 is named by its commit, fa0602d. The repository carries no tag for it.
