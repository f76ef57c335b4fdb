Post-route ECO stage
====================

The flow last repaired timing on the global route's wires, with a 20 ps hold margin. The detailed route then
took some of that margin back: on the flow's own timer, fast-corner hold fell to +17.2 ps at a register file's
``wen_in``, and sign-off read +15.0 ps at FF in every mode on the same layout. The new ECO stage
(``flow/eco.tcl``, between ``drt`` and ``finish``) repairs what is left on the detailed route's extracted wires,
read once for each corner, and routes only what it changed.

What the stage does
-------------------

It reports setup, hold, slew and load at both corners, runs ``repair_design`` and the flow's timing repair with
the same 20 ps hold margin, and keeps every placed cell where it stands (no cell moves, no new placement of the
die). New and resized cells are then legalized with all other cells locked. Each net whose pins changed loses
its detailed wires and is routed again incrementally. The stage extracts again and writes ``eco/changes.rpt``,
``eco/before.rpt`` and ``eco/after.rpt``. When the repair changes nothing, it says so and the stage's database
is a copy of the detailed route's. That case was tried once on a scratch copy with a hold margin of 0, and the
copy matched the detailed route's database byte for byte.

On the netlist of commit 2147edb the stage changed this:

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - hold buffers inserted (BUFx2)
     - 1,236
   * - cells resized
     - 178
   * - cells removed
     - 0
   * - cells with a pin on a new net (loads of the new buffers)
     - 1,320
   * - nets routed again
     - 7,062

Of the 54 ends under the margin at FF before the stage, all but three were scan links (``SI`` pins) into bank
queue, pipe and drain registers, which the layout SDC times with ``scan_en`` free. Cell area went from 15,238 to 15,333 um2 (66% utilization). The route
ended with 0 violations after six iterations, from 812 at its first pass. The 10 uncounted M5 spacings at the
register file pin columns are the same as before the stage. The stage takes about 50 s. In the flow's timer it
moved setup at SS from +11.8 to +11.9 ps and hold at FF from +17.2 to +19.4 ps.

Nothing read on the paths belonged to an earlier stage. The worst hold ends before the stage were the register
file write enable and scan links between gated branches, which the detailed route moves, as the comment in
``flow/repair.tcl`` says.

Sign-off
--------

Both runs were ``signoff run signoff/sdb.toml --only slack,electrical``. The first ran on the layout of commit
2147edb (``build/so-base``) and the second on the layout of commit fe63807, which adds the stage
(``build/so-eco``). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func, before
     - +17.7
     - +197.0
     - +49.1
     - +15.0
   * - func, after
     - +17.8
     - +196.8
     - +54.5
     - +18.0
   * - bist, before
     - +17.7
     - +197.0
     - +49.1
     - +15.0
   * - bist, after
     - +17.8
     - +196.8
     - +54.5
     - +18.0
   * - shift, before
     - +145.1
     - +421.1
     - +49.1
     - +15.0
   * - shift, after
     - +144.8
     - +420.9
     - +54.5
     - +18.0

The report lines behind the FF hold and SS setup figures:

.. code-block:: text

   before  hold/func/FF  0.014964 ns (at least 0), u_mbist.fifo_wr_en$_SDFF_PP0_/QN to g_fifo_ram[1].u_ram.u_macro/wen_in
   after   hold/func/FF  0.017978 ns (at least 0), g_pipe[1].u_pipe.u_pack.out_data[77]$_DFF_P_/QN to
           g_bank[1].u_bank.g_queue[1].entry_data[140]$_DFFE_PP_/SI
   after   setup/func/SS 0.017769 ns (at least 0), g_pipe[0].u_pipe.u_area.over_width[91]$_DFF_P_/QN to
           g_pipe[0].u_pipe.u_area.low_difference[107]$_DFF_P_/D

Both runs passed slack (63 of 63 items) and electrical (19 of 19). On the layout with the stage, ``make
flow-gate`` (0 markers, +11.9 ps setup, +19.4 ps hold, no unrouted net), ``make equiv`` (proved in 30 s),
``make check-floorplan-routed`` and ``make clock-check`` (clk_core skew 18.5 ps) passed.

Not checked
-----------

No whole sign-off ran on this layout, so drc, antenna, routing, power, ir, the netlist bench runs and the rest
are unchecked after the stage. A second clean build of commit 3df6113 into another folder gave the same DEF,
byte for byte, at every stage from placement to the final layout, the ECO's included. The global route's overflow after its incremental pass is not given in
the log (10 before its own reroute pass). Figures that touch the register files are estimates, since their
views are typical only.
