Metal-only changes
==================

A metal-only change reconnects pins of cells that are already placed (spares, tie cells and the cells whose inputs
the change cuts) and routes the touched nets again. No cell is added, removed, resized or moved, fillers included,
so the base layers are reused and only the masks of the rerouted wires change. The scripts here work on any routed
base. The first change, ``sdb_metal1``, writes its reconnections with ``eco/metal1/design.tcl``.

How a change is built
---------------------

The change is a list of reconnections, one ``INSTANCE PIN NET`` a line. A net that does not exist yet is created,
and ``-`` leaves the pin open. ``make metal1`` then runs these steps in ``build/metal1``:

#. ``held.tcl`` lists the cells and nets that the base's database holds from repair, which its DEF does not carry.
#. ``route.tcl`` reads the base's routed DEF and applies the reconnections. Every net that the change does not touch
   becomes special wiring of exactly its own shapes, which the routers treat as fixed. The touched nets lose their
   wires and are routed alone on M2 to M5. The session fails on any violation left by detailed routing, on a
   touched net without wires, on a new shape outside M2 to M5 and V1 to V4, and on any cell that changed.
#. ``splice.py`` puts the touched nets' entries into the base's DEF. Every other line stays as it was.
#. ``database.tcl`` reads the spliced DEF, holds the base's held cells and nets again (and the nets the change
   created), and saves it as the change's post-route stage.
#. The flow's own finish stage writes the DEF, netlist, SPEF, SDC and GDS. Nothing moved, so it places no filler, and
   ``make metal1`` checks that its DEF equals the spliced one byte for byte.

The routing session starts from the DEF, in which the held nets can be made special. It reads the 97 MB DEF in about
a second, and the whole session on the first change took 6 s and 1.3 GB (``make metal1`` at commit af66ad8).

Masks
-----

``make mask-compare`` merges every GDS layer and datatype of the base and of the change and lists those that
differ. It fails on any base layer and on any metal mask outside M2 to M5 and V1 to V4. Layer names come from the
kit's layer table and the router's layer map:

=========================  ==========================================================================
GDS layer                  masks
=========================  ==========================================================================
19, 20, 30 ... 90          M1, M2, M3 ... M9 (datatype 0 drawn, 2 label, 251 pin)
21, 25, 35 ... 85          V1, V2, V3 ... V8
1 to 18, 88, 97 to 235     base layers: well, fin, gate, active, selects, LIG, LISD, V0, VT, outlines
=========================  ==========================================================================

``make mask-compare-fails`` gives it two bad cases of the base's GDS: one inverter moved by a site, which fails on
twelve base layers and M1, and one via onto a cell pin moved 9 nm, whose pad overhangs the pin, which fails on M1.

A via onto a cell pin (``VIA12``) has an M1 pad. A rerouted net gets new vias at its pins, often at other access
points than before, but the pads lie inside the pins, so merged M1 stays as it was. The sign-off's ``frozen`` check
reads M1 from the DEF's wiring, where each such via counts as an M1 change on its net. ``route.tcl`` therefore lists
in ``change/pin_vias.txt`` every via onto a pin that is gone or new at its place, whichever net holds it. Those
nets are the ones that ``frozen.except`` must name. Their count equalled the sign-off's on the change's trial and on
the first change.

Dry run
-------

``make metal-dry-run`` runs the same steps on the 1.5 GHz grade's routed layout. It moves three loads of tie-high
nets and one register file pin to the nearest other tie-high cell (``tests/cases/metal_tie_loads.py``), which leaves
the function as it was. At commit 7ba2222 it rerouted 7 nets in a 6 s route session, and only M2 to M5 and V1 to V4
differed from the grade's GDS.
