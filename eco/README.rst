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
- Only the fillers on the sites that new cells take are removed, and only those gaps are filled again. No start cell
  moves.
- The goals on cells added and nets rerouted are the patch's synthesis figures plus a stated allowance for the
  post-route repair's buffers.
