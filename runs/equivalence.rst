Equivalence of the final netlist
================================

The routed netlist of the full flow (``route/sdb_final.v``, built by ``make finish`` at PIPES=2) was proved equal
to the RTL by ``make equiv``. The reference is written from the RTL sources of the synthesis run and the inner
stages of that run guide the search. Both designs are compared in functional mode, with ``scan_en`` and
``test_mode`` held at 0, and ``scan_out`` is taken off the reference and off a copy of the netlist, since the RTL
ties it to 0 and the stitched chains drive it. Both clocks are listed, and the run starts from both resets
asserted.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
Compare points of the netlist          49,406
Tap cells left out                     4,012
Scan flops and clock gates             11,602 and 11
Register files compared at their pins  18
Threads and time budget                8, 900 s
Wall time of the check                 24 s
Result                                 equivalent (exit 0)
=====================================  ==============================================

The report's verdict line reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; the run starts from a
    reset, no tick of any clock counted: rst_core_n=0, rst_apb_n=0, all at once; golden_x: dont_care (an x in
    the golden may be any value); control_rule: off (glitches on clocks and resets are not looked for); cells
    ignored: TAPCELL_ASAP7_75t_R; boxes, compared at their pins alone: 18; instances dropped: 0 in the golden,
    4012 in the candidate

What the pass leaves out
------------------------

The proof holds from reset only, with registers matched by behaviour rather than one to one. An unknown in the
RTL may take any value, which the reads past the end of the three-entry bank queues need (the reference
writer lists them as x). Glitches on clocks and resets, and the crossings between ``clk_core`` and ``clk_apb``,
are not checked with two clocks in the job. Scan shift and test mode are outside the claim and are covered by
the scan shift run.

Without the synthesis stages as hints, and compared from any power-up state instead of from reset, the same
netlist gave no answer within the budget (exit 2 after 757 s of search).

A flipped gate
--------------

``make equiv-fails`` turns the first AND2 of a copy of the netlist into an OR2 (``_062283_``, which gates
``apb_pready`` with the APB reset) and expects exit 1. With the same job the check found the difference after
about 340 s, well inside the budget::

    Verdict: NOT-EQUIVALENT (exit 1)
    the designs differ at apb_pready in frame 12; suspect cell _062283_ (OR2x2_ASAP7_75t_R)
