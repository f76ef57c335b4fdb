Hold at both corners, shift paths and port buffers
==================================================

After the first whole run, the flow timed the slow corner only, in the functional mode only, and buffered no
port. Sign-off then found a fast-corner hold miss of 0.5 ps at a register file input, 12 shift-mode hold misses
from ``scan_in`` (-72 ps at SS), 176 ports meeting logic with no buffer, and scan ports with no delay in the
functional and BIST modes. The runs below each ended in ``signoff run --only slack,electrical,constrained``.

Changes
-------

Scan port delays. In the functional and BIST modes ``scan_in`` and ``scan_out`` get a 0 ns outside delay on the
clock of their chain (``clk_core`` for chains 0 to 14, ``clk_apb`` for chain 15). The chains hold still there,
but the scan flops' SI pins are still timed, and ``scan_in[15]`` to ``scratch[9]/SI`` read -17 ps of hold at SS.
The 0 ns edge equals the shift mode's, so one repair serves both.

One layout SDC. ``constraints/sdb_flow.sdc`` is the functional timing with ``scan_en`` and ``test_mode`` left
free, and every layout stage reads it, so hold repair sees the shift paths. Sign-off's modes still hold the test
pins by case analysis. Shift hold went from -72 ps to +34.9 ps at SS.

Two corners. The stages that time read the SS and FF views, with the register files' one view in both, and
repair hold at both. This replaced the 20 ps of extra hold uncertainty at the register file clocks. With a 10 ps
hold margin, sign-off read +3.5 ps at FF: the worst path (a pipe address register into a bank's ``s1_data``
scan input) was +14.4 ps at global route and +3.4 ps after detailed routing, where the arrivals of two gated
clock branches moved apart. A 20 ps margin gave +14.8 ps, for about 1,200 more hold buffers (0.7% of cell area)
and 2.6 ps of setup.

Port buffers. ``buffer_ports`` runs after global placement, ahead of ``repair_design``, and adds 160 input and
293 output buffers. The scan pins get ``insert_buffer`` once the chains are stitched. Clock ports keep the
trees' root buffers.

Result
------

Sign-off on the layout of commit 1ad7948, worst slack in ps:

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
     - +18.2
     - +149.3
     - +203.9
     - +34.9
     - +25.0
     - +14.8
   * - shift
     - +169.4
     - +348.6
     - +441.5
     - +34.9
     - +25.0
     - +14.8

electrical passed with no unbuffered port and constrained passed all 26 items. The flow's own figures were
+14.1 ps setup and +15.2 ps hold on the same layout. Figures that touch the register files are estimates, since
their views are typical only.
