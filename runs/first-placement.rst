First placement at full size
============================

The first netlist of the whole RTL (two shot pipes) was taken through synthesis, floorplan, macro and pin
placement, taps, power grid, scan swap, global placement, electrical repair and legalization, from a clean
checkout with ``make place ir picture check-floorplan``. Timing is read at the slow corner (SS, 0.63 V, 100 C)
with the functional constraints: 5% derates on cells and nets, 10% on the register files, 22 ps of setup
uncertainty, ideal clocks, and the clock gates and SDFH scan flops in the netlist.

.. image:: first-placement.png
   :width: 600

Outline
-------

The outline follows from the netlist, not from the plan's sketch of 210 x 131 um. Synthesis gave 9,128 um2 of
cells; swapping the 12,237 flops for their scan twins adds 892 um2, and the 18 register files take 4,962 um2.
At 62% and 1.6:1 that is a die of 196.7 x 122.9 um, 6% smaller in area than the sketch, because the cells came
to 9,128 um2 rather than the 12,000 um2 estimated. The four bank pairs still fit with 10.01 um channels, and
the bank field starts at x = 89.8 um. The 8 bumps a rail of the bump rule all lie inside this die.

====================================  ==================
Figure                                Value
====================================  ==================
Synthesized cells (registers)         63,170 (12,245)
Placed instances with taps            71,662
Die                                   196.722 x 122.850 um
Utilization at the floorplan          62.0%
Utilization after taps and repair     64% (15,403 um2)
Setup WNS / TNS, ideal clocks         -25.8 ps / -47.4 ps
Hold, ideal clocks                    +15.5 ps
Global route                          12 gcell edges over the adjusted capacity, all with free tracks
====================================  ==================

Cell density by region (design review R5), from ``scripts/check_floorplan.py``::

    note  west of the banks: 5884 um2 of cells in 10564 um2, 56%
    note  middle band: 3333 um2 of cells in 5950 um2, 56%
    note  bank channels: 1224 um2 of cells in 2691 um2, 45%

The channels are not crowded at 45%. The few congested gcells lie at x 95 to 104 um, y 57 to 64 um, where the
crossbar enters the middle band at the pipe-to-bank boundary, as the plan expected.

Worst paths
-----------

Six endpoints miss, all on ideal clocks and before any timing repair::

    -25.8  g_pipe[0].u_pipe.u_area.over_height_square[247] -> g_pipe[0].u_pipe.u_area.out_cells[237]
    -14.7  g_pipe[1].u_pipe.u_area.depth_square[199]      -> g_pipe[1].u_pipe.u_area.out_cells[175]
     -3.5  g_pipe[1].u_pipe.u_area.depth_square[172]      -> g_pipe[1].u_pipe.u_area.out_cells[159]
     -2.1  u_shot_in.g_reader[0].u_queue.out_data[47]     -> g_pipe[0].u_pipe.u_decode.out_cut_line[10]
     -0.8  g_pipe[0].u_pipe.u_area.row_near[34]           -> g_pipe[0].u_pipe.u_area.over_width[109]
     -0.4  u_shot_in.g_reader[1].u_queue.out_data[44]     -> g_pipe[1].u_pipe.u_decode.out_cut_line[10]
      4.0  g_bank[3].g_ram[0].u_ram.u_macro               -> g_bank[3].u_bank.s2_sum[45]

The worst is the area unit's last stage, the sum of the squares and the rounding into ``out_cells``: 14 gates
take 573 ps after the flop's 85 ps, and the last gate drives 13 fF of wire with a 171 ps slew, which costs 69 ps of setup at
the flop. Timing repair may win back the wire, but the clock tree's skew and insertion are still to come, so
the sum and round needs a shorter stage. The FIFO reader's ``out_data`` into the decode's cut line has no
margin either. The bank's forwarding add from the macro meets with 4 ps.

Early sign-off
--------------

``make early`` (``signoff run signoff/sdb.toml --early build/flow/place/sdb.def``) passed placement (taps),
constrained and exceptions in all three modes, and failed sdc on the drivers of the clock, reset and test pins::

    FAIL  sdc          31 of 33 items passed, 216 s
            fail driver/func: clk_apb, clk_core, rst_apb_n and 2 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

Without a driver on those pins the same item fails for the want of one, and the limits give a driver for the
shift mode only. A configuration that adds ``[[timing.port]]`` entries for ``clk_*``, ``rst_*``, ``test_mode``
and ``scan_*`` in the functional and BIST modes (BUFx4_ASAP7_75t_R, 4 fF) passed all five checks on this layout
(SIGNOFF PARTIAL, the best an early run gives). The committed configuration has no such entries yet.

A later netlist
---------------

The RTL then gave the port gating its own reset synchronizer copies, and the same flow placed 62,371 cells on a
196.2 x 122.9 um die with -25.7 ps of WNS and -59.0 ps of TNS. The area unit's sum and round still leads, and
a BIST path appears beside it::

    -25.7  g_pipe[0].u_pipe.u_area.depth_square[255] -> g_pipe[0].u_pipe.u_area.out_cells[223]
    -24.4  u_mbist.bist_exp_bit                      -> g_bank[7].g_ram[1].u_ram.bist_fail
     -8.9  g_pipe[1].u_pipe.u_area.depth_square[267] -> g_pipe[1].u_pipe.u_area.out_cells[236]

One ``bist_exp_bit`` flop feeds all 18 wrappers, so its buffer tree reaches the far bank 7 macro after 417 ps,
and the 64-bit compare and its reduction take another 305 ps. A copy of the expected bit registered in each
wrapper, loaded a cycle earlier, would leave the compare a whole cycle. The shot reader into decode now meets
with 15 ps.

What was not checked
--------------------

No clock tree, no timing repair, and no routing: hold and the port budgets against the mean clock arrival
are not judged yet. The shift and BIST modes were only read by the sign-off's early run, which times nothing.
The scan chains are not stitched; each SI pin waits on a tie-low net.
