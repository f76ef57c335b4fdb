Magway-SDB integration notes
============================

Magway-SDB is hardened as one flat block, top module ``sdb``, with its own power grid up to M9, its own two clock
trees and 18 register files inside. The chip places it as a hard macro, lands bumps on its M9 straps, and connects
the shot bus on the west edge, the density bus on the east edge, and APB, clocks, resets and test pins on the south
edge. Nothing is routed over it, since every layer from M1 to M9 is blocked in its abstract. These notes give what the
chip needs from the block and what the block needs from the chip. The ports' behaviour is given in the interface
specification (Magway-SDB interface), and the design in the specification.

Figures marked *layout* come from the flow run of commit 2147edb (``make finish``, ``make views``,
``make clock-report CLOCK_STAGE=finish``, ``make scan-shift``), before the clock structure of ``clk_core`` and the
ECO stage. Figures marked *signed off* come from the final sign-off run, a clean checkout of commit 778f62c
(``runs/final-signoff.rst``). Figures marked *released* come from the hand-off views of that same routed layout,
the one that release 1.0 (commit fa0602d) holds, written by ``make views port-figures`` at commit 39a9eb9
(``runs/handoff-views.rst``). The port figures under Port budgets are of this kind.

Hand-off views
--------------

``make handoff`` builds release 1.1's layout (release 1.0's rebuilt, with the ECO on it) and its views, and copies
them into ``build/handoff/``, which is never committed. ``make handoff-layout`` does the same for the layout in
``build/flow``, which is release 1.0's. A missing or empty file fails the target.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``sdb.odb``, ``sdb.def``
     - routed database with fill, and its DEF
   * - ``sdb.gds``
     - GDS with the kit's cells merged. The register files have no layout in the kit and stay empty cells.
   * - ``sdb.lef``
     - abstract, every layer blocked over the whole outline, signal pins on the edges, and VDD and VSS pins on every
       M9 strap of their own rail as well as at the outline
   * - ``sdb.v``
     - routed netlist without fill cells, scan inserted
   * - ``sdb_slow.lib``, ``sdb_typical.lib``, ``sdb_fast.lib``
     - timing views of the functional mode at the slow, typical and fast corners
   * - ``sdb_slow.spef``, ``sdb_typical.spef``, ``sdb_fast.spef``
     - parasitics of each corner
   * - ``sdb_MODE_CORNER.sdc``
     - constraints of the ``func``, ``shift`` and ``bist`` modes, as read on the routed layout at each corner
   * - ``sdb_layout.sdc``
     - constraints of the layout flow, with ``scan_en`` and ``test_mode`` free
   * - ``manifest.txt``
     - every file with its size and the commit that it was built from. A working tree that differs from that commit
       is named as modified, with the files that differ.

Each Liberty view, each SPEF and each mode's SDC is written in a session that loads only its own corner. With two
corners loaded, the fast view would take the slow corner's clock-to-output and hide hold misses at the chip level.
The kit's extraction rules hold one process model, so the three SPEF files carry the same wire values. Two
extractions of the same layout differ in the last digit of a few hundred values.

The views, ``make handoff-layout``, the port figures and the reset report read the layout in ``build/flow`` by
default. ``LAYOUT_DIR`` points them at another folder with the same ``route/`` files (``sdb_final.def``, ``.v``,
``.spef``, ``.sdc`` and ``.gds``) and the database ``route/sdb_final.odb``, or the one that ``LAYOUT_ODB`` names, for
example ``make port-figures LAYOUT_DIR=build/eco LAYOUT_ODB=build/eco/finish/sdb.odb`` for the ECO's layout. The views then go into that folder's
``views/``. A copy of the released layout in another folder gave the same views, SDC files, port figures and
reset report byte for byte.

The SDC files are written after the clock tree is built, so every port delay counts from a reference pin in the
block's tree (see Port budgets). That pin differs between corners, which is why each mode has a file for each corner.
The times are in ps and the loads in fF.

