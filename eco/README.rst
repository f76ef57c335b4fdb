Release 1.1 ECO
===============

Release 1.1 adds the read-only register SATURATED (0x030, see the interface's APB registers) to the routed database
of release 1.0 as a functional ECO. The released RTL, bench, model and flow stay as they are, so ``make`` still
rebuilds release 1.0's layout, and this folder holds the change.

``rtl.patch`` is the RTL change. Each bank registers the number of its saturated lanes in the write stage on the
free-running core clock (24 flops), the core registers sum the eight bank counts and register the sum twice on its
way from the bank field to the counter (12 flops), and a 32-bit counter (32 flops) feeds the read mux at word 0xC.
The APB side adds 0x030 to its core-backed decode. The changed registers are therefore the 68 new flops,
``u_core_regs.rsp_rdata`` and the ``clk_apb`` registers whose next state follows the decode.

``make eco-src`` copies the released sources under ``build/eco/src`` and applies every ``eco/*.patch`` there.

Rules for the ECO script
------------------------

The script works on the start database, which must equal release 1.0's routed database byte for byte. It follows
the plan's review (the design review's Release 1.1 table):

- Cut points of the imported cones are found by instance and pin (the same-named register's QN pin, macro and port
  pins), never by net name, because the routed database's register nets are anonymous. A cut point that does not
  resolve stops the ECO.
- New ``clk_core`` flops join only chains 0 to 14, each the shortest chain of the core domain that has a flop within
  reach, so no chain holds both clocks and the core chains stay within 2% of each other.
- Each new flop takes its clock from the nearest leaf of the ungated ``clk_core`` tree.
- Fillers are removed before the change and the finish stage fills again. A filler's name follows its place, so
  the untouched gaps get back the same fillers. No start cell moves.
- The goals on cells added and nets rerouted are the patch's synthesis figures plus a stated allowance for the
  post-route repair's buffers.

Clock leaves for the next ECO
-----------------------------

The leaf rule above (the nearest ungated leaf with room, at most four new flops a leaf and no more sinks than the
largest start leaf, which holds 13) cost release 1.1 most of its skew margin: ``clk_core`` skew rose from 20.9 to
29.4 ps against the tree bound of 30 ps. The leaves near the counter were full, so 37 of the 44 flops of the sums and
the counter went to leaves that each drive one register file clock pin, 30 to 66 um away and later than the mean
already. ``make clock-check`` also writes ``clock_leaves.rpt`` beside ``clock.rpt``, with the late insertion of each
leaf's sinks. A next ECO should start from that report of its start layout, keep off the register file leaves, take
leaves whose insertion lies below the mean, and bound the delay that a leaf gains rather than its count of sinks.
The ECO 1 run record, section Clock skew, gives the leaves and their figures.

Bench and model
---------------

``bench.patch`` makes the testbench and the reference model count SATURATED. Because the order in which a bank
serves two additions to one cell is free, the reference keeps every addition to each cell of the open tile and
bounds the count by the smallest values first and the largest first. Every run checks SATURATED wherever it checks
the other counters, and accepts any count between the two bounds summed over the cells. The saturation case in
``tests/cases`` gives every cell one value only, so its count (732) is exact.

A read in traffic can only be bounded from the ports. It must hold the additions to the cells of every beat taken
before it started and no more than those of the shots taken before it ended. The tightest such read starts three
core cycles after a tile's first beat with the core clock slowed to 5.5 ns. It fails on copies whose count lags by
17 or 24 cycles and passes up to 16, so a lag a few cycles off the stated four, or one cycle short, does not show
at the ports.

The lag itself is checked in RTL simulation by the lag check, which ``saturated_lag.patch`` adds to the copy's bench
(``tb/sdb_lag_check.sv``). It is bound into every bank and into the core registers, and in every core cycle of a run it
compares ``saturated_count`` with the clipped lanes (``s2_valid`` and ``s2_carry``) of the banks' write stages from
the last core reset up to four cycles before. A difference fails the run. At its end the check prints a line with the
number of cycles compared and of lanes counted, or says that it did not run. Copies whose count lags by three or five
cycles fail it in the saturation run.

The binds stand under ``SDB_LAG_CHECK``. The project's own runs define it, and so does the second copy of the bench
that ``signoff/sdb_eco1.toml`` and the grade's ``signoff/sdb_fast.toml`` list as an extra bench. The sign-off's own
bench must keep to the ports, so it compiles the check without its binds, on the RTL and on the netlists alike, and
each of its runs prints that the check did not run. A netlist has neither module, so even with ``SDB_LAG_CHECK``
defined the binds find nothing there, and the line says so. In the sign-off the check therefore runs in the coverage
check, which runs the extra bench on the RTL and fails when one of its runs fails. The mutant check runs the extra
bench on a flat design, where the check cannot bind, and the bench check runs the ports-only bench alone. An extra
bench does not count at a release.

The patched bench prints the same power windows as the released one, so the ECO's sign-off configuration includes
the released window files unchanged. ``make power-window-check-eco`` checks that they still agree.

===============================  ========================================================================
Target                           What it runs
===============================  ========================================================================
``make eco-model``               the copy's model tests
``make bench-eco``               the copy's 12 bench runs in Verilator, with the lag check
``make bench-eco-four-state``    the same runs in four states
``make bench-eco-fails``         a copy that leaves lane 3 of every bank out, which must fail
``make bench-eco-lag-fails``     copies whose count lags by three and by five cycles, which must fail the lag check
``make power-window-check-eco``  the copy's virus and sustained power windows against the committed files
===============================  ========================================================================
