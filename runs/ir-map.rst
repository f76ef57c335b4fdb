Drop map of the routed layout at the virus power
================================================

We ran ``signoff run signoff/sdb.toml --only power,ir --out build/so-ir -j 4`` on the routed layout that
``make finish`` builds at commit 2147edb (DEF checksum 286582a1...). Both checks passed, at 84.84 mW::

    PASS  ir           2 of 2 items passed, 964 s
            pass  drop/VDD: 1.2191 % (at most 2.4), 8.53 mV at clkbuf_leaf_4_clk_core (9.936, 58.05)
            pass  drop/VSS: 1.4267 % (at most 2.4), 9.99 mV at clkbuf_5_5__f_clk_core (147.69, 118.8)

``make ir-map`` then read the sign-off's voltage at every supply pin (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) and its power of every instance (``power/instances.tsv``, plus the register files'
fixed 1.8 and 1.0 mW). It solves nothing itself, so its worst pin is the sign-off's worst pin, and it fails if the
two differ by more than 0.01 mV or if the run was made on another DEF. The instance powers add up to the
sign-off's 84.84 mW. ``ir-map.png`` is the map, and ``ir-map-worst.rpt`` is the whole report with the 20 worst
instances of each rail. Both were written by ``flow/ir_map.py`` from that run.

.. image:: ir-map.png

Results
-------

The specification's limit is 3% of 0.70 V per rail at 1.25 times the virus power. We did not run the analysis
again at 1.25 times the current. The figure below is 1.25 times the drop at the virus power, since a static
resistive solve with fixed cell currents is linear in the current.

=====  ==========  ======  ============  ======================  =====  ========
rail   worst drop  %       sign-off      at 1.25 x virus power   limit  margin
=====  ==========  ======  ============  ======================  =====  ========
VDD    8.53 mV     1.219%  8.53 mV       10.67 mV, 1.524%        3%     1.48%
VSS    9.99 mV     1.427%  9.99 mV       12.48 mV, 1.783%        3%     1.22%
=====  ==========  ======  ============  ======================  =====  ========

The worst instances of each rail, from the report::

    VDD  instance                    cell                 pin x um  pin y um  drop mV  %      power uW
         clkbuf_leaf_4_clk_core      BUFx12_ASAP7_75t_R      9.936    58.050     8.53  1.219      23.7
         clkbuf_leaf_21_clk_core     BUFx12_ASAP7_75t_R      9.936    86.130     8.39  1.198      23.7
         clkbuf_leaf_24__012778_     BUFx12_ASAP7_75t_R    177.606     7.830     6.76  0.965      16.5
         clkbuf_leaf_1__012779_      BUFx12_ASAP7_75t_R    150.390    13.770     6.72  0.960      16.3
         rebuffer5631                INVx2_ASAP7_75t_L     122.796     5.130     6.44  0.919       4.4

    VSS  clkbuf_5_5__f_clk_core      BUFx12_ASAP7_75t_R    147.690   118.800     9.99  1.427      25.1
         clkbuf_leaf_60_clk_core     BUFx12_ASAP7_75t_R    147.852   118.800     9.77  1.396      23.7
         clkbuf_leaf_68_clk_core     BUFx12_ASAP7_75t_R    181.278   119.340     9.56  1.365      23.6
         clkbuf_leaf_66_clk_core     BUFx12_ASAP7_75t_R    174.420   119.340     9.02  1.289      23.6
         clkbuf_leaf_77_clk_core     BUFx12_ASAP7_75t_R    181.278    31.860     8.27  1.181      23.6

The flow's early estimate on the placed layout of the same commit (``make ir``, a quarter of the clock on
every net, 69.8 mW) gave 6.01 mV on VDD and 7.09 mV on VSS, 0.95% and 1.13% of the slow corner's 0.63 V.

Hot spots
---------

Each rail's drop rises towards the die edge that lies farthest from its pad rows. The VDD pads stand at y 48.0 and
98.0 um, so the south edge is 48 um from the nearest VDD row, and the VDD hot spots lie at the south ends of the
bank 5, 6 and 7 channels (y 5 to 14 um). The VSS pads stand at y 23.0 and 73.0 um, and the VSS hot spots lie at the
north ends of the bank 1, 2 and 3 channels (y 118 to 120 um), against the top edge. The worst VDD pins of all sit on
the FIFO's east wall (x 9.9 um), where the FIFO register files fill the die edge to the west and the nearest VDD
pads stand about 23 um east, at x 33.1 um. Clock buffers head both lists (7 of the 20 worst on VDD and 14 of 20 on
VSS), because the BUFx12 clock buffers draw more than any other standard cell (a leaf buffer about 24 uW), and the
tree builder often places two of them side by side on one rail.

The specification expects the virus current to gather where the area arrays meet the banks, the strip x 66.3 to
96.3 um of the middle band on this outline. The hot spots are not there. The strip's worst pin drops 3.76 mV on
VDD and 4.08 mV on VSS, under half of each rail's worst, and its mean (1.57 and 2.12 mV) is below the die's
(2.67 and 2.84 mV). It lies directly under the VDD pads at x 83.1 um and between the VSS pads at x 58.1 and
108.1 um, and its M5 and M7 straps are at half pitch.

What keeps the drop down is in the grid (the specification, section Power grid and IR, and ``flow/pdn.tcl``):

* M8 and M9 straps 1.75 um wide every 50/9 um a rail, three of a pad's own rail under every pad, fed every 2 um.
* An M5 strap of each rail at both walls of every bank channel, which carries the current of the buffers at the
  channel's far end. The run record Static drop at the virus power (section Grid) measured 19 mV there before
  these straps.
* M5 and M7 straps at half pitch over the strip, and the FIFO pair's grids joined across the gap between them.

The clock-buffer placement does nothing for the drop on this layout. The clock tree step has no keep-out, and
58 of the 410 clock buffers of the middle band stand in the strip (14% of them on 16% of the band's width). The
specification's rule that keeps clock buffers out of the strip where the tree allows is therefore not applied,
and it names the strip as x 85 to 115 um, which belongs to the earlier, wider outline.

Floorplan picture
-----------------

``floorplan.png`` is the output of ``make floorplan-picture`` on the same layout: cell density in 4 um bins,
the register files named by bank and buffer or FIFO slot, the pipes, the shot input and the drain at the mean
place of their named cells, and the pins by edge.

Not checked
-----------

No run at 1.25 times the current was made, and the router's own grid analysis on the routed layout was not run
against the sign-off. Current density is not judged. Every figure rests on the register files' abstract views
and their fixed power, so all of them are estimates.
