First route
===========

The placed design was taken through scan stitching, clock trees, global and detailed routing to the GDS with
``make finish``. Each stage from stitching to fill takes under half a minute on 8 threads, and the GDS merge
one minute. Three runs were needed before the router closed on all but six places.

.. image:: first-route.png
   :width: 600

The picture shows M2 (blue), M3 (green) and M4 (red); the register files have no layout and stay white.

Pins of the register files without access
-----------------------------------------

The first detailed route stopped before routing::

    [ERROR DRT-0073] No access point for g_bank\[1\].g_ram\[0\].u_ram.u_macro/rdata_out[0] (fakeregfile_128x64).
    2017 pins have none ... 2017 pins of blocks lie on no track of their layer

Every register file pin is an M4 square whose lower edge lies on a multiple of 0.048 um from the macro's
origin, so it meets an M4 track only where the macro itself stands on a multiple of the M4 pitch. The south row
stands at y = 0, but the north row stood flush with a die edge of 122.85 um (y = 89.25) and the FIFO pair at
y = 33.48 and 61.48, all off the grid. The floorplan now takes the die height on a 2.16 um grid, where rows and
M4 tracks meet (123.12 um), and stacks the FIFO pair 28.128 um apart, which also clears the wide-metal spacing
between their M4 obstructions.

Pins reached from above
-----------------------

The second route left 2,235 violations after five rounds, 2,214 of them within 0.5 um of a register file's pin
edge::

    Violations left: 1033 Metal Spacing on M4, 310 Lef58EolKeepOut on M4, 310 Short on M4, 262 Lef58SpacingEndOfLine on M4, ...
      35 at ( 175.98 7.21 ) - ( 176.09 8.57 ): pins or wires hemmed in by obstructions or supply wires

The router dropped a via from M5 onto each pin and patched the M4 around it to the layer's minimum area of
0.002 um2. The patch runs into the macro, onto the abstract's own VDD and VSS stripes, which start 0.048 um
inside the pin edge, and against its M4 obstruction: 1,440 of the violations name VDD or VSS, and 622 the
macro. The global route stage now lays an M5 routing blockage 0.15 um either side of each register file's pin
column, so the pins are reached along M4 from the channel. The next route left 7 violations, all between
south-edge pins on M5 and the M5 straps beside them.

Timing on extracted wires
-------------------------

A post-route hold repair was tried when the timer reported -9.3 ps of hold right after ``extract_parasitics``.
That figure was taken on wires without parasitics: the timer reads extracted wires only from a SPEF. With
``write_spef`` and ``read_spef`` the same layout read +10.1 ps setup and +20.7 ps hold, and the repair was
dropped. The route and fill stages now read their own SPEF before reporting.

Results
-------

The last run, on a netlist of 11,602 scan flops in 16 chains (15 of 768 or 769 on ``clk_core``, 76 on
``clk_apb``) and 8 reset synchronizer flops:

=================================  =================  ==================  ================  ================
Stage                              Setup WNS (ps)     TNS (ps)            Hold (ps)         Other
=================================  =================  ==================  ================  ================
Stitch (ideal clocks)              +0.1               0                   +13.2             16 chains
Clock tree, after repair           +13.6              0                   +10.9             286 hold buffers
Global route, before repair        +2.0               0                   +8.1
Global route, after repair         +8.7               0                   +10.3             673 hold buffers
Detailed route, extracted          +10.9              0                   +10.2             6 violations
Fill and final views               +10.9              0                   +10.2             14,931 um2
=================================  =================  ==================  ================  ================

Global routing on M2 to M7 at a 0.3 adjustment left 42 gcell edges over the adjusted capacity, all with free
tracks, so no edge overflows. The demand over the nominal tracks (``make congestion``) is highest in the strip
where the pipes meet the banks and lowest in the bank channels::

    region                                  gcells  H mean  H p95  V mean  V p95  over 70%
    pipe-to-bank strip, middle band           5035     38%    59%     28%    49%        43
    middle band east of the strip            15770     30%    53%     21%    38%        96
    west of the banks                        31164     22%    45%     20%    44%        13
    bank channel mouths (6 um deep)           1491     25%    45%     29%    51%         0
    bank channels                             8307     22%    39%     25%    52%         3

The channel mouths carry no gcell over 70%. The busiest gcell is at the east edge (x 189.8 um), where the
density pins enter on M4.

The clocks, from the extracted final layout with ``make clock-report CLOCK_STAGE=finish``:

=========  ======  ====================  ==================  ==========================
Clock      Sinks   Late insertion (ps)   Early insertion     Late max to early min
=========  ======  ====================  ==================  ==========================
clk_core   11,570  373.5 to 393.7        324.2 to 341.1      69.5 ps, derates included
clk_apb    80      90.9 to 92.2          77.9 to 78.7        14.3 ps
=========  ======  ====================  ==================  ==========================

The ``clk_core`` sinks include the 36 register file clock pins (374 to 392 ps late). Of the 477 tree cells, 79
stand in the strip between x 66 and 96 um. 64 of them are leaf buffers of the 2,222 scan flops placed in the
strip, and must stay near them; the other 15 are upper levels of the tree, which could move out. The tree was
not steered away from the strip.

Scan chains
-----------

``make scan-shift`` shifts 256 random bits beyond each chain's length through all 16 chains at once in
Verilator (cell models from the Liberty functions, our clock gate and register file models), with
``test_mode`` and ``scan_en`` high. On the stitched netlist of an earlier RTL (chains of 810 and 811) and on the
final routed netlist with its hold buffers, every chain gave back its pattern after its length, inverted once per flop: 16 passed, 0 failed. The same run on
a copy with one SI pin tied low (``tests/cases/scan_cut_chain.py``, ``make scan-shift-fails``) fails that chain
alone, 15 passed and 1 failed. No chain ends on a synchronizer's first stage, and the reset synchronizers are in
no chain.

Hold at the fast corner
-----------------------

Reading the final layout with the slow and fast libraries in two corners, on the slow corner's SPEF, hold
missed by 1.7 ps at four register file write data pins, after a 10 ps margin at the slow corner. The register
files have one view for both corners, so their inputs lose more hold margin than the registers' do. Repair now
adds 20 ps of hold uncertainty at the register files' clock pins, which leaves +0.8 ps at the fast corner
(``g_bank[2].g_ram[0].u_ram.u_macro/waddr_in[6]``) and +1.1 ps on the APB write data.

Open
----

- The six router violations between south-edge M5 pins (``apb_prdata``) and the M5 straps: the pin order
  does not keep clear of the straps. The router also names 10 violations it does not count, among cells,
  supplies and blockages (first: Metal Spacing on M5), which ``check_drc`` would list; they were not read.
- Repair runs at the slow corner only. The fast-corner hold above rests on the slow corner's SPEF and on the
  register files' typical view, so it is an estimate with under 2 ps in hand.
- The 15 upper-level tree cells in the pipe-to-bank strip are not moved out.
- The floorplan check's chain walk stops at the first buffer in a chain, and the shift links carry hold buffers
  from the tree stage on. The scan shift run is the check of the chains.
