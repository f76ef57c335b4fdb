First whole sign-off run
========================

We ran ``signoff run signoff/sdb.toml -j 4`` once on a clean checkout of commit 0e8631f, after ``make finish``
there had routed the layout of that commit. It was the first run of every check on a routed layout. The
register files have abstract, typical-only views, so every figure that touches them is an estimate.

Checks that passed
------------------

lock, design, bench (16 items), size (63,556 cells of the 170,000 allowed), placement, grid, macros, routing,
parasitics, corners, power, lvs (the GDS's metal and vias traced to every pin), drc (3 of 3 items), gatesim
(24 items: every bench run on the synthesized and on the final netlist, the BIST runs included), coverage and
mutants. antenna, frozen and rebuilt had nothing to judge.

Checks that failed
------------------

Lines from the run::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": shot_data[118], ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 1495 crossings with no [[crossing]] entry: rst_apb_n (asynchronous) to
            u_apb_regs.u_apb_reset_sync.stage[1] (clk_apb), ...
    FAIL  equiv        4 of 6 items passed
            fail outputs: 16 of 309 outputs differ from the synthesised netlist: scan_out[0], ...
            fail registers: 12237 of 12249 registers' next states differ from the synthesised netlist: ...
    FAIL  rtl          4 of 6 items passed        (the same two items against the RTL)
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 176 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    FAIL  slack        56 of 63 items passed
            fail hold/func/FF: -0.000503 ns, g_bank[2].u_bank.drain_clear_addr[2] to
            g_bank[2].g_ram[1].u_ram.u_macro/waddr_in[2]; 1 of 25809 endpoints miss
            fail output_setup/shift/SS: -2.5607 ns, rst_core_n to dens_valid; 2 of 309 endpoints miss
            fail hold/shift/SS: -0.07214 ns, scan_in[0] to g_pipe[1].u_pipe.u_area.depth_square[281]/SI;
            12 of 25825 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 15.252 % (at most 2.4), 107 mV at g_bank[4].g_ram[1].u_ram.u_macro (112.46, 16.944)
            fail drop/VSS: 16.338 % (at most 2.4), 114 mV at g_bank[4].g_ram[1].u_ram.u_macro (112.46, 16.56)
            note: static, with ideal supplies: VDD over its 24 pin shapes on M8; VSS over its 22 pin shapes on M8

Diagnosis and what followed
---------------------------

Four failures were missing configuration. The reserved bits 63:54 of each slot are unread by design, the
register access crosses the clocks by a toggle pair and held words, the reset pins reach only their
synchronizers once ``test_mode`` is held low, and the stitched scan ports had no ``[[inserted]]`` entry, so
equiv and rtl compared the scan outputs and could pair no register. Commit af551b9 added an ``[[allow]]``, five
``[[crossing]]`` entries, the ``[[inserted]]`` scan entry and case analysis that holds ``test_mode`` low in the
functional mode. No whole run has been made since, so these four stay listed in ``signoff/pending``.

The shift-mode output miss came from our own constraint. The 740 ps bound on the core reset's path to
``shot_ready`` and ``dens_valid`` also applied in shift, where the pin passes through the synchronizers'
bypass and the port budget is 3 ns. Commit 0c91176 limits the bound to the functional and BIST modes.

Three failures need flow work that is not done. The flow inserts no input buffers (port_buffers), repairs hold
in the functional mode at the slow corner only (the FF miss of 0.5 ps and the shift misses from ``scan_in``),
and its grid was sized on an early estimate that did not reach the register files' own supply.

The drop of about 15% at a bank register file is far from the early estimate of 2.1% and 2.6% that the flow's
own analysis gave at placement. That run was also fed at the M8 block pins, before ``signoff/sdb_power.toml``
gave the bump feed points (commit 785e99f). We have not read the drop map yet, so the cause is open.

Later checks of the same run
----------------------------

clocks (24 items), sdc (33), exceptions and goals passed. constrained failed on the scan ports in the functional
and BIST modes, where the constraints give ``scan_in`` and ``scan_out`` no port delay::

    FAIL  constrained  22 of 26 items passed
            fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

record failed because ``runs/signoff.csv`` has no row yet. The run's power at the virus workload was 204.1 mW,
against 72 mW in the flow's early estimate and about 95 mW in the specification's, which explains part of the
drop. The verdict was SIGNOFF FAIL, with equiv, rtl, structure, crossings, ir, slack, electrical, constrained
and record failed. The virus against sustained power comparison has no script yet.
