Surviving mutants of release 1.0
================================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic from the text of
the RTL, so the draw of release 1.0 (commit fa0602d, RTL of commit 778f62c) comes back unchanged while the RTL
stays as released. The release run caught 27 of 30 and 19 of 20 and noted four survivors. Two of them now fail
a bench run. The other two change no port in any cycle under the stimulus that the interface allows, and they
stay as survivors.

.. list-table::
   :header-rows: 1
   :widths: 7 8 18 37 30

   * - mutant
     - draw
     - place
     - change
     - caught by
   * - 16
     - all
     - ``rtl/sdb_clock_gate.sv`` line 10
     - ``test_mode`` inverted at pin SE of bank 5's clock gate, so that gate runs free in functional use
     - nothing, no port shows it
   * - 18
     - all
     - ``rtl/sdb_sync.sv`` line 11
     - first stage of the core end's copy of the APB reset (``u_core_regs.u_apb_reset_sync``) stuck at 1
     - run ``test=resets``, APB reset alone after a BIST start that was the only core-backed access
   * - 30
     - all
     - ``rtl/sdb_decode.sv`` line 86
     - the core reset stuck inactive for ``out_valid`` of pipe 1's decoder
     - nothing, no port shows it
   * - 95
     - control
     - ``rtl/sdb_apb_regs.sv`` line 101
     - the held request bit ``req_wdata`` inverts in every APB cycle without a new request
     - run ``test=apb``, BIST_CTRL writes with a slow core clock

Mutant 95
---------

The core acts on a request at its fifth ``clk_core`` edge after the request toggle: two synchronizer stages, two
delay stages, then the flop that raises the BIST request. At 0.74 ns that is 3.0 to 3.7 ns after the toggle, inside
the APB cycle in which the write bit was loaded, so a bit that the APB end fails to hold cannot show. The apb
run already wrote BIST_CTRL with the core clock at 5.5 ns, but there the fifth edge falls 22 to 27.5 ns after
the toggle, two APB cycles on, where a bit that inverts every APB cycle has its old value again.

The phase now runs at 5.5, 3.3 and 2.7 ns. At the last two the fifth edge falls 10.8 to 16.5 ns after the
toggle, in the next APB cycle. At each period, writes of 0xFFFF_FFFE and 0 must leave BIST idle, and then a
start must raise bist_busy (0x1, 0xFFFF_FFFF and 0x8000_0001 in turn), as the interface's sections APB registers
and Clock-domain crossing require for any ratio of the two clocks. With the mutant the writes without bit 0
start BIST::

    BENCH FAIL: 10388.300 ns: STATUS after BIST_CTRL without bit 0, core clock at 3.3 ns: read 0x00000003, expected 0x00000005 (mask 0xffffffff)

Mutant 18
---------

With the core end's copy of the APB reset stuck inactive, an APB reset clears the request toggle at the APB end
and leaves the core's acknowledge toggle as it was. When that toggle is 1, the core takes the difference for a
new request and serves the held one again. The resets run already checked that a finished BIST does not run
again after an APB reset, but it polled STATUS after the start, so the request served again was a STATUS read,
which changes nothing that can be seen.

The new phase in the resets run clears both ends with an APB reset, writes a BIST start as the only core-backed
access, and waits for the end of BIST at ``shot_ready`` (low during the test) instead of reading STATUS. Then it
applies an APB reset alone. ``shot_ready`` must stay high through the reset and for 1,500 core cycles after it,
and STATUS must then read done and not busy, because the core serves each request exactly once (the interface,
sections Clock-domain crossing and Resets). With the mutant the start is served a second time::

    BENCH FAIL: 21605.410 ns: shot_ready low for 780 cycles after an APB reset alone

Mutant 16
---------

A free-running gate costs bank 5 power and changes nothing else. The bank's registers that hold state through idle
cycles either load under an enable of their own (ring pointers, arbiter priority, drain buffer select and clear
address), or are flags that the gate enable itself contains (``s1_valid``, ``s2_valid``, ``drain_clear``,
``credit_return`` and the ring counts), or, like ``closed``, load the value they hold while the gate is shut. The
read-modify-write registers (operands, sums, addresses, buffer and forward selects) load at every edge, so the
extra edges only load them while their valid flags are low, and every use of them waits for those flags. A write
needs ``s2_valid``, and a forward needs ``s1_valid`` or ``s2_valid`` at the grant. The tail entry of an empty ring
also loads the update bus at the extra edges, and the push that makes it valid writes it again. The local copy of
the buffer select reloads the value it holds, because ``acc_buf`` only moves at a swap, when every bank holds a
marker and its clock runs.

The sign-off sets a mutant aside when it shows only as a clock gate's test pin rises, but only where
``[[inserted]]`` holds that pin at 0, and ``test_mode`` is a port of the RTL. The mutant stays a survivor.

Mutant 30
---------

The decoder's valid flop is clocked by the pipe's gate, which the core reset opens. The FIFO's output register
in front of the decoder is cleared at the first edge of the reset, so the decoder takes a 0 at the second edge
even without its own reset. The core reset synchronizer holds the reset for at least two edges after the pin
rises, and the interface (section Resets) asks for 40 ns, 54 core cycles, so the stale valid never outlives a
reset. Only a reset that reaches the decoder at a single edge, a pulse shorter than a core cycle with
``test_mode`` high, would let a shot through, and that lies outside the interface. The resets run already
resets the core while both decoders hold a shot, in 11 of its 38 core resets (counted by a probe in a copy of
the bench), and takes the next beat at the first edge at which ``shot_ready`` is high.

The port traces agree with both conclusions for the bench's own stimulus. A copy of the bench printed every output
at every edge of its clock (``shot_ready``, ``dens_valid``, ``dens_last`` and ``dens_data`` on ``clk_core``, and
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` on ``clk_apb``), and ran its 12 runs on the RTL and on two
copies with mutant 16 or mutant 30 put in by hand. All 174,983 trace lines of each mutant equal those of the RTL.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - run
     - all
     - control
     - survivors
   * - release 1.0, commit fa0602d
     - 27 of 30 (90%), 3 more proved equivalent
     - 19 of 20 (95%)
     - 16, 18, 30, 95
   * - bench of commit 7cdf127
     - 28 of 30 (93.3%), 3 more proved equivalent
     - 20 of 20 (100%)
     - 16, 30

The second row comes from ``signoff run signoff/sdb.toml --only bench,mutants,coverage -j 4`` on commit 7cdf127
with the released RTL. Its bench passed 16 of 16 items, the clock items reading 0.74 ns and 10 ns as applied,
and coverage stayed at 550 of 550 lines and 248 of 248 branches. Mutants 18 and 95 were also put into
copies of the RTL by hand, and the resets and apb runs failed there with the same lines as above.

The 12 runs take 2.8 s together in Verilator, the apb run 15 us and the resets run 64 us of simulated time.
``signoff run signoff/sdb.toml --only gatesim -j 4`` on the same commit, with the synthesized and final
netlists of release 1.0 (final DEF sha256 149d35c1...), passed 24 of 24 items. The project's own runs passed as
well: the 12 runs in the four-state simulator with the bank queue model, again at one pipe, and the resets, apb,
random and latency runs from random start states with seeds 1 to 3. The full sign-off was not run on this
commit.