Outline and pins
----------------

The outline is 191.214 x 120.96 um (*layout*). Every signal pin is a 0.2 x 0.024 um rectangle on the die edge, placed
by ``flow/pins.py`` in bit order along each edge. On the west and east edges bit 0 is the southernmost pin of its bus,
and on the south edge the pins run west to east in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 9 7 30 14 40

   * - edge
     - layer
     - pins, in order
     - span (um)
     - notes
   * - west
     - M4
     - ``shot_data[0]`` to ``shot_data[127]``, ``shot_valid``, ``shot_ready`` (130)
     - y 2.22 to 118.76
     - 0.432 um pitch. ``shot_data[64:0]`` lie south of the shot FIFO (y 2.22 to 30.20) and the rest north of it
       (y 90.78 to 118.76), since the FIFO register files stand against the edge.
   * - east
     - M4
     - ``dens_data[0]`` to ``dens_data[255]``, ``dens_valid``, ``dens_last``, ``dens_ready`` (259)
     - y 35.68 to 85.26
     - 0.192 to 0.24 um pitch, between the two register file rows
   * - south
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``clk_apb``, ``rst_apb_n``, ``clk_core``,
       ``rst_core_n``, ``apb_paddr[0:11]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0:31]``,
       ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr`` (119)
     - x 8.27 to 76.04
     - at least 0.48 um apart, in the gaps between the block's M5 straps
   * - north
     - 
     - none
     -
     -

The DEF and LEF are what the chip must match.

Clocks
------

Both clocks enter as ports on the south edge and are asynchronous to each other. The block has no generated clock.
``clk_core`` feeds 11 clock gates (one a pipe, one a bank, one for the drain) and the ungated registers, and its tree
also reaches the read and write clocks of the 18 register files. ``test_mode`` opens every gate.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - period, ``func`` and ``bist``
     - period, ``shift``
     - insertion, port to register clock pins (*signed off*)
   * - ``clk_core``
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - 350.8 to 371.7 ps, mean 361.9 ps at SS (late), 166.3 to 179.4 ps at FF (early), 11,572 sinks
   * - ``clk_apb``
     - 10 ns
     - 10 ns
     - 94.1 to 95.4 ps at SS (late), 42.0 to 42.9 ps at FF (early), 82 sinks

The insertion figures include the 5% derates. The skew over every register and register file is 20.9 ps on
``clk_core`` and 1.3 ps on ``clk_apb``, against the tree's bound of 30 ps (``make clock-check``). The chip's tree must
reach ``clk_core`` about 360 ps earlier than its own registers at the slow corner so that the shot and density
buses see a balanced clock (see Port budgets). Both clocks must run during either reset.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low. Each asserts asynchronously in its own domain and is released
through a two-flop reset synchronizer there (``sdb_reset_sync``). The other domain samples it through a two-flop
synchronizer (``sdb_sync``) and clears its end of the register access toggle pair, including the two delay flops of
each ``sdb_toggle_sync``. Clearing that end takes four edges of the other domain's clock: four ``clk_apb`` edges for a
core reset, four ``clk_core`` edges for an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - reset
     - minimum
     - a reset of this domain alone
   * - ``rst_core_n``
     - 40 ns and 4 ``clk_core`` periods
     - ``shot_ready`` and ``dens_valid`` fall at once. The open tile, the FIFO, the pipes and any drain are lost,
       the counters, STATUS and BIST_FAIL are cleared and a running BIST is abandoned. After the release the core
       clears both tile buffers for 128 core cycles (95 ns) before ``shot_ready`` rises. SCRATCH keeps its value. A
       core-backed APB access pending at the reset completes with ``apb_pslverr``.
   * - ``rst_apb_n``
     - 40 ns and 4 ``clk_core`` periods
     - ``apb_pready`` falls at once and an access in progress is abandoned. SCRATCH returns to 0. The core keeps
       running, and shots, tiles, counters and BIST go on.

