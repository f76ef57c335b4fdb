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
  the scope ``sdb_tb.dut``, for power and drop analysis in other tools. It also holds the bench's own
  variables, and takes about 480 MB.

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
