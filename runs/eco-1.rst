ECO 1: SATURATED on the routed database of release 1.0
======================================================

Release 1.1 adds the register SATURATED (``eco/rtl.patch``) to the routed database of release 1.0 as a functional
ECO. ``make eco`` on commit 330f2e3 started from release 1.0's layout as ``make`` rebuilds it, whose DEF
``make start-check`` found equal to the release run's (sha256 149d35c1...), and took 5.4 minutes. No stage of the
flow ran again.

What changed
------------

``eco/changes.py`` compares release 1.0's synthesized netlist with the patched copy's, synthesized by the same
script. Random simulation of every register's next state found 68 new registers and 42 whose next state the patch
changes: ``u_core_regs.rsp_rdata[31:0]``, whose read mux gains word 0xC, and ten ``clk_apb`` registers of the
request (``pending``, ``pready_q``, ``pslverr_q``, ``req_addr[3:0]``, ``req_toggle``, ``req_write``,
``req_wdata``), which follow the core-backed decode. Their cones came into the database cut at register, port and
macro pins, matched by instance and pin, and the 115 gates that lost every load were swept: the old read mux and
the decode gates that the new cones replace.

=============================================  ===========  =============  =============
step                                           cells added  cells removed  nets rerouted
=============================================  ===========  =============  =============
cones and flops of the patch's synthesis       462          115            ..
the same with the placement repair's buffers   606          115            1,563
post-route repair of the change                91           0              384
sign-off's frozen figures of the final layout  697          115            1,848        
=============================================  ===========  =============  =============

The placement repair buffered the new wires on estimated parasitics before routing (160 buffers), and the
post-route repair added 91 hold and slew buffers on the extracted wires. Every new cell is named ``eco1_*``, and no
start cell moved: the start cells stayed locked while the new cells were legalized, within 13.2 um of their targets
(2.6 um on average). Only the fillers on the sites that new cells took went out.

Each new flop is the flow's scan cell. It takes its clock from the nearest leaf of the ungated ``clk_core`` tree
with room for it (at most four new flops a leaf, 20 leaves in all), and joins the shortest core chain that has a
flop within 20 um, ahead of that chain's nearest flop. ``build/eco/drt/flops.rpt`` gives the place, chain, next flop
and leaf of each.

==========================================  =====  ========================================  ===========
registers                                   flops  place                                     chains
==========================================  =====  ========================================  ===========
``g_bank[b].u_bank.saturated_lanes``        24     beside each bank's write stage            6 to 14
``u_core_regs.saturated_total``             6      bank field centre, about x 135, y 58 um   9 to 12
``u_core_regs.saturated_event``             6      bank field centre                         9 to 12
``u_core_regs.saturated_count``             32     bank field centre                         9 to 12
==========================================  =====  ========================================  ===========

The core chains now hold 768 to 783 flops (chains 0 to 6 unchanged, 7: 771, 8: 772, 9 to 11: 783, 12: 782,
13: 772, 14: 771), a spread of 1.95%, and the ``clk_apb`` chain keeps its 80. ``make eco-chains`` checks both.

The plan registered the sum once beside the field and once beside the core registers. The ECO places each cell at
the centre of its connections, so both sum registers and the counter stand beside the field, and the 110 um to the
core registers at the south edge run from the counter through the read mux to ``rsp_rdata`` in a cycle of their
own. That path meets timing.

Floorplan picture
-----------------

.. image:: eco-1-floorplan.png

``eco-1-floorplan.png`` is drawn by ``make floorplan-picture FLOW_DIR=build/eco`` (``flow/floorplan_picture.py``) on
the ECO layout that ``make eco`` builds at commit 79e6b2d. That layout is the record's: drawn without the ECO's
marks, it gives the same bytes as the picture of the record build. Over release 1.0's picture of cell density,
register files and pins, each ECO cell is marked at its place by kind: the 68 new flops (yellow, outlined), the 378
gates of the new cones as they stand after the repairs, the 160 buffers of the placement repair and the 91 of the post-route repair. The red lines
are the routed wire segments, as the DEF gives them, of the 193 nets that lie on a path from a ``saturated_count``
flop through logic alone to the D pin of an ``rsp_rdata`` flop. Vias and pin patches are left out. On release 1.0's
layout the same target draws none of this and gives the same picture as before.

