Whole sign-off run on the layout at RTL freeze
==============================================

``signoff run signoff/sdb.toml -j 4 --record`` ran once on the routed layout of commit ce8a3e9: the RTL of
commit 495bc41, two-corner repair, port buffers, the layout SDC with the test pins free, and the grid of
``runs/ir-grid.rst``. It took 50 minutes.

Result
------

25 checks passed: lock, size (57,952 cells), structure, design, grid, placement, lvs, rtl, crossings, equiv,
parasitics, electrical (no pin over its slew or load, no unbuffered port), slack (63 items), corners, bench,
macros, coverage (100% of 550 lines and 248 branches), power (85.1 mW at the virus), routing, gatesim (every
run on the synthesized and the final netlist from four start states, BIST included), drc, constrained, clocks
and mutants (27 of 30, 19 of 20 in control). Worst slack, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, bist
     - +18.0
     - +135.3
     - +198.3
     - +46.6
     - +29.9
     - +16.9
   * - shift
     - +171.4
     - +342.1
     - +429.5
     - +46.6
     - +29.9
     - +16.9

Four checks failed::

    ERROR ir           1 of 2 items passed
            pass  drop/VDD: 1.2333 % (at most 2.4), 8.63 mV at clkbuf_leaf_3_clk_core (9.936, 58.05)
            error drop/VSS: power.sources: ['M9', 2.576, 16.98] lies on no wire of VSS
    FAIL  exceptions   fail paths: 1 of 12 exceptions match no path in any mode: set_max_delay at
            constraints/sdb_common.sdc:128
    FAIL  sdc          fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has
            [0, 0] ns against the mean clock arrival at SS), and the same for scan_out and in bist
    FAIL  record       nothing fails under the pending row sdb:record: remove the row

Diagnosis and fixes
-------------------

The floorplan script put feed points on every strap under a pad, but the grid's pattern starts with a VDD
strap at its offset (5.354 um), so the VSS strap at 2.576 um that the west VSS pads expected does not exist.
The script now leaves out points west of the pattern's start.

The bound of 740 ps from ``rst_core_n`` to ``shot_ready`` and ``dens_valid`` had matched a path only through the
consensus term of the old bypass mux. With the bypass built of kit cells and held by ``test_mode``, the reset
reaches those ports only through the asynchronous clear of the port synchronizers, which the timer does not
follow. The bound is gone, and the bench's reset runs (design review R8) check that both ports fall in the
cycle of the reset.

The scan ports' zero delays in the functional and BIST modes needed a ``[[timing.port]]`` entry that states
them. The record row was written by this run.

The flow, rerun with the changed SDC, gave the same DEF and netlist byte for byte, so the checks that passed
here stand for the layout of commit 1657b2e. ``signoff run --only power,ir,exceptions,sdc --record`` on that
layout follows in the run table.

That run passed power (83.2 mW), ir (VDD 1.23% at clkbuf_leaf_19_clk_core, VSS 1.39% at clkbuf_leaf_77_clk_core)
and exceptions. sdc still failed::

    FAIL  sdc          29 of 33 items passed
            fail input_delay/func: scan_in[0], ...: [0, 0] ns against the mean clock arrival at SS (max above 0)

The check wants a budget whose maximum is above zero. A small positive budget for the scan ports, in the SDC
and in the ``[[timing.port]]`` entry, needs a flow run and a whole sign-off run after it, and is open.
