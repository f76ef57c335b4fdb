Pins between the straps
=======================

The south edge carries 119 M5 pins (test, clocks, resets and APB) west of the bank field. The first route
spread them evenly, and six of them came to stand right under an M5 VDD strap of the core grid, whose end
is 0.05 um above the pin. The router left those six as Metal Spacing on M5::

    violation type: Metal Spacing
        srcs: net:apb_prdata[7] net:VDD
        bbox = (60.8640, 0.2000) - (60.8880, 0.2520) on Layer M5

The pin placement now reads the width, pitch and offset of the core grid's M5 straps from the grid script
and keeps every south pin 0.096 um or more, edge to edge, from each strap position (power and ground every
half pitch, 2.7 um). The pins are spread evenly over the gaps that are left. In the routed layout the
nearest south pin is 0.12 um from a strap. The pin order and edges are unchanged.

Results
-------

Both runs took the same netlist (57,924 cells, 11,602 scan flops in 16 chains) through ``make finish`` on
8 threads. The new run took 3 minutes.

================================  ===================  ===================
Figure                            First route          Pins between straps
================================  ===================  ===================
Router violations (counted)       6 (Metal Spacing M5)  0
Violations not counted            10                    10
Setup WNS after routing (ps)      +10.9                 +12.2
Hold after routing (ps)           +10.2                 +14.1
Hold buffers (tree, route)        286, 673              292, 673
Gcell edges over 0.3 adjustment   42                    30, all with free tracks
Design area (um2)                 14,931                14,940
================================  ===================  ===================

The routed layout passes the floorplan check (``make check-floorplan-routed``), with 15 chains of 768 or
769 flops on ``clk_core`` and one of 76 on ``clk_apb``, each from its ``scan_in`` port to its ``scan_out``
port through the hold buffers.

Violations the router does not count
------------------------------------

The router names 10 violations among cells, supplies and blockages that it leaves out of its count.
``drt::check_drc`` on the routed database lists them, the same ten in both runs (16 on the first route's
database, with the six above). All ten are Metal Spacing on M5 between a VSS strap of
the register files' grid and the M5 routing blockage that the global route stage lays over each register
file's pin column. There is one for each register file standing MY, whose pin column is on its east edge:
the eight buffer 0 macros of the banks (at x 92.19, 118.92, 145.65 and 172.38 um, north and south row) and
the two FIFO macros (x 8.17 um). The gap is 0.018 um wide and runs the macro's full height. The macros
standing R0 have their pins on the west edge, away from the strap, and show none.

A routing blockage is not drawn on a mask layer, and the merged GDS holds no M5 shape inside the blockage of
the bank 4 buffer 0 macro, so these ten are no spacing fault of the metal. They do
say that the last VSS strap over each MY register file ends up 0.018 um short of the blockage edge, and a
check that reads blockages as metal would flag them.