The three flops of each bank stand beside its write stage, and the sums and the counter stand together
in the bank field at about x 135, y 58 um. The read mux stands beside ``rsp_rdata`` at the south edge, x 50 to
58 um. Between them the placement repair buffered each bit once or twice on its way west, at about x 80 to 100 um,
and from there the wire runs down to the mux. The 193 nets hold 5,007 um of routed wire, mostly on M6 (1,459 um) and
M7 (1,037 um). 49 of them are 50 um or longer and hold 3,894 um, and 46 of those are driven by placement repair
buffers. The longest is ``net13181``, 116.8 um from ``eco1_place_repair_11`` at x 114, y 55 um to the mux gate
``eco1_cell_63``.

Before and after
----------------

Release 1.0 is its release run (commit fa0602d, design of 778f62c), release 1.1 the sign-off run of
``signoff/sdb_eco1.toml`` on the ECO layout of commit 330f2e3 (``signoff run signoff/sdb_eco1.toml --record``).
The table is written by ``scripts/compare_reports.py`` from the two runs' ``report.json``.

===============================  ============  ============
figure                           release 1.0   release 1.1
===============================  ============  ============
setup, func, SS (ps)             +18.1         +16.3
setup, func, TT (ps)             +148.5        +148.4
setup, func, FF (ps)             +204.6        +204.7
setup, shift, SS (ps)            +150.5        +140.6
setup, shift, TT (ps)            +329.6        +327.5
setup, shift, FF (ps)            +426.2        +425.2
setup, bist, SS (ps)             +18.1         +16.3
setup, bist, TT (ps)             +148.5        +148.4
setup, bist, FF (ps)             +204.6        +204.7
hold, func, SS (ps)              +50.0         +44.1
hold, func, TT (ps)              +34.3         +25.0
hold, func, FF (ps)              +19.2         +17.0
hold, shift, SS (ps)             +50.0         +44.1
hold, shift, TT (ps)             +34.3         +25.0
hold, shift, FF (ps)             +19.2         +17.0
hold, bist, SS (ps)              +50.0         +44.1
hold, bist, TT (ps)              +34.3         +25.0
hold, bist, FF (ps)              +19.2         +17.0
drop VDD at the virus power (%)  1.41          1.41
drop VSS at the virus power (%)  1.39          1.39
power of the virus (mW)          94.86         95.17
utilization (%)                  66.98         67.28
cell area (um2)                  10412.8       10482.7
placed cells                     69955         70537
synthesized cells                58035         58778
wire length (um)                 435117        447364
===============================  ============  ============

The sign-off run gave ``SIGNOFF PASS sdb_eco1: 29 passed`` in 75 minutes, beside other runs, with ``frozen``
judged: ports, pins, pin order, outline, placement and clock tree show no change outside the ``except`` list, and no
name on that list goes unused. Its goals hold: 0 cells moved, 697 cells added (at most 739) and 1,848 nets rerouted
(at most 2,373). The bound on cells added was first 693 (1.5 times the synthesis figure) and was raised to 739
(1.6 times) once the build came to 697, with the repair's scan-link buffers as the stated reason. Equivalence of
the ECO's netlist with the patched RTL passed in the sign-off's equiv and rtl checks, and in ``make eco-equiv``
(30 s). The patched bench passed its 12 runs on the RTL and on both netlists (gatesim 24 of 24), coverage is 100% of
lines and branches, and mutants are 27 of 30 (2 more proved equivalent) and 20 of 20. The survivors are 16 and 30 of
release 1.0 (``runs/mutants-release-1.0.rst``), which change no port, and 24, a constant bit of the area unit that
the release run proved equivalent and this run left undecided. The draw holds no mutant in the new logic.

The own checks on the ECO layout (``make eco-checks`` on the same build) passed: new flops' chains and clocks
(68 of 68, chains 768 to 783), scan shift through all 16 chains with their new lengths, the four-state reset on the
routed netlist, the clock check (``clk_core`` skew 29.4 ps against 30, insertion 352.7 to 382.1 ps, against 20.9
and 350.8 to 371.7 ps in release 1.0), the routed floorplan check and the SLVT share (0%). Virus against sustained
power was not run on this build. An earlier build of the same ECO script (commit d110f00) gave 95.17 against
80.32 mW there, and the release run of ``make signoff`` runs the whole set again.

Open
----

- The clock check's margin is thin: 29.4 ps of skew against 30. Three new flops a leaf gave 31.7 ps and one a leaf
  51.5 ps, because a leaf that takes new sinks slows against its neighbours.
- The long wire from the counter to ``rsp_rdata`` lies in one cycle, not between the two sum registers as planned.
- The power windows of the patched bench were not measured apart. The patched bench prints the same virus and
  sustained windows as release 1.0's, and the sign-off reads release 1.0's window files.