The minimum is the interface's: at least 40 ns (four ``clk_apb`` periods) and at least four ``clk_core`` periods,
with both clocks running, for either reset alone or both together, in any order. In ``test_mode`` each reset pin
drives its own domain's resets directly, without the synchronizer. The reset pins are timed as asynchronous inputs, bounded by one core period (740 ps) to every register, clock gate and
register file, so the chip needs no timed relation between a reset pin and a clock.

Port budgets
------------

Every port budget is an outside delay, counted from the mean clock arrival at the block's registers, not from the
clock pin. In the SDC this is a ``-reference_pin`` on a register of that clock whose arrival is closest to the mean
at every corner. The chip's part of each path (its register, wires and clock) must fit in the outside delay measured
from that arrival, so the chip's tree must match the block's insertion given under Clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - ports
     - clock
     - outside delay, ``func`` and ``bist``
     - block's part
   * - ``shot_data``, ``shot_valid`` in, ``shot_ready`` out
     - ``clk_core``
     - 300 ps (min 0)
     - 418.7 ps, pin to input register or output register to pin
   * - ``dens_ready`` in, ``dens_data``, ``dens_valid``, ``dens_last`` out
     - ``clk_core``
     - 330 ps (min 0)
     - 388.7 ps
   * - ``apb_*``
     - ``clk_apb``
     - 5 ns (min 0)
     - 4,978 ps
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``clk_core``
     - 300 ps (min 0)
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_apb``
     - 5 ns (min 0)
     -
   * - every port in ``shift``
     - its chain's clock
     - 3 ns (min 0)
     - 6,978 ps
   * - ``rst_core_n``, ``rst_apb_n``, ``test_mode``, ``scan_en``
     -
     - not budgeted
     - asynchronous or static

Each budget assumes a BUFx4 driver and a 4 fF load at the pin, which the mode SDC files set. The Liberty views leave
the driver out, so the chip's own driver counts once. The hold side of every budget is 0 ps, so the chip's data must
not change before the clock edge reaches the block's registers.

``make port-figures`` reads each bus's worst bit from the three views, at an ideal edge on the clock and data
pins and the budgets' 4 fF on the outputs, and writes ``views/port_figures.rpt`` beside them. Setup and hold count
against the edge at the block's clock pin, and a clock-to-output runs from that edge to the output pin. The times
are the views' own, without the 5% derates (see Timing views and corners). On the released layout it gave
(*released*, ps):

.. list-table:: Inputs, worst bit
   :header-rows: 1
   :widths: 22 12 11 11 11 11 11 11

   * - port
     - clock
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - ``shot_data``
     - ``clk_core``
     - -75.3
     - 215.8
     - -68.1
     - 164.0
     - -62.2
     - 130.5
   * - ``shot_valid``
     - ``clk_core``
     - -118.0
     - 222.8
     - -91.4
     - 165.8
     - -75.1
     - 130.1
   * - ``dens_ready``
     - ``clk_core``
     - -10.3
     - 224.0
     - -14.9
     - 165.4
     - -12.0
     - 130.9
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - ``clk_apb``
     - 516.1
     - 5.3
     - 342.5
     - 9.1
     - 245.6
     - 7.5

On release 1.1's ECO layout (``make port-figures LAYOUT_DIR=build/eco`` at commit c4cd1cf, on the ECO of commit
330f2e3) the slow view gives ``clk_core`` insertion of 315.6 to 355.6 ps and clock-to-output of 553.3 to 631.7 ps on
``shot_ready``, 462.2 to 582.3 ps on ``dens_data`` and 548.8 to 589.6 ps on ``dens_valid``, within a few ps of the
figures below, which are release 1.0's.

