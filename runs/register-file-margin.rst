Register file margin at SS
==========================

The register files have a typical view only. Its clock-to-output is 218 ps on every read pin and its setup time
50 ps on every input, and the SDC gives the register files a late cell derate of 10% and no check derate. Both
grades' worst setup paths at SS include a bank read from a register file, so we measured how much slower the
register files may be before setup fails, as a figure that the chip can set against a real SS model.

``make register-file-margin`` at commit 6ea3d89 ran on release 1.0's routed layout (DEF sha256 149d35c1, as
released, at 740.7 ps) and on the 1.5 GHz grade's layout as ``make fast`` builds release 1.2 (DEF sha256 3e47cb70,
at 666.6 ps, with ``SDB_CORE_PERIOD_PS=666.6`` and the grade's settings). Both layouts came from a checkout that
had built them. For each, ``signoff run --only parasitics`` extracted the SS SPEF, with a copy of
``signoff/sdb.toml`` or ``signoff/sdb_fast.toml`` whose three file paths pointed at that checkout (190 and 172 s,
parasitics 3 of 3). The report times setup at SS in ``func`` and ``bist``, one session a mode, with the SDC of the
mode. It first scales the register files' late clock-to-output by the step on top of the SDC's 1.10, and then their
setup checks by the step alone, in steps of 0.05 until the first failing step past 1.60, at most 3.00.

Base slack
----------

At step 1.00 the session times the constraints as signed off. With the sign-off's extraction it gives the sign-off's
worst slack and path. With the flow's own SPEF (``route/sdb_final.spef``) it reads 4.9 and 5.9 ps lower, still in
a pipe's area unit, while the paths from the register files come within 0.4 ps of those on the sign-off's
extraction.

.. list-table:: Worst setup slack at SS in func and bist, step 1.00 (ps)
   :header-rows: 1

   * - layout
     - sign-off (``runs/signoff.csv``)
     - session, sign-off's SPEF
     - session, flow's SPEF
   * - release 1.0, 740.7 ps
     - +18.1 (record run, commit 778f62c)
     - +18.0
     - +13.2
   * - 1.5 GHz grade, 666.6 ps
     - +23.8 (record run, commit 4bf7570)
     - +23.8
     - +17.9

Clock-to-output
---------------

From step 1.05 the worst path in both grades is a bank read into ``s2_sum``, which loses 12.0 ps a step
(218 x 1.10 x 0.05). The figures are the same in ``func`` and ``bist``::

    release 1.0
    1.00  1.100        18.0      21.3  g_pipe[0].u_pipe.u_area.depth[117]$_DFF_P_/QN -> g_pipe[0].u_pipe.u_area.depth_square_high[111]$_DFF_P_/D
    1.05  1.155         9.3       9.3  g_bank[4].g_ram[0].u_ram.u_macro/rdata_out[48] -> g_bank[4].u_bank.s2_sum[61]$_DFF_P_/D
    1.10  1.210        -2.7      -2.7  g_bank[4].g_ram[0].u_ram.u_macro/rdata_out[48] -> g_bank[4].u_bank.s2_sum[61]$_DFF_P_/D
    1.30  1.430       -50.6     -50.6  g_bank[4].g_ram[0].u_ram.u_macro/rdata_out[48] -> g_bank[4].u_bank.s2_sum[61]$_DFF_P_/D

    1.5 GHz grade
    1.00  1.100        23.8      25.5  g_pipe[1].u_pipe.u_area.over_width[64]$_DFF_P_/QN -> g_pipe[1].u_pipe.u_area.low_difference[78]$_DFF_P_/D
    1.10  1.210         1.5       1.5  g_bank[1].g_ram[1].u_ram.u_macro/rdata_out[48] -> g_bank[1].u_bank.s2_sum[60]$_DFF_P_/D
    1.15  1.265       -10.5     -10.5  g_bank[1].g_ram[1].u_ram.u_macro/rdata_out[48] -> g_bank[1].u_bank.s2_sum[60]$_DFF_P_/D
    1.30  1.430       -46.4     -46.4  g_bank[1].g_ram[1].u_ram.u_macro/rdata_out[48] -> g_bank[1].u_bank.s2_sum[60]$_DFF_P_/D

The columns are the step, the derate set on the register files, the worst slack, the worst slack of a path from a
register file, and the worst path.

Setup
-----

A register file's setup becomes the worst path only from a step of 1.90. In ``func`` it is the shot FIFO's
write enable at 1.35 GHz and a bank's write address from the tile control at 1.5 GHz, each losing 2.5 ps a step.
In ``bist`` the engine's address registers bind last, and setup still holds at 3.00.

Results
-------

.. list-table:: Largest step that meets setup, and the next step (ps)
   :header-rows: 1

   * - layout
     - derated arcs
     - mode
     - largest step met
     - next step
     - worst path at both
   * - release 1.0
     - clock-to-output
     - func, bist
     - 1.05, +9.3
     - 1.10, -2.7
     - ``g_bank[4].g_ram[0].u_ram.u_macro/rdata_out[48]`` to ``g_bank[4].u_bank.s2_sum[61]``
   * - release 1.0
     - setup
     - func
     - 2.25, +0.2
     - 2.30, -2.3
     - ``u_shot_in.beat[99]`` to ``g_fifo_ram[1].u_ram.u_macro/wen_in``
   * - release 1.0
     - setup
     - bist
     - 3.00, +11.6
     - none up to 3.00
     - ``u_mbist.bist_wr_addr[2]`` to ``g_bank[7].g_ram[0].u_ram.u_macro/waddr_in[2]``
   * - 1.5 GHz grade
     - clock-to-output
     - func, bist
     - 1.10, +1.5
     - 1.15, -10.5
     - ``g_bank[1].g_ram[1].u_ram.u_macro/rdata_out[48]`` to ``g_bank[1].u_bank.s2_sum[60]``
   * - 1.5 GHz grade
     - setup
     - func
     - 2.30, +1.7
     - 2.35, -0.8
     - ``u_tile_ctrl.clear_en`` to ``g_bank[4].g_ram[1].u_ram.u_macro/waddr_in[0]``
   * - 1.5 GHz grade
     - setup
     - bist
     - 3.00, +2.7
     - none up to 3.00
     - ``u_mbist.bist_rd_addr[6]`` to ``g_bank[4].g_ram[0].u_ram.u_macro/raddr_in[6]``

Since the slack of the read path falls linearly with the step, setup at SS holds to a step of about 1.089 at
1.35 GHz and 1.106 at 1.5 GHz, a late clock-to-output of about 261 and 265 ps. A real SS view would take the cells'
5% derate, so its clock-to-output must stay within about 249 and 253 ps, 1.14 and 1.16 times the typical view's.
Its setup time must stay within about 113 and 117 ps. With the flow's SPEF the clock-to-output steps are the same,
and the setup steps come two steps lower (2.15 and 2.20 in ``func``, 2.95 and 2.80 in ``bist``).

Not covered
-----------

These are estimates with the layout tool's timer, not sign-off runs with the derates. The register files' output
slew stays the view's, although a slower real memory would also drive a slower edge into the first gate. Hold, the
early arcs, the TT and FF corners and the ``shift`` mode were not scaled. ``make register-file-margin-fails``
fails, as it must, on the release 1.0 layout's SPEF without the ``clk_core`` net
(``clk_core drives a loaded net without parasitics``).
