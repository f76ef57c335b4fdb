Release 1.2 run
===============

Release 1.2 is commit f4cf27a: releases 1.0 and 1.1 as they were, and the 1.5 GHz grade ``sdb_fast`` in a layout of
its own. A clean clone of f4cf27a ran ``make signoff SIGNOFF_RECORD=--release`` under ``env -i`` with only ``PATH``
and ``HOME``, beside the locked limits. It rebuilt release 1.0's layout (start DEF sha256 149d35c1, as released),
applied release 1.1's ECO on it, built the grade's layout (DEF equal to that of the grade's record run), ran the three
sign-off configurations side by side under the release bars and then each layout's own steps. The whole target
passed in 63 minutes (3,790 s)::

    SIGNOFF PASS sdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sdb_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared each configuration's figures with ``runs/signoff.csv`` and passed (20 of 20 items in each), and
``frozen`` was judged in both derived configurations.

=============  ======================================================================================
layout         own steps (``scripts/step_status.py``)
=============  ======================================================================================
release 1.0    7 passed, 1 open: ``reset-ports`` (``dens_valid`` 470.0 ps against 410 ps, listed in
               ``signoff/pending`` as ``reset-ports-sdb``)
release 1.1    7 passed, 1 open: ``reset-ports`` (502.7 ps against 410 ps, ``reset-ports-sdb_eco1``)
1.5 GHz grade  9 passed: scan shift, four-state reset, clock check, both floorplan checks, SLVT share, power
               comparison, reset to the port flags, power windows
=============  ======================================================================================

The sign-off passed under the release bars with the two rows of own steps in ``signoff/pending``, which the command
does not read as its own items.

==========================  ==================  ==================  ==================
figure                      sdb                 sdb_eco1            sdb_fast
==========================  ==================  ==================  ==================
period                      740.7 ps            740.7 ps            666.6 ps
setup at SS                 +18.1 ps            +16.3 ps            +23.8 ps
hold at FF                  +19.2 ps            +17.0 ps            +19.6 ps
virus power                 94.86 mW            95.17 mW            103.62 mW
drop VDD / VSS              1.41% / 1.39%       1.41% / 1.39%       1.62% / 1.60%
clk_core skew               20.9 ps             29.4 ps             25.5 ps
synthesized cells           58,035              58,778              60,949
==========================  ==================  ==================  ==================

CI
--

``.ci/run`` on a clean clone of commit 12574e5 (the CI content of f4cf27a; later commits touch documents only), under
``env -i`` with only ``PATH``, passed in 924 s (15.4 minutes) with its five parts, with the grade's virus-vector run
beside it for its first nine minutes. A second clean clone, of commit 53949b9, ran alone on the machine's 15 cores
and passed in 973 s (16.2 minutes).