.. list-table:: Outputs, earliest and latest bit
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - port
     - clock
     - clock-to-output SS
     - clock-to-output TT
     - clock-to-output FF
   * - ``shot_ready``
     - ``clk_core``
     - 558.0 to 630.8
     - 392.8 to 436.3
     - 294.7 to 327.2
   * - ``dens_data``
     - ``clk_core``
     - 461.5 to 581.6
     - 325.2 to 398.9
     - 246.5 to 294.8
   * - ``dens_valid``
     - ``clk_core``
     - 548.1 to 588.9
     - 386.2 to 410.6
     - 291.7 to 312.9
   * - ``dens_last``
     - ``clk_core``
     - 485.5 to 582.7
     - 343.6 to 408.2
     - 260.8 to 308.5
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``clk_apb``
     - 215.3 to 359.0
     - 145.7 to 240.1
     - 106.0 to 174.6

The insertion from each clock pin to the registers' rising edge is 315.0 to 345.7 ps for ``clk_core`` and 69.5 to
74.5 ps for ``clk_apb`` in the slow view, 224.2 to 246.8 and 49.5 to 53.0 ps in the typical one, and 171.7 to 190.4
and 37.8 to 40.7 ps in the fast one. The negative setup and the long hold of the shot bus follow from that
insertion. A chip whose tree reaches the block's ``clk_core`` pin at the same time as its own registers would miss
hold on the shot bus, which is why the chip's tree has to allow for the block's insertion. The ECO build gives its
own figures with ``make port-figures LAYOUT_DIR=...``.

Power
-----

The block has two supplies, VDD (0.7 V nominal) and VSS, on M1 and M2 rails, M5, M6 and M7 straps every 5.4 um a
rail, and M8 and M9 straps 1.75 um wide every 50/9 um (5.556 um), alternating between the rails. Each rail has its own
array of 16 um bumps at a 50 um pitch about the die centre, VSS offset by (25, 25) um from VDD, and a bump is kept
only where it lies wholly on the die. That gives 8 bumps a rail on this outline, each over three M9 straps of its
own rail only.

.. list-table:: Bump centres on the outline of 191.214 x 120.96 um (*layout*, ``flow/floorplan.py``)
   :header-rows: 1
   :widths: 12 48 40

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 33.107, 83.107, 133.107, 183.107
     - 47.98, 97.98
   * - VSS
     - 8.107, 58.107, 108.107, 158.107
     - 22.98, 72.98

The bump places move with the outline. ``make power-sources`` copies the feed points of each bump (every 2 um along
each M9 strap under it) into the sign-off's power sources, and CI checks that copy against the floorplan.

IR drop
-------

The specification limits the static drop to 3% per rail at 1.25 times the virus power, which is 2.4% at the virus
power, because a static drop scales with current. Sign-off measures the block's drop from the M9 feed points under
its bumps to every cell and register file supply pin, with ideal supplies at those points, and holds the block to the
whole limit there. At the chip the drops of the two levels add, so the limit is shared out. We give the block the
drop that it measured, scaled to 1.25 times the virus power, and leave the rest of the 3% to the chip.

.. list-table:: Static drop per rail of 0.7 V at TT (*signed off*)
   :header-rows: 1
   :widths: 28 24 24 24

   * - rail
     - block, at virus power
     - block, at 1.25 times
     - left for the chip at 1.25 times
   * - VDD
     - 1.41% (9.9 mV)
     - 1.77% (12.4 mV)
     - 1.23% (8.6 mV)
   * - VSS
     - 1.39% (9.7 mV)
     - 1.74% (12.2 mV)
     - 1.26% (8.8 mV)

Whatever the chip drops between its supply and these bumps (package, bumps and any top-level metal) must stay within
the last column, with the block at 1.25 times the virus power. A later change to the block's grid or power must keep
its drop within the third column. The worst points are a clock leaf buffer at (9.9, 86.1) um on VDD and a cell at
(0.3, 109.6) um on VSS, both at the west edge. The virus power is 94.86 mW at TT (*signed off*), with each register
file drawing the specification's fixed figure (1.8 mW for a 128x64 and 1.0 mW for a 64x64).

Power of the power-recovery derivative
--------------------------------------

