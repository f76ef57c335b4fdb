Second whole sign-off run
=========================

``signoff run signoff/sdb.toml -j 4`` ran once on the routed layout of commit 4e5fece (the register crossing
with a synchronized foreign reset and toggle delay flops), after ``make finish`` there. The flow was still the
one of the first run: one corner, no port buffers, no shift-mode repair. The run took 52 minutes.

Checks that passed
------------------

lock, size (57,789 cells), placement, design, grid, lvs, macros, parasitics, corners, routing, coverage (100%
of lines and branches), bench (16 items), power (200.6 mW at the virus), gatesim (24 items, the BIST runs on
the final netlist among them), drc (3 items), exceptions, clocks, sdc, mutants and goals.

structure, rtl and equiv passed every item of their own. Each failed only because ``signoff/pending`` still
listed the earlier miss, which then had to leave the list. The same held for the shift-mode output bound.

Checks that failed
------------------

Lines from the run::

    FAIL  crossings    8 of 10 items passed
            fail reset/rst_apb_n: rst_apb_n to u_apb_regs.pending: stage 1 of 2 (u_apb_regs.pending) must feed
            one flip-flop of its own clock and nothing else, and feeds u_apb_regs.pending, ...
    FAIL  slack        59 of 64 items passed
            fail hold/func/FF: -0.000495 ns, g_bank[6].u_bank.s2_sum[15] to
            g_bank[6].g_ram[0].u_ram.u_macro/wdata_in[15]; 1 of 24647 endpoints miss
            fail hold/shift/SS: -0.078882 ns, scan_in[0] to g_pipe[0].u_pipe.u_area.depth_square_high[84]/SI;
            12 of 24663 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 13.684 % (at most 2.4), 95.8 mV at g_bank[7].g_ram[1].u_ram.u_macro (186.764, 16.944)
            fail drop/VSS: 8.1804 % (at most 2.4), 57.3 mV at clkbuf_leaf_90_clk_core (181.008, 119.34)
            note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 30 points
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 177 ports meet logic with no buffer or pad between
    OPEN  constrained  22 of 26 items passed (scan ports without delays in func and bist)
    OPEN  record       runs/signoff.csv has no row

Diagnosis and what followed
---------------------------

The crossing failure came from synthesis. The test bypass of the APB reset synchronizer had been built as an
OA222 cell that holds the consensus term of the mux. With ``test_mode`` held at 0 the term does not depend on
the pin, but a structural search still finds ``rst_apb_n`` at 74 APB flops. The core domain happened to get a
plain mux. Commit 495bc41 builds the bypass from an inverter and an AND-OR cell instantiated in the reset
synchronizer wrapper, and the other domain's synchronizer, a scan register, loses its bypass. In the next
synthesis each reset pin reaches only its synchronizers' clears, the bypass cells and the other domain's
synchronizer.

The hold, port buffer and scan port delay failures are flow and constraint work, and the drop is grid work.
With bump feed points the VDD drop fell from 15.3% to 13.7% and VSS from 16.3% to 8.2%. VDD is still worst at a
bank register file and VSS at a clock buffer at the die's east edge.
