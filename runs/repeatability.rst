Flow repeatability
==================

At RTL freeze a clean clone's flow read +11.3 ps of setup and +8.0 ps of hold in its final summary, while
the working build, which had been built stage by stage over many runs, was said to read +10.3 and +18.0 ps.
We looked for the cause by building the same commit (e06e2d4) three times from an empty build folder and
comparing every stage's output with ``cmp``, and with the working build.

What was run
------------

======================  =====================================================================================
build                   how
======================  =====================================================================================
clean A, clean B        ``make finish`` in two fresh clones, started together, 8 threads each (169 s each)
clean C                 ``make finish`` in a third clone under ``env -i`` with only ``PATH``, as CI runs
incremental (working)   the working build folder, last rebuilt from ``drt`` on the freeze layout
incremental B           clean B again after a blank line was added to ``flow/cts.tcl``
======================  =====================================================================================

Every build gave the same bytes at every stage: the synthesized netlist, ``floorplan/plan.tcl``, the pin
script, each stage's database from ``floorplan`` to ``grt``, the DEFs of ``place``, ``cts`` and ``drt``, and
the final DEF and netlist. In incremental B the changed script reran ``cts``, whose database came out the same
bytes, so the content stamps left ``grt`` and later stages alone, as they should.

All five read the same final summary::

    worst slack max 11.3
    tns max 0.0
    worst slack min 8.0

Cause
-----

There is no difference between the builds. The working build's own summary reads +11.3 and +8.0 ps too, so the
+10.3 and +18.0 ps that were set against the clean clone came from another report, not from this layout; we
could not find which. The flow holds no time stamp, unordered input or read outside a stage's declared inputs
that shows up in these outputs, and the thread count stays pinned at 8 in the tool layer.

The sign-off figures of the freeze layout (+18.0 ps setup at SS, +16.9 ps hold at FF) are the sign-off's own,
from its extraction, and differ from the flow's timer by design. Nothing was changed in the flow for this.