Release 1.4's ``sdb_lp`` has release 1.1's function, outline, pins and grid, and takes release 1.1's place in the
chip. It draws less in every workload but the idle one, at the same period and with the same windows (the
sign-off's power check at TT in func, ``runs/lp-power.rst``):

.. list-table:: Block power by workload, 1.35 GHz, TT (*layout*: release 1.1's ECO layout and the derivative's at
   commit 51f7285)
   :header-rows: 1
   :widths: 28 24 24 24

   * - workload
     - release 1.1
     - ``sdb_lp``
     - ratio
   * - sustained
     - 80.32 mW
     - 69.91 mW
     - 0.870
   * - virus
     - 95.17 mW
     - 85.07 mW
     - 0.894
   * - idle after reset
     - 34.56 mW
     - 34.58 mW
     - 1.001
   * - static drop at the virus power, VDD / VSS
     - 1.41% / 1.39%
     - 1.37% / 1.22%
     -

Four blocks at the sustained workload draw 279.7 mW in place of 321.3 mW. The register files' fixed 31.1 mW is in
every figure, so the idle power stays where it was. The chip's supply plan for release 1.1 covers the derivative.

Scan and test pins
------------------

Every functional flop is a scan flop (ASAP7 ``SDFH``, which has only an inverted output). Only the flops of the two
reset synchronizers stay out of the chains. There are 16 chains, stitched in placement order, and no chain crosses a
clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - chains
     - clock
     - flops each
     - notes
   * - 0 to 14
     - ``clk_core``
     - 768 or 769
     - 5 chains of 768 and 10 of 769 (*layout*, ``build/flow/stitch/chains.rpt``)
   * - 15
     - ``clk_apb``
     - 80
     - the APB slave's registers

Every flop inverts, so a chain of odd length delivers the inverse of what was shifted in. Shift runs with
``test_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz, and a pattern load takes 769 shifts (7.7 us). In
functional use and BIST both pins must be tied to 0. ``make scan-shift`` shifts a random pattern through every chain
of the stitched netlist, and all 16 chains passed (*layout*).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - use
   * - ``test_mode``
     - 1 in scan. Opens every clock gate and hands each reset pin straight to its domain's resets.
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``scan_in[i]``, ``scan_out[i]``
     - chain i, i = 0 to 15. Outside shift they are timed like the functional pins of their clock.

Memory BIST
-----------

BIST is started and read over APB. A write of 1 to BIST_CTRL bit 0 closes the input, waits until every unit is
idle, and runs March C- on all 18 register files in parallel at the core clock, about 800 core cycles. It leaves
every word at zero. A tile that was open when BIST started is lost and flagged.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - address
     - register
     - use
   * - 0x010
     - STATUS
     - [0] core_ready, [1] bist_busy, [2] bist_done, [3] bist_fail, [4] tile_lost
   * - 0x014
     - BIST_CTRL
     - write bit 0 to start (ignored while bist_busy), reads 0
   * - 0x018
     - BIST_FAIL
     - bit 2b + k for bank b buffer k (bits 15:0), bit 16 for FIFO slot 0, bit 17 for FIFO slot 1

The chip polls STATUS until bist_busy is low and bist_done is set, then reads BIST_FAIL. Two runs of the testbench
show BIST working from APB.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - bench run
     - what it shows
   * - ``+test=bist``
     - a clean BIST ends with bist_done, no fail bit and BIST_FAIL at 0, including a start during traffic, a second
       start while busy and a start during the post-reset clear
   * - ``+test=bist_fault +ram_fault_64=5:7``
     - with bit 7 of word 5 stuck in each FIFO register file model, BIST ends with bist_fail and BIST_FAIL at
       0x0003_0000. The bank models take ``+ram_fault_128=A:B`` in the same way and plant bit B of word A in every
       128x64 model, which gives bist_fail and BIST_FAIL at 0x0000_ffff (a case that neither run checks)

The sign-off's gatesim check runs every bench run, both BIST runs among them, on the synthesized netlist and on the
final routed netlist, from three random start states and from all ones. The sign-off run that ran them is named in
the README's targets table.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - corner
     - use
   * - ``sdb_slow.lib``
     - SS, 0.63 V, 100 C
     - setup, functional mode
   * - ``sdb_typical.lib``
     - TT, 0.7 V, 25 C
     - typical timing, functional mode, at the corner that sign-off also times
   * - ``sdb_fast.lib``
     - FF, 0.77 V, 0 C
     - hold, functional mode

Sign-off times the block in every mode at SS, TT and FF with 5% derates on cells and nets. The hand-off views cover
the functional mode at the same three corners, from the kit's libraries of each corner and its one set of extraction
rules, as sign-off reads them. The ``bist`` mode uses the same port budgets as ``func``, and ``shift`` runs at 10 ns.
The views leave out the exceptions that end on a list of pins (the reset pins' bounds), so they may be tighter than
the block on the reset pins.

Note that the views hold no timing derate. The model writer leaves out the SDC's derates, so every arc is the
block's nominal time at its corner. We compared the typical view with the sign-off's TT timing of the same layout
(``runs/handoff-views.rst``). At the sign-off's clock-pin slew and port driver, the view's clock-to-output is 9 to
23 ps shorter than the sign-off's late arrival at the outputs and 4 to 23 ps later than its early one. With 5%
added to the late and taken off the early arcs, the two agree within 5 ps on every ``clk_core`` output and within
7 ps on the APB outputs. The chip must therefore apply the same 5% derates to the block's arcs at every corner. The
setup and hold arcs of the inputs are checks, which a derate on cell delays does not reach. In the block's own
timing at TT the derates take 29 ps off the shot bus's worst setup slack, so a chip that closes against the views
with less than that margin on the shot and density buses must time the block flat.

The register files have only a typical view (0.7 V, 25 C), which sign-off and the views use at every corner with
twice the cells' derate (10%) in sign-off. Every figure that rests on them is an estimate: the bank read paths and the
register file clock pins in the three timing views, the register files' part of the power, and so of the drop, and
the BIST run, whose faults come from the register files' simulation models. Before tape-out the views of the real
memories replace these, and the block must be timed and analysed again.

Register file margin
--------------------

Both grades' worst setup paths at SS include a bank read from a register file. The typical view gives 218 ps of
clock-to-output on every read pin and 50 ps of setup on every input, and sign-off derates the clock-to-output late
by 10%. ``make register-file-margin`` (``make fast-register-file-margin`` for the grade) gives the margin that a
real SS model can be set against. It times setup at SS in ``func`` and ``bist`` on the routed layout with the
sign-off's own SS extraction, scales the register files' late clock-to-output in steps of 0.05 on top of the 10%,
then their setup times alone, and reports the largest step at which setup still passes. At step 1.00 its worst
slack is the sign-off's: +18.0 ps against +18.1 ps at 1.35 GHz, and +23.8 ps against +23.8 ps at 1.5 GHz.

.. list-table:: Register file margin at SS, ``make register-file-margin`` at commit 6ea3d89 on release 1.0's layout
   and release 1.2's grade (``runs/register-file-margin.rst``)
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - 1.35 GHz (release 1.0)
     - 1.5 GHz grade
   * - clock-to-output: largest step met, worst slack
     - 1.05, +9.3 ps
     - 1.10, +1.5 ps
   * - next step, worst slack
     - 1.10, -2.7 ps
     - 1.15, -10.5 ps
   * - worst path at both steps
     - bank 4's read, ``g_bank[4].g_ram[0]`` to ``s2_sum[61]``
     - bank 1's read, ``g_bank[1].g_ram[1]`` to ``s2_sum[60]``
   * - late clock-to-output at which setup fails
     - about 261 ps
     - about 265 ps
   * - setup in ``func``: largest step met, next step
     - 2.25 (+0.2 ps), 2.30 (-2.3 ps), at the shot FIFO's ``wen_in``
     - 2.30 (+1.7 ps), 2.35 (-0.8 ps), at bank 4's ``waddr_in``
   * - setup in ``bist``
     - met up to 3.00
     - met up to 3.00

The clock-to-output steps are the same in ``func`` and ``bist``. A real SS view would be signed off with the cells'
5% derate, so the block meets setup with it if its clock-to-output at the bank's read pins is at most about 249 ps
for the 1.35 GHz grade and 253 ps for the 1.5 GHz grade (1.14 and 1.16 times the typical view's), and its setup
time at most about 113 and 117 ps. These are estimates with the layout tool's timer, and a slower output edge of the
real memory would take some more. The hold side and the TT and FF corners were not scaled.

Virus vectors
-------------

The virus is the bench's run ``+test=virus``, the hardest load that the shot port allows. Both pipes take a
full window in every cycle, the two windows together reach all eight banks, and the shot forms alternate so
that the area units flip as many register bits as they can from one shot to the next. A tile drains
throughout with ``dens_ready`` high. The sign-off's power and drop figures are taken over its power window,
from the first drained beat to the last accepted one.

``make virus-vectors`` runs the virus on the final netlist (``build/flow/route/sdb_final.v``) in Verilator,
with cell models built from the kit's Liberty files and no delays, and writes two files into
``build/virus-vectors/``:

- ``sdb_virus_ports.txt``, the stimulus at the ports for the whole run, from power-on reset to the last
  counter read, in the text format below.
- ``sdb_virus_window.vcd``, the value changes over the power window alone of every net of ``sdb``, under
  the scope ``sdb_tb.dut``, for power and drop analysis in other tools. It holds the design's 808,256
  variables and nothing of the bench, and the run fails if a variable lies outside that scope. On the
  released layout it takes 475 MB (``make virus-vectors`` at commit 210cbfb). Nearly all of that is the
  design's own activity, since the bench's 109 variables took 0.4 MB of the earlier dump.

The run must pass the bench's own checks on the netlist, and the window that it prints must equal the one in
``signoff/sdb_virus.toml``, or no file is written. Neither file is committed, since both follow from the
layout.

Text format
~~~~~~~~~~~

Lines that begin with ``#`` are comments. Every other line is one rising clock edge, in time order, and the
first field tells the clock. Fields are separated by single spaces. A time is in ns, with three decimals,
counted from the start of the run. Single bits are ``0`` or ``1`` and buses are in hexadecimal, most
significant digit first.

Each field holds the value that the edge samples: inputs as the bench drove them before the edge, and outputs
as they stood before it. A tester can therefore drive the inputs of a line in the cycle before its edge and
compare the outputs of the same line just before that edge.

.. list-table:: Core clock lines, ``C``
   :header-rows: 1
   :widths: 8 22 70

   * - field
     - signal
     - notes
   * - 2
     - time
     - edge of ``clk_core``, period 0.7407 ns
   * - 3
     - ``rst_core_n``
     - level at the edge
   * - 4
     - ``shot_valid``
     -
   * - 5
     - ``shot_data``
     - 32 hex digits, slot 1 in the upper 16
   * - 6
     - ``dens_ready``
     -
   * - 7
     - ``shot_ready``
     - output, for comparison
   * - 8
     - ``dens_valid``
     - output, for comparison

.. list-table:: APB clock lines, ``A``
   :header-rows: 1
   :widths: 8 22 70

   * - field
     - signal
     - notes
   * - 2
     - time
     - edge of ``clk_apb``, period 10 ns, first edge at 3.3 ns
   * - 3
     - ``rst_apb_n``
     - level at the edge
   * - 4 to 6
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     -
   * - 7
     - ``apb_paddr``
     - 3 hex digits
   * - 8
     - ``apb_pwdata``
     - 8 hex digits
   * - 9
     - ``apb_pready``
     - output, for comparison
   * - 10
     - ``apb_prdata``
     - output, 8 hex digits, for comparison

The last line, ``W start end``, gives the power window in ns.

Both resets are asserted at time 0 and released between edges, because they are asynchronous to both clocks:
``rst_apb_n`` 1.7 ns after the eighth APB edge and ``rst_core_n`` 2.9 ns after the ninth. The reset fields
show the level that each edge sees. ``test_mode``, ``scan_en`` and ``scan_in`` stay at 0 for the whole run
and are not listed. The APB traffic of the virus is the four counter reads at its end, which also check that
every shot was taken and every tile drained.

The first three core lines of the power window, from the layout of commit 2147edb::

    C 391.830 1 1 002f4bf40a730081002e0ab00cf21471 1 1 1
    C 392.570 1 1 00237c000cd93be500282bfc0fe82015 1 1 1
    C 393.310 1 1 002f4bf7ca7c0081002e0ab3ccfd1471 1 1 1

The 1.5 GHz grade
-----------------

The 1.5 GHz grade (release 1.2) drops into the same place: its outline, ports, pin places and pin order equal release
1.0's, and the sign-off's ``frozen`` check holds it to them. The chip clocks ``clk_core`` at 666.6 ps and keeps every
port budget in picoseconds. ``make fast-handoff`` writes the grade's hand-off folder ``build/handoff-fast/`` with the
same files as above, built from its own layout: the Liberty views and SPEF at SS, TT and FF, and each mode's SDC at
each corner with ``clk_core`` at 666.6 ps. ``make fast-port-figures`` reads the port figures from its views, ``make
fast-virus-vectors`` writes its virus vectors at 666.6 ps over its own power window (``signoff/sdb_fast_virus.toml``,
361.971 to 1213.785 ns), and ``make fast-ir-map`` its drop map with the worst instances.

The grade draws more: 103.62 mW on the virus against 94.86 mW, with a static drop of 1.62% on VDD and 1.60% on VSS
from the same bumps (``runs/fast-signoff.rst``). Its clock insertion at SS is 352.5 to 378.0 ps on ``clk_core``,
close to release 1.0's. The reset reaches ``dens_valid`` in 305.5 ps and ``shot_ready`` in 264.0 ps at SS, within one
period less each port's output budget, so a receiver that samples the flags one cycle after the reset sees them low.

Spare cells and metal changes
-----------------------------

The spare-cell base of release 1.3 (``sdb_spare``) takes the 1.5 GHz grade's place, outline, pins and budgets, and
draws 104.04 mW on the virus with a static drop of 1.56% on VDD and 1.68% on VSS (``runs/spare-plan.rst``). ``make
spare-handoff`` writes its hand-off folder ``build/handoff-spare/`` with the same files as the grade's. Its ID reads
0x5344_4201, and bits 7:0 are a metal revision, which the chip's software can read to tell metal changes apart.

A metal change keeps every cell and the base layers, so the chip's masks change on M2 to M5 and V1 to V4 alone, and
the block's outline, pins, LEF and clock tree stay as they are. The first one, ``sdb_metal1``, reads ID 0x5344_4202
and adds STATUS bit 6 (``saturated``, see the interface). ``make metal1-handoff`` writes ``build/handoff-metal1/``
with the same files from the change's layout and ``masks.txt``, the list of masks that differ from the base's GDS
(``make mask-compare``), for the mask order. Its timing views were read with ``scripts/port_figures.py`` beside the base's: the
setup of ``apb_pwrite`` at SS grows from 221.1 to 243.4 ps (148.8 to 154.8 ps at TT), because the ID's read gates
took new inputs, and the other port figures move by 0.5 ps or less, all far within the APB's 5 ns.

Sign-off record
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - where it stands
   * - final sign-off run
     - The run name and commit are in the README's targets table, and the run record is under ``runs/``.
   * - figures in these notes
     - marked *layout* (commit 2147edb), *signed off* (commit 778f62c) or *released* (views of the layout of
       commit 778f62c, written at commit 39a9eb9), as the opening section says
