Magway-SDB specification
========================

Magway-SDB is the shot density binner of the mask writer's data-path ASIC, one of four on the chip, one per stripe
channel. It takes two shots a beat from the decompressor, finds the area that each shot covers in every cell of a 4x4-cell
window, and adds those areas into a 64x64-cell tile held in double-buffered SRAM. When an end-of-tile marker arrives the
tile closes, the two buffers change roles, and the finished tile leaves on the east edge for the proximity-correction
convolver while the following tile accumulates. The block is one flat level, top module ``sdb``, in ASAP7 at 1.35 GHz.

The ports, the slot format, the screen, the register map and every outcome visible from outside are given in the
interface specification (Magway-SDB interface). This document covers how the block is built and why its sizes are what
they are.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core clock ``clk_core``
     - 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C with OCV
   * - APB clock ``clk_apb``
     - 10 ns, asynchronous to ``clk_core``
   * - shot pipes, parameter ``PIPES``
     - 2 (1 accepted)
   * - instances
     - about 58,000 at ``PIPES=2``, the maximum of the parameter (58,053 synthesized cells at RTL freeze), and
       about 40,600 at ``PIPES=1``
   * - memory macros
     - 16 ``fakeregfile_128x64`` (banks), 2 ``fakeregfile_64x64`` (shot FIFO)
   * - outline
     - 191.214 x 120.96 um (23,129 um2, 1.58 : 1), 62% starting utilization
   * - marker to first output beat
     - 22 cycles allowed (figures in the interface, Latency and throughput)
   * - sustained rate
     - at least 0.75 shots a cycle per pipe

Data flow
---------

.. code-block:: text

   shot_data -> sdb_shot_in -> pipe 0: sdb_decode -> sdb_area -> sdb_pack -> sdb_issue --+
   (128 bit)    input reg,     pipe 1: sdb_decode -> sdb_area -> sdb_pack -> sdb_issue --+
                screen, FIFO                                                             |
                                                                          sdb_xbar (2 x 8 buses)
                                                                                          |
                              dens_data <- sdb_drain <- 8 x sdb_bank (2 x 128x64 each) <-+
                              (256 bit)                   sdb_tile_ctrl (swap, clear, BIST idle)

.. list-table:: Units
   :header-rows: 1
   :widths: 16 8 76

   * - unit
     - count
     - contents
   * - ``sdb_shot_in``
     - 1
     - input register, screen, shot FIFO of 64 beats in two 64x64 macros (slot 0 and slot 1), a read pointer and a
       three-entry output queue per pipe, registered ``shot_ready``
   * - ``sdb_decode``
     - per pipe
     - field decode, window origin, local coordinates, mirroring to NE, K
   * - ``sdb_area``
     - per pipe
     - clip per column and row, d per cell, four squares per cell, 2A and rounding for 16 cells, four stages
   * - ``sdb_pack``
     - per pipe
     - 16 cells into up to 8 words, zero words suppressed, bank address per word, 8-bit bank mask
   * - ``sdb_issue``
     - per pipe
     - credits for the pipe's 8 bank queues, all-or-nothing issue, marker barrier with the other pipe
   * - ``sdb_xbar``
     - 1
     - wiring of the 2 x 8 update buses to the banks
   * - ``sdb_bank``
     - 8
     - a three-entry queue per pipe, round-robin arbiter, read-modify-write with forwarding, two 128x64 macros, drain
       read and clear ports
   * - ``sdb_tile_ctrl``
     - 1
     - tile barrier over the banks, buffer swap, post-reset clear, BIST idle handshake
   * - ``sdb_drain``
     - 1
     - beat sequencer, read collection, 256-bit output register, two-entry skid buffer
   * - ``sdb_mbist``
     - 1
     - March C- engine for all 18 macros
   * - ``sdb_core_regs``, ``sdb_apb_regs``
     - 1 each
     - counters and BIST command in the core, APB slave and local registers on ``clk_apb``, joined by a toggle crossing
   * - wrappers
     -
     - ``sdb_ram_128x64`` and ``sdb_ram_64x64`` (macro, BIST mux, comparator), ``sdb_clock_gate``, ``sdb_sync``,
       ``sdb_reset_sync``

Shots and geometry
------------------

A slot carries a rectangle, or a trapezoid or triangle with one 45-degree edge at one of four corners, with position and
size in 1/256 of a cell and sides of at most three cells. The screen in ``sdb_shot_in`` judges every slot of the registered
input beat and writes the FIFO entry with a decoded marker flag (bit 63) and a shot-valid flag (bit 62) above the shot
fields (bits 53:2). No later stage looks at a raw opcode, so a stray opcode 2 in slot 1 can never act as a marker in one
pipe only. A beat with nothing to store is not written.

At ``PIPES=2`` a marker beat writes the marker into both FIFO halves, and pipe p reads half p. With a single pipe
(``PIPES=1``) the screen stores the marker in slot 0 alone, and the pipe takes slot 0 and then slot 1 of every entry, so
it meets each marker once.

The decoder places the shot in the window whose south-west cell is (x >> 8, y >> 8) and works in window-local
coordinates from 0 to 1024. The shot's far edge u0 + w is at most 255 + 768 = 1023, so the shot never leaves its window.
The decoder mirrors the shot so that the cut corner becomes the north-east one, with u' = 1024 - u. A mirrored edge on a
cell line lands on 1024, which is why local coordinates need 11 bits. A rectangle needs no mirroring, and the area unit
takes its cells as full products.

Area arithmetic
~~~~~~~~~~~~~~~

In the mirrored frame the shot is the box [U0, U1] x [V0, V1] less the points with u + v > K, K = U1 + V1 - c and
c = min(w, h). For each of the four columns the area unit clips the box to the column, giving a0 and ow = a1 - a0, and the
same for the rows, giving b0 and oh. For each cell it forms d = clamp(K - a0 - b0, 0, ow + oh), the leg of the
right triangle that the line u + v = K cuts from the corner (a0, b0) of the cell box, and

   2A = d\ :sup:`2` - max(d - ow, 0)\ :sup:`2` - max(d - oh, 0)\ :sup:`2` + max(d - ow - oh, 0)\ :sup:`2`

which is the right triangle of legs d less the parts that stick out of the box. The value sent to the banks is
(2A + 2) >> 2, the area in 2\ :sup:`-15` cell rounded half up. Rectangles take d = ow + oh, which gives 2 ow oh.

.. list-table:: Word widths in the area unit
   :header-rows: 1
   :widths: 30 25 45

   * - quantity
     - range
     - width
   * - local coordinate, a0, b0
     - 0 to 1024
     - 11 bits
   * - K
     - up to 2047
     - 11 bits
   * - K - a0 - b0
     - -2048 to 2047
     - 12 bits signed
   * - ow, oh
     - 0 to 256
     - 9 bits
   * - d
     - 0 to 512
     - 10 bits
   * - each square
     - up to 262,144
     - 19 bits
   * - 2A
     - up to 131,072
     - 18 bits
   * - cell value
     - up to 32,768
     - 16 bits

The four stages of the area unit are the clips per column and row, d for each cell, the four squares, and the sum with
rounding. Each pipe computes 64 squares a cycle, which is why a pipe takes about a third of the block.

Example, a trapezoid with cut NE at x = 128, y = 64, w = 384, h = 256. No mirroring is needed and K = 512 + 320 - 256 =
576. Cell (1, 0) has a0 = 256, ow = 256, b0 = 64 and oh = 192, so d = 576 - 256 - 64 = 256 and
2A = 65536 - 0 - 64\ :sup:`2` + 0 = 61440, value 15360. The cut takes a triangle of legs 64 from the corner of the cell
box.

Example, a triangle with cut NE at x = 320, y = 160, w = h = 320, in the window at cell (1, 0) with u0 = 64 and v0 = 160.
K = 384 + 480 - 320 = 544. Cell (2, 1), window cell (1, 1), has a0 = 256, ow = 128, b0 = 256 and oh = 224, so d = 32 and
only the first term remains: 2A = 1024, value 256.

The reference model (``model/``) computes the same values another way. It clips the shot polygon to each cell square and
sums over the clipped boundary in the area form of Eq. (10) in Section 2.2 of "Critical area computation for real defects
and arbitrary conductor shapes", in doubled integer area, and then rounds as above. Its tests compare the two forms on
6,000 random shots as well as hand-worked cells. The model also gives each tile's final cells, the beat order and the
counters for a stream of beats.

Bank mapping
------------

A word holds four horizontally adjacent cells whose first column is a multiple of 4, cell c of the word at bits
16c + 15 to 16c. Word column wx = X >> 2 of row Y lives in bank (Y mod 4) x 2 + (wx mod 2) at address
(Y >> 2) x 8 + (wx >> 1), so each bank holds 128 words of a tile in each buffer.

A window spans four rows, which differ in Y mod 4, and at most two word columns, which differ in parity. Its words
therefore always land in distinct banks: 4 words when the window starts on a word column and 8 otherwise. The pack stage
rotates the words into bank order, so each (pipe, bank) pair has a fixed bus and a bank only chooses between two pipes.
Cells with X or Y of 64 or more are dropped in pack and flagged for CLIPPED_SHOTS.

Issue, credits and rate
-----------------------

A pipe issues a shot in one cycle when every bank in its mask has a credit, and sends all its words at once. A shot with
an empty mask issues at once. Each (pipe, bank) queue is three entries deep, and its credit counter starts at 3.

The credit loop is three cycles long. An update issued in cycle t sits in the queue in cycle t + 1 and may be popped
there, the pop comes back as a registered credit in t + 2, and the counter can hand the credit out again in t + 3. A pipe that keeps hitting one
bank can therefore issue queue depth / loop length = 3 / 3 = 1 shot a cycle, against 2 / 3 with two entries. Any
register inserted in that loop, for example a repeater stage in the crossbar, stretches it to four cycles, and the queues
then need four entries.

.. list-table:: Rate budget
   :header-rows: 1
   :widths: 45 25 30

   * - case
     - figure
     - source
   * - sustained workload, shots a cycle per pipe
     - 0.90 (limit 0.75)
     - cycle model, estimate until the ``sustained`` run
   * - virus, shots a cycle per pipe
     - 1.00
     - credit loop above
   * - bank words a cycle, virus
     - 8 of 8
     - 2 shots x 4 words, one word per bank
   * - bank words a cycle, sustained
     - about 6.3 of 8
     - 2 x 0.90 shots x 3.5 words
   * - drain cycles against tile cycles, sustained
     - 256 against about 1,140
     - 2,048 shots a tile at 1.8 a cycle

A bank pops an update and reads its word from the accumulate buffer in cycle R, adds in R + 1 and writes in R + 2, so
the new word is in the macro after the edge that ends R + 2. When either of the two updates ahead of it went to the same
word, the add uses that update's result instead of the read data. The compare covers the buffer as well as the address,
so a swap can never forward a word from one tile into the next. Each 16-bit lane of the adder saturates at 65535. A read
at the edge that writes the same word gives X in the macro model, and the forwarding covers every such case, so no
result comes from that read.

Marker and buffer swap
----------------------

A pipe that reaches a marker stops issuing. When both pipes have a marker at their pack output and all their credits are
non-zero, each sends a marker token into all eight of its queues. At ``PIPES=1`` the other pipe's term is tied true.
Every pipe keeps a tile bit, toggled by each marker it sends and carried by every update, so assertions can check that
no update crosses a tile boundary.

A bank whose two queue heads are both markers has served every update of the tile. It waits for its last write to land
and then reports closed, holding later updates. When all eight banks are closed and the drain has finished the previous
tile, ``sdb_tile_ctrl`` pulses swap for one cycle: the accumulate buffer toggles, the banks pop their markers and go on
with the next tile, and the drain starts on the old buffer. If the drain is still busy, that is contention, and the input
slows through the credits and the FIFO until the swap.

Drain
-----

The drain sends beat k = 0 to 255 of the closed tile: word column k mod 16 of rows 4(k div 16) to 4(k div 16) + 3. The
four words come from banks r x 2 + (k mod 2) for r = 0 to 3, at address (k div 16) x 8 + ((k mod 16) >> 1), so every
bank is read every other cycle. A bank returns the word the cycle after the read and writes zero to it in that cycle, so
the buffer is clear when the tile is done. The drain reads and clears the idle buffer, whose macros have their
own ports, so draining never competes with accumulation.

``dens_ready`` goes from its pin to the load enables of the output register and the skid buffer, using 388 ps of budget.
The sequencer works from registered state only and issues a read only while the output register and the two-entry skid
buffer have room for it and for the read already in flight. When ``dens_ready`` falls, the beats in flight go into the
skid buffer, so none is repeated or lost.

Pipeline and latency
--------------------

.. list-table:: Marker at the input register (cycle 0) to the first beat at the output register
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - 0
     - input register and screen
   * - 1
     - FIFO write
   * - 2
     - FIFO read
   * - 3
     - FIFO output register
   * - 4
     - decode
   * - 5 to 8
     - clip, d, squares, sum and round
   * - 9
     - pack
   * - 10
     - issue and crossbar into the bank queue
   * - 11 to 13
     - arbitrate and read, add, write
   * - 14
     - all banks closed, swap
   * - 15
     - drain read
   * - 16
     - output register, ``dens_valid``

The table is the path of a marker just behind two shots of one beat that update the same words, which a bank serves
one after the other, and the first beat is then in the output register at cycle 16 (at cycle 15 behind one such shot
at ``PIPES=2``). A marker with no update of its tile in flight finds every bank closed as its tokens reach the queues,
so the swap comes at cycle 11 and the first beat at cycle 14, which the bench's latency run measures. With a bound of
22, six cycles remain for registers that timing closure may ask for, for example a second squarer stage, a crossbar
repeater or a drain collection stage. Any added stage updates this table, the bench's latency check, and for the
credit loop the queue depth.

Post-reset clear
----------------

The macros power up with unknown contents, and a core reset in mid-tile leaves partial sums. After the core reset is
released, ``sdb_tile_ctrl`` writes zero to addresses 0 to 127 of both buffers of every bank, one address a cycle, which
takes 128 cycles (95 ns). Only then does core_ready rise and ``shot_ready`` follow. The FIFO needs no clear, because its
pointers are reset and no entry is read before it is written.

Clock gating
------------

Each pipe, each bank and the drain has its own ``sdb_clock_gate`` (11 gates at ``PIPES=2``), enabled while that unit
holds or receives work. A pipe's gate is open when it advances with work in any stage, a bank's when an update arrives
or its queues, read-modify-write pipeline, drain read or clear are active, and the drain's while a tile drains.

A reset, the post-reset clear and BIST each force every gate open for as long as they last. The functional flops are reset
synchronously, since the ASAP7 scan flops have no asynchronous reset pin, and a synchronous reset acts only on a flop
whose clock runs. An idle pipe at power-up would otherwise keep its credit counters at their power-up values. ``test_mode``
drives each gate's test enable, so every gate is open in scan.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released through an ``sdb_reset_sync`` in its own
domain. The core domain's logic takes a synchronous active-high reset from its synchronizer. Each domain also takes the
other's reset, to clear its end of every toggle pair, through a plain two-flop ``sdb_sync`` that acts on both edges,
since the flops that it clears are running and must not see an edge between their clock edges. That synchronizer is a
scan register and needs no bypass in ``test_mode``. That reset can reach
a domain up to one cycle after the other side's cleared toggle does, so a received toggle passes two more flops after
its synchronizer, and the foreign reset clears those flops as well. An APB access that is pending when the core reset
asserts therefore ends with ``apb_pslverr`` before the cleared acknowledge can be taken, and the core never takes the
APB side's cleared request toggle for a new request. ``shot_ready``,
``dens_valid`` and ``apb_pready`` are each ANDed, after their flop, with the synchronizer output of their own domain, so
they drop in the same cycle as the reset and the far side never counts a transfer that the block discards. A reset of one domain alone therefore leaves both ends of every toggle pair
equal, which means that no request is replayed and no stale acknowledge completes an access.

A core reset alone loses the open tile, the FIFO contents, the pipes and any drain, clears the counters and BIST state,
runs the clear and raises ``shot_ready``. An APB reset alone clears SCRATCH and abandons an access in progress, and the
core runs on.

.. list-table:: Minimum reset length for either reset: 40 ns (four clk_apb periods) and four clk_core periods
   :header-rows: 1
   :widths: 40 30 30

   * - what the reset must clear
     - edges needed
     - time
   * - core flops behind clock gates (gate enable latched in the low phase, then one edge)
     - 2 ``clk_core``
     - 1.5 ns
   * - far end of the toggle pair: sample the foreign reset twice, then clear the toggle and the two delay flops
     - 4 ``clk_apb``
     - 40 ns
   * - core end of the toggle pair, same steps
     - 4 ``clk_core``
     - 3.0 ns at the rated clock

At the rated clocks the APB side is the slowest thing a reset must clear. A core reset must be sampled low by at least
one ``clk_apb`` edge, which a pulse longer than one period assures, and the APB side then holds its end of the pair
clear from two edges later until two edges after the release. The other side's cleared toggle passes its synchronizer
within that time. An APB reset reaches the core end in the same way on ``clk_core`` edges, so it must also last four
``clk_core`` periods: with a core period above 10 ns a 40 ns APB reset can end before the core clears its end, and a
toggle still in flight then completes a later core-backed access that the core never served, with the held return
word of an earlier read. A pulse that meets both minimums leaves no stale toggle in flight. In ``test_mode`` each
domain's own reset synchronizer is bypassed and the pin drives its resets directly, while the other domain still
samples it through its two flops, so the pulse itself must contain four edges of the other domain's clock, which the
two minimums hold in any phase. Both clocks must run during a reset.

Reset to the port flags
~~~~~~~~~~~~~~~~~~~~~~~

Outside shift, ``rst_core_n`` reaches ``shot_ready`` and ``dens_valid`` only through the asynchronous reset pin of
the second flop of each port's ``sdb_reset_sync`` (``DFFASRHQNx1_ASAP7_75t_R``), then its bypass gate and the AND
after the port flop. The kit models that flop's state inverted, so in its Liberty view the reset is a ``preset``
arc from ``RESETN`` to ``QN``:

.. code-block:: text

   ff (IQN,IQNN) {
     clear : "!SETN";
     preset : "!RESETN";
   ...
   pin (QN) {
     function : "IQN";
     timing () {
       related_pin : "RESETN";
       timing_sense : negative_unate;
       timing_type : preset;

The arc exists, but the timer follows preset and clear arcs only when a setting of the timing engine turns them
on. No SDC command does that, and sign-off times with them off, so a ``set_max_delay`` from ``rst_core_n`` to
these ports matches no path and the constraints give none. The path is therefore not timed. The ports' recovery
checks at ``RESETN`` and the clocked paths from ``QN`` to the ports are timed as usual.

The bench stands in for the missing bound. At every ``clk_core`` edge after the core reset falls, except an edge at
the same instant, it fails a run in which ``shot_ready`` or ``dens_valid`` is high while ``rst_core_n`` is low
(the port rules in ``tb/sdb_tb.sv``). The ``resets`` run (``+test=resets``) asserts the core reset 0.3 and 0.55 of a
period after an edge in traffic, alone, with the APB reset, overlapping it and in each cycle of a core-backed APB
transfer. The ``bist`` run adds a core reset during the post-reset clear. The ``resets`` run passes in Verilator on
the frozen RTL (``tb/run_bench.py verilator --only test=resets``, commit 2147edb). Note that the bench has no
delays, so it shows the gating and not the time that the reset takes.

``make reset-ports`` reads that time on a routed layout with the arcs turned on (``LAYOUT_DIR`` names another
layout folder). On the released layout, the routed layout of commit 778f62c that release 1.0 (commit fa0602d)
holds, run at commit 8c1fa8b at the slow corner, it gave:

.. list-table:: Reset to the port flags at SS, preset arcs followed
   :header-rows: 1

   * - port
     - ``RESETN`` to ``QN``
     - ``rst_core_n`` to port
     - one core period less the port's output budget
   * - ``shot_ready``
     - 117.1 ps
     - 386.2 ps
     - 440 ps
   * - ``dens_valid``
     - 104.5 ps
     - 470.0 ps
     - 410 ps

``dens_valid`` would miss such a bound by 60.0 ps. Its synchronizer takes the reset 101.8 ps after the
``shot_ready`` one does, through two more buffers of the reset net. The earlier layout of commit fe63807 gave
459.0 ps. On release 1.1's ECO layout (``make reset-ports LAYOUT_DIR=build/eco`` at commit c4cd1cf, on the ECO of
commit 330f2e3) the paths take 406.9 ps to ``shot_ready`` and 502.7 ps to ``dens_valid``, which would miss by
92.7 ps. The ECO's placement repair put two buffers into the reset net ahead of both synchronizers
(``eco1_place_repair_1`` and ``eco1_place_repair_2``), so the ``dens_valid`` synchronizer takes the reset 27.4 ps
later, and its bypass and AND gate take 4.4 ps more.

``make reset-ports`` checks both ports against that bound and fails on a miss. The bound is one core period of the
layout's grade, the same as the SDC's bound on the crossings and resets, less the port's output budget, so at
1.5 GHz (``SDB_CORE_PERIOD_PS=666.6``) it is 366.6 ps for ``shot_ready`` and 336.6 ps for ``dens_valid``. The misses
on both releases' layouts stand as open items.

BIST
----

A BIST start from APB sets the input block, so ``shot_ready`` falls. ``sdb_tile_ctrl`` waits until the FIFO, pipes,
queues, bank pipelines and drain are all idle and the post-reset clear has finished, then starts ``sdb_mbist``. If a shot
was accepted since the last marker, that tile is lost and tile_lost is set. The engine runs March C- on all 18 macros in
parallel through the wrappers: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). A macro reads address
a in one cycle and writes it in the next, one idle cycle separates the elements, and the 64-word FIFO macros follow on
addresses 0 to 63. The run takes about 800 core cycles (six passes of 128 addresses plus the idle cycles) and leaves every
word at zero, so the banks need no new clear. Each wrapper compares its read data with the expected bit and keeps a fail
flag, which gives the 18-bit BIST_FAIL map.

In the ``bist`` mode the BIST paths are timed at the functional clocks, with the select of each wrapper's mux set by case
analysis. A bench run plants a stuck bit through the macro model and checks that BIST reports it in that macro's bit.

Scan
----

Every functional flop is a scan flop. Only the reset synchronizers, whose flops have an asynchronous clear, stay out of
the chains. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk_core`` flops, balanced within 2% of each
other, and chain 15 holds the ``clk_apb`` flops, so no chain crosses a clock domain. The first flop of a synchronizer is
never the last flop of a chain. Chains are stitched in placement order after the first global placement. Both clocks shift at 100 MHz with
``test_mode`` and ``scan_en`` high, and every port is budgeted at 3 ns in that mode.

With about 19,000 flops (estimate), the core chains hold about 1,250 flops each, and the 2% band allows about 25 flops
between the longest and the shortest. A pattern load takes about 1,250 shifts, 12.5 us at 10 ns.

Clocking and constraints
------------------------

``clk_core`` clocks everything except the APB slave and its crossing end, which run on ``clk_apb``. Both clock pins are
on the south edge. The core tree feeds the 11 clock gates and the ungated flops. Clock buffers are kept out of the strip
where the pipes meet the bank field, because the virus current and the routing both gather there (see Clock structure).

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - core register to register
     - 740.7 - 22 = 718.7 ps
   * - ``shot_*`` pin to input register
     - 740.7 - 300 - 22 = 418.7 ps
   * - output register to ``dens_*`` pin
     - 740.7 - 330 - 22 = 388.7 ps (also ``dens_ready`` to the output load enables)
   * - ``apb_*``
     - 10,000 - 5,000 - 22 = 4,978 ps
   * - every port in ``shift``
     - 10,000 - 3,000 - 22 = 6,978 ps
   * - bank add (worst internal path)
     - SRAM clock to output 218 ps plus 10% derate, forward mux and 16-bit saturating add, about 575 ps (estimate)
   * - clock-domain crossings and asynchronous inputs
     - set_max_delay 0.74 ns, hold false path
   * - hold uncertainty
     - 8 ps, checked at the fast corner as well

A register sits next to every port, input or output, so each port budget is spent on a single short path. The constraints are
kept per mode: ``func``, ``shift`` (both clocks 10 ns, ``test_mode`` and ``scan_en`` at 1) and ``bist``.

Floorplan
---------

.. code-block:: text

   y 121 +--------+-------------------+----------------------------------------------+
         |        |                   | B0 pair  | B1 pair  | B2 pair  | B3 pair      |  north macro row
   y  87 |  shot  |  pipe 1           +----------------------------------------------+
         |  pins  | F  decode area    |  bank queues, BIST muxes, crossbar landing,  |
         |  and   | I  pack issue --> |  drain collection           --> out register | dens pins
         |  input | F  pack issue --> |                                              | (east)
         |  reg   | O  pipe 0         +----------------------------------------------+
   y  34 |        |                   | B4 pair  | B5 pair  | B6 pair  | B7 pair      |  south macro row
   y   0 +--------+-------------------+----------------------------------------------+
         x 0     x 10                x 84                                         x 191
                  APB, clocks, resets and test pins on the south edge

Outline
~~~~~~~

.. list-table:: Core area
   :header-rows: 1
   :widths: 55 45

   * - item
     - area
   * - 16 x ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 4,494 um2
   * - 2 x ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 468 um2
   * - standard cells: 19,000 flops at 0.29 um2 and 66,000 other cells at about 0.1 um2
     - about 12,000 um2 (estimate)
   * - total at 62% utilization
     - 16,962 / 0.62 = 27,360 um2
   * - at 1.6 : 1
     - 209.2 x 130.8 um, taken as 210 x 131 um (27,510 um2, 61.7%)

The outline follows from the synthesis area of the RTL frozen at commit 495bc41. Its netlist has 58,053
cells and 13,393 um2 of area, register files included, well below the estimate above. The cells (8,531 um2), the
area that scan adds (846 um2) and the macros (4,962 um2) at 62% give a die of 191.214 x 120.96 um, 23,129 um2
at 1.58 : 1. Its height sits on a 2.16 um grid, where rows and M4 tracks meet, so that the north macro row stands on
the register files' pin grid.

Bank field and channel width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is a pair of 128x64 macros with a channel between them: buffer 0 on the left, mirrored (MY), and
buffer 1 on the right (R0), so the 210 signal pins of each macro, on its west edge in M4 at a 0.144 um pitch, all face
the channel. The channel holds the bank's read-modify-write datapath only. The queues, the wrappers' BIST muxes and
comparators and the clear muxes sit at the channel mouth in the middle band. Banks 0 to 3 make up the north row against
the top edge (y 97.4 to 131), and banks 4 to 7 the south row against the bottom edge (y 0 to 33.6).

The channel is 10 um wide. It holds a 64-bit forward mux, four 16-bit saturating adders and the registers of the
read-modify-write steps, roughly 1,000 cells or 140 um2 of its 336 um2 (estimate), and it receives 420 macro pins. A pair
is then 2 x 8.36 + 10 = 26.72 um, four pairs need 106.9 um, and the field is placed against the east edge from x 103.1.
Area and aspect are fixed, so each micrometre of extra channel width costs the west region 4 um of width, about
520 um2.

.. list-table:: Bank pair x positions, um
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pair
     - buffer 0 (MY)
     - channel
     - buffer 1 (R0)
     - banks
   * - 0
     - 103.12 to 111.48
     - 111.48 to 121.48
     - 121.48 to 129.84
     - B0 north, B4 south
   * - 1
     - 129.84 to 138.20
     - 138.20 to 148.20
     - 148.20 to 156.56
     - B1, B5
   * - 2
     - 156.56 to 164.92
     - 164.92 to 174.92
     - 174.92 to 183.28
     - B2, B6
   * - 3
     - 183.28 to 191.64
     - 191.64 to 201.64
     - 201.64 to 210.00
     - B3, B7

Banks 0 to 3 serve block rows 0 and 1 of every drain beat, which leave on ``dens_data[127:0]``, and banks 4 to 7 serve
rows 2 and 3 on ``dens_data[255:128]``.

.. list-table:: Utilization by region (estimate from the unit counts at 0.14 um2 a cell)
   :header-rows: 1
   :widths: 30 20 30 20

   * - region
     - area
     - contents
     - utilization
   * - west, x 0 to 103.1
     - 13,510 um2
     - FIFO macros, input, 2 pipes, APB: 468 + 8,470 um2
     - 66%
   * - bank field, x 103.1 to 210
     - 14,000 um2
     - 16 macros, banks, queues, drain, BIST: 4,494 + 3,460 um2
     - 57%
   * - eight channels
     - 2,690 um2
     - read-modify-write datapath
     - set at the first placement

The crossbar and drain buses run east and west in the middle band (y 33.6 to 97.4, 63.8 um), between the two macro
rows, so they do not compete with the grid over the macros. The crossbar has 2 x 8 buses of 74 wires (64 data, 7 address, valid, marker, tile), 1,184 wires, and the
drain 256 more. The band offers 1,329 M4 tracks (0.048 um pitch) and 996 M6 tracks (0.064 um pitch), so these buses take
about 62% of its horizontal tracks where they all run side by side, and less further east, where buses end at their
banks (estimate before routing). The first placement's utilization by region and congestion map confirm the channel.

FIFO and pins
~~~~~~~~~~~~~

The two FIFO macros stand about 9.5 um in from the west edge at mid-height, the slot 0 half south (next to pipe 0) and
the slot 1 half north, mirrored so that their pins face east towards the pipes. The input register and screen sit in the
strip between the pins and the macros, within the 418 ps input budget.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 40 10 40

   * - edge
     - pins
     - count
     - placement
   * - west
     - ``shot_data[127:0]``, ``shot_valid``, ``shot_ready``
     - 130
     - bit 0 at the south end and ascending northwards, so slot 0 faces its FIFO half
   * - east
     - ``dens_data[255:0]``, ``dens_valid``, ``dens_last``, ``dens_ready``
     - 259
     - the middle band, bit 0 at the south end and ascending northwards
   * - south
     - APB (81), ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``, ``test_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 119
     - the western part of the edge
   * - north
     - none
     - 0
     -

Along each edge the pins are in bit order. The spans, layers and pitches as laid out are in the integration notes,
Outline and pins.

Clock structure
~~~~~~~~~~~~~~~

The ``clk_core`` tree starts from a trunk that the flow places itself, and the tree builder builds the rest. Every
position below is computed in the tree stage from the placed design and from the floorplan's region boxes, so the
structure follows the outline. The figures are those of the outline at RTL freeze as the flow builds it, 191.214 x
120.96 um.

``clk_core`` enters on the south edge at x 29.05 um, below the pipe region. The root buffer stands on the pin in the
first row, and from it the trunk splits into two taps. The sinks are divided by the centre line of the strip (x 81.3
um): the two pipe gates and the ungated registers and FIFO macros west of that line go to the pipe tap, and the eight
bank gates, the drain gate, the 32 clock pins of the bank register files and the ungated registers east of it go to
the field tap. Each tap is placed at the mean position of its sinks.

.. list-table:: Trunk of clk_core
   :header-rows: 1
   :widths: 20 25 55

   * - cell
     - position, um
     - drives
   * - root
     - 29.05, 1.0
     - both taps, 46 um and 145 um of trunk away
   * - pipe tap
     - 24.8, 42.4
     - 716 sinks, the pipe gates among them
   * - field tap
     - 122.2, 53.0
     - 144 sinks, in the middle band, from where the tree reaches both macro rows through the bank channels

Each clock gate is moved to the mean position of the registers that it clocks, and a gate whose mean falls in the
strip goes 1 um beyond its nearer edge. The pipe gates then sit at x 50 in the pipe region and the drain gate near the
east edge (180, 62). Each bank gate sits in the middle band or in a bank channel. Many bank registers lie at the west
end of the field, so four of the bank gates sit in the westmost channel (x 97 to 100).

The root, the taps and the trunk nets are held, and the tree builder builds everything below them on the whole
clock, with a skew bound of 30 ps (4% of the 740.7 ps period). It balances every gated branch against the ungated
registers, and it places its own root buffer in front of the held one only if the pin net is left free, so the pin
net is held as well. The pipes' gated branches are the deepest, so the pipe gates hang close to the pipe tap and the
field side is padded to meet them.

The strip runs from 18 um west to 12 um east of the bank field's west edge, x 66.3 to 96.3 um. While the tree is
built, a placement blockage covers it, so no tree cell is placed there, and the registers inside it are reached by
leaf wires from either side. A register in the middle of the strip is 15 um from the nearest place where a leaf
buffer may stand. The blockage is removed before timing repair.

The insertion delay is about half of the period. On the routed layout of the clock structure run, ``clk_core``
reaches its sinks 350.6 to 371.5 ps after the pin at the slow corner, with a skew of 20.9 ps. ``clk_apb`` keeps
the tree builder's own tree from its pin.

Power grid and IR
-----------------

Power comes down from bumps above the block through M8 and M9 straps 1.75 um wide, the widest the layers allow,
with each rail's straps every 50/9 um, so that every pad stands over three straps of its own rail. From there M7, M6
and M5 straps every 5.4 um a rail reach the M2 and M1 rails. Between x 66.3 and 96.3 um, where the pipes meet the bank
field, the virus current is highest and routing is most crowded, so the M5 and M7 straps are doubled there, at the
quarter points of the pattern (M5 only where it keeps clear of the south edge pins). Each bank channel gets an M5
strap of both rails at each macro wall, since the macro halo removes the regular strap there. Each macro gets M5
straps over its M4 supply pins, and the FIFO pair's grids join across the gap between the two macros. Signals use
M1 to M7.

Each rail has its own array of 16 um pads at a 50 um pitch. The two arrays are placed about the die centre and
offset by (25, 25) um, and a pad is kept when it lies entirely on the die. On the outline at RTL freeze (191.214 x
120.96 um) that keeps 8 pads a rail. The flow writes them, with feed points every 2 um along each of the pad's own
straps, to the sign-off's power sources.

.. list-table:: Bump pads on the outline at RTL freeze (x of the middle strap under each pad, y of its centre, um)
   :header-rows: 1
   :widths: 15 45 40

   * - rail
     - x
     - y
   * - VDD
     - 33.107, 83.111, 133.115, 183.119
     - 47.98, 97.98
   * - VSS
     - 8.105, 58.109, 108.113, 158.117
     - 22.98, 72.98

Sign-off feeds each rail at the M9 strap points under its pads. The block is one level, so the whole limit applies
between those points and the cell and macro supply pins.

.. list-table:: IR budget per rail, typical corner (0.70 V)
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - limit, at 1.25 x virus power
     - 3%
   * - limit at virus power (static drop scales with current)
     - 3 / 1.25 = 2.4%, 16.8 mV on VDD and 16.8 mV on VSS
   * - design aim on the worse rail
     - 2.2%, 15.4 mV
   * - virus power
     - about 95 mW (estimate), 136 mA on each rail, 17 mA a pad; sign-off reads 84.5 mW over the window in which
       both pipes retire and a drain runs
   * - of which macros (fixed for IR)
     - 16 x 1.8 + 2 x 1.0 = 30.8 mW, 44 mA, in the two macro rows. Sign-off reads the register files' timing views
       without their power, so that this figure is all that they draw.

Each rail's drop is reported separately, and the grid is sized for whichever is larger. An early estimate of each rail is made
at placement, before the grid is routed, and the sign-off IR check on the routed block gives the final figure.

Flops and clock buffers use RVT cells and logic uses LVT. SLVT is used only on paths that need it, and never for more
than 28% of the cells.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - plan
     - status
   * - cells at ``PIPES=2``
     - about 85,000 planned: pipes 2 x 28,000, queues 7,500, banks 12,000, drain 2,000, input and FIFO control
       1,500, BIST and wrappers 3,000, APB and crossings 2,500
     - 58,053 synthesized at RTL freeze, because one pipe came to about 16,400 cells, not 28,000
   * - cells at ``PIPES=1``
     - about 55,000 planned
     - about 40,600 synthesized
   * - flops
     - about 19,000, 15 chains of about 1,250 on ``clk_core``, one on ``clk_apb``
     - estimate
   * - critical path
     - bank add, about 575 ps of 718.7
     - estimate
   * - port paths
     - 418.7 ps in, 388.7 ps out
     - derived
   * - IR
     - 2.4% per rail at virus power, aim 2.2%
     - limit
   * - latency
     - 14 cycles measured, 15 or 16 with updates in flight (interface, Latency and throughput), limit 22
     - bench
   * - rate
     - 0.90 shots a cycle per pipe, limit 0.75
     - modelled

Workloads
---------

The sustained workload has the rate model's mix: 50% rectangles, 25% trapezoids and 25% triangles, with sides drawn
from 16 to 768 and positions drawn uniformly, in full beats, 2,048 shots to a tile, while ``dens_ready`` stays high. The
rate per pipe is measured once the pipeline is in steady state.

The virus is built to load every bank and both pipes at once. Each window starts on a word column, covers at least 12
of its 16 cells and sends all four of its words. In each beat the two slots take the two word columns of one bank
word, one even and one odd, so that every bank takes one update a cycle. Each pipe alternates between two shot forms,
a trapezoid and a rectangle, picked by a search over legal full windows with a model of the pipe registers. Between
its two forms, pipe 0 flips 871 and pipe 1 853 of the 1,790 decode, clip, depth, square, area and pack register bits,
where shots of the rate model flip about 410. Even beats give a bank word its first shot and odd beats the second shot
of a word hit five steps before, so that reads of empty and of filled words alternate, and the bank addresses step
between the two halves of a bank. Which slot takes the even column changes with the beat and with the word, so that
neighbouring words of a bank sum different pairs of forms and the drain's reads differ from beat to beat. A marker
every 259 beats keeps a drain running for all but a few cycles of each tile, and the shot FIFO takes up the cycles in
which the pipes wait at the marker barrier. The power and IR analysis of sign-off runs on the virus, and the sustained
workload's power is computed in the same way to compare.

Release 1.1: saturation count
-----------------------------

The host flags over-dense tiles by the number of cell sums that clip at 65535, which release 1.1 counts in the
register SATURATED (see the interface). We add it as a functional ECO on the routed database of release 1.0, so that
chip integration keeps the released layout, pins and timing views except where the change touches them.

The count starts at each bank's write stage, where ``s2_valid`` and the four lane carries ``s2_carry`` already say
which lanes clipped. The bank registers the number of clipped lanes (0 to 4) on the free-running core clock, because
on its own gated clock the register would hold its last value while the bank is stopped and count it again in every
cycle. The eight bank counts travel from the bank field to the core registers at the south edge, about 140 um from
the middle of the field and up to 210 um from the farthest bank. The sum is therefore registered twice on its way, so
that a long wire can run between two registers with no logic on it. The ECO places each new cell at the centre of
its connections, which puts both sum registers and the counter beside the field (about x 135, y 61 um). The long wire
then runs from the counter through the read mux to ``rsp_rdata``, in a whole cycle of its own, and that path meets
timing on the ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - register
     - flops
     - contents
   * - ``g_bank[b].u_bank.saturated_lanes``
     - 8 x 3
     - clipped lanes of bank b's write stage in the previous cycle
   * - ``u_core_regs.saturated_total``
     - 6
     - sum of the eight bank counts (0 to 32)
   * - ``u_core_regs.saturated_event``
     - 6
     - the same sum one cycle later, beside the counter
   * - ``u_core_regs.saturated_count``
     - 32
     - SATURATED

An addition written to its bank in cycle n reaches ``saturated_count`` at the edge that ends cycle n + 3, so a read
served in cycle m sees every addition written up to cycle m - 4. The APB side adds 0x030 to its core-backed decode,
and the core's read mux takes ``saturated_count`` at word 0xC.

The ECO keeps the start database as it is wherever the change does not reach. The patch is synthesized with the
unchanged script, so registers keep their names, and the fan-in cones of the new registers, of ``rsp_rdata`` and of
the ``clk_apb`` registers that follow the decode are brought into the database, cut at register, macro and port pins.
Gates that lose every load are removed. Each new flop becomes a scan flop in the shortest core chain near it, takes its
clock from the nearest leaf of the ungated ``clk_core`` tree, and is placed on free sites with every start cell fixed.
Only new nets and nets that gained or lost pins are routed again. The rules are listed with the patch in ``eco/``.

Release 1.2: the 1.5 GHz grade
------------------------------

The chip also takes a faster grade of the same block: release 1.1's function with ``clk_core`` at 1.5 GHz (666.6 ps),
in release 1.0's outline and pins so that it drops into the same place in the chip's floorplan. The grade is a new
layout of release 1.1's sources, not an ECO, and it is signed off as a configuration of its own (``sdb_fast``).
Releases 1.0 and 1.1 keep their layouts.

Every target of release 1.0 holds with the period scaled and the port budgets kept in picoseconds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.35 GHz grade
     - 1.5 GHz grade
   * - core period, setup at SS with 5% OCV and 22 ps uncertainty
     - 740.7 ps
     - 666.6 ps
   * - shot bus: outside budget
     - 300 ps
     - 300 ps
   * - density bus: outside budget
     - 330 ps
     - 330 ps
   * - crossings and asynchronous inputs
     - 740 ps
     - 666.6 ps
   * - reset to ``shot_ready`` / ``dens_valid`` (one period less the output budget)
     - 440 / 410 ps
     - 366.6 / 336.6 ps

The room that a port path has inside the block is the period less the outside budget and the 22 ps of uncertainty,
less the capturing register's setup and the 5% OCV between the mean clock arrival, from which the budgets count, and
that register's own clock. On the grade's tree this leaves about 275 ps after the shot bus and about 232 ps from
``dens_ready`` to the output register's load enables, against some 350 and 310 ps at 1.35 GHz. The SDC takes the
grade's period from ``SDB_CORE_PERIOD_PS`` and sets the one-period bounds from it, so the same constraint files serve
both grades.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's layout met 740.7 ps with 18.1 ps to spare, with its worst path in pipe 0's area unit (``depth`` to
``depth_square_high``), so the grade needs some 74 ps more on its worst paths. We take it from three places:

* Synthesis at the grade's period. Synthesis maps the pipes' decode and area arithmetic for 666.6 ps, and its own
  estimate at 666.6 ps misses by 51 ps against 48 ps for release 1.0's run at 740.7 ps, so the logic comes out
  deeper-sized but not slower by the period's difference.
* SLVT cells. The grade's layout may use SLVT logic, which repair swaps in only on the paths that need it; synthesis
  keeps to RVT and LVT, and the scan flops stay RVT, since the stages bar every scan cell from repair. The port
  synchronizers of the reset path are the only SLVT flops. The SLVT share must stay under 28% of cells.
* A 10 ps setup margin in every timing repair, so that the extracted sign-off keeps slack after the flow's own
  estimate.

The floorplan, the macro slots, the bumps and the clock structure are release 1.0's. The bank's one-cycle path, from
the register file's read data through the add to the ``s2_sum`` register, keeps its release 1.0 shape. At 666.6 ps it
has 666.6 ps less 22 ps of uncertainty, 240 ps of access (218 ps with the register file's 10% derate), about 33 ps of
the register's setup and some 32 ps by which the register file's ``rclk`` on the ungated field branch arrives after
the gated ``s2_sum`` register's clock: about 340 ps for the adder and the forward mux. It becomes one of the grade's
worst paths, and its slack rests on the register file's typical-only view, so it is an estimate. A register file
whose access at SS scaled like a flop's clock to output (1.46 times the typical figure) would take that path some
50 ps over, and the grade keeps no margin for it. 1.5 GHz therefore holds for the register file view as it stands.

Reset to the port flags
~~~~~~~~~~~~~~~~~~~~~~~

The grade's reset path to each port flag is built rather than left to the reset net's tree (``flow/reset_path.tcl``,
at placement). Each port's synchronizer, its bypass gate and the port gate are placed beside the port's output buffer
and take SLVT cells, and an inverter chain of its own carries ``rst_core_n`` from the pin's input buffer to the
synchronizer: about 245 um to ``dens_valid`` on the east edge and 146 um to ``shot_ready`` on the west edge. With
about 60 ps from ``RESETN`` to ``QN`` in the SLVT flop and some 85 ps through the gates and the output buffer, the chain
has about 190 ps for 245 um. The chain, the gates, the nets from each synchronizer to its port and the pin's input
buffer with its net are held from repair, and the synchronizer flops from the tree stage on, so that no later stage
adds delay there. Hold at the two port pins then rests on the synchronizers' clock.

The bound is the one of the section Reset to the port flags, one period less the output budget. A reading that also
takes the 22 ps of setup uncertainty from it gives 344.6 and 314.6 ps, and the grade is held to that tighter figure too
in its run record.

Power and drop
~~~~~~~~~~~~~~

Dynamic power grows with the clock, so the virus draws about 11% more than release 1.1's 95.2 mW, some 106 mW. The
drop scales with it, from 1.41% to about 1.6% on the same grid, within the 2.4% bar. The virus and sustained windows
are measured again at the grade's period, since the bench's runs end at other times.

Release 1.3: spare cells and a metal-programmable ID
----------------------------------------------------

After tape-out a small change must be possible by new metal masks alone, with the base layers (wells, implants,
active, gate and the cells' own first metal) reused. Release 1.3 therefore adds two things to the 1.5 GHz grade: an
ID register whose bits can be changed in metal, and a designed set of spare cells. The result is a new layout,
``sdb_spare``, with release 1.1's function at 666.6 ps and every target of the grade. A first metal-only change on its
routed database, ``sdb_metal1``, proves both. Releases 1.0, 1.1 and 1.2 keep their layouts.

Metal-programmable ID
~~~~~~~~~~~~~~~~~~~~~

Each of the 32 ID bits comes from a small wrapper, ``sdb_metal_bit``, like the clock gate and synchronizer wrappers.
It holds one tie-high and one tie-low cell of the kit, and its output is wired to the one that gives the bit's value.
Synthesis drops a kit cell that nothing reads, even one that the RTL instantiates, so the wrapper marks both cells
``dont_touch``. The layout holds them as placed. Each pair stands beside the read gate of its bit in the APB read
logic, so a change of the bit moves one short net from one cell's output to the other's and nothing else. The base
reads 0x5344_4201 as before, so the bench and equivalence with release 1.1's RTL are unchanged. Bits 7:0 are the metal
revision, which a metal change raises.

Spare cells
~~~~~~~~~~~

The spares stand in clusters on a grid of 24 um from the core's south-west corner: 8 columns at x = 12, 36, ... 180 um
and 5 rows at y = 12, 36, ... 108 um. A grid point that falls on a register file moves to the nearest row stretch
that holds a cluster, which puts the bank field's clusters into its channels. The clusters nearest to any register
of the core and APB registers, where register map changes land, hold four 4-input NANDs and four 4-input NORs instead
of two, so that the first level of an OR of a whole 32-bit counter stands within reach of every bit. Every point of
the core lies within 24 um of a grid point along the wires, give or take the moved points and the top row (12.96 um
from the core's edge), so the bound that counts is the one that ``scripts/spare_check.py`` measures on the layout,
from each logic cell's centre to the nearest spare, Manhattan, failing at 25 um. Each cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - cell
     - count
     - use
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - polarity, the select of a mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - two-input logic
   * - ``NAND4xp75``, ``NOR4xp75``
     - 2, 2
     - wide AND and OR (the kit has these only in fractional drives, of which xp75 is the larger)
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - and-or and or-and
   * - ``XOR2x1``
     - 1
     - compare and parity
   * - ``AO22x1``
     - 1
     - 2:1 mux with a spare inverter on the select (the kit has no mux cell)
   * - ``BUFx4``, ``BUFx8``
     - 1, 1
     - about 50 um of wire, and hold delay
   * - ``SDFHx1``
     - 2
     - scan flops
   * - ``TIELOx1``
     - 2
     - hold every spare input low

The gates are SLVT, because a change must meet 666.6 ps with the spares' own drives and no sizing, and the scan
flops are the grade's RVT ``SDFHx1``. A cluster holds 21 cells (17 gates, 2 flops and 2 tie cells), and a
register cluster 25. With five register clusters, as on the base's layout, the 40 clusters hold 780 spares and 80
tie cells, 1.3% of the base's 61,172 synthesized cells, with 700 SLVT gates, far below the 28% SLVT bar. Every spare
input is tied low through the cluster's tie cells, so a use only cuts a tie net and reconnects it, and the outputs are left open. The gates are
held from every repair. The spare flops take ``scan_en``, a tied-low data input and the free-running ``clk_core``,
so a used flop is clocked whatever the enables do, and the stitching stage puts them into the core chains, which it
keeps within 2% of each other by count. Of the grade's 11,604 core flops only 881 are on ungated leaves, and eight
grid points have none within 24 um, so the tree builder must grow free-running branches there. The grade's skew is
25.5 ps against 30. Had the spares broken the bound, the flops of the clusters far from an ungated leaf would have
taken their region's gated leaf, but the base's first layout gives 25.3 ps with all 80 on the free-running clock. Their names begin
with ``spare``, and they are placed by query after global placement and drawn in the layout picture by type.

The spares add leakage, and the 80 flops add about 0.7% to the clock tree's sinks. Both are in the power figures.

Routing for metal changes
~~~~~~~~~~~~~~~~~~~~~~~~~

A net that a metal change touches is routed again as a whole, so its old wires go too. The plan's target is that a
change touches at most eight masks, M2 to M5 and V1 to V4. The base therefore gives M2 to M5 alone to the nets that a
likely change taps or cuts: the spares' tie nets, the ID pairs and their read nets, and every net of the core and APB
registers, where status bits, counters and the read paths lie. The change itself is routed in a session of its own
from the base's DEF, in which every other net is held as fixed special wiring, on M2 to M5, and its wiring is put
back into the base's DEF. M1, M6 to M9 and their vias then stay as in the base, and ``[frozen]`` judges them. A reconnected pin still takes a
new ``VIA12``, whose M1 pad lies on the cell's M1 pin. The mask comparison therefore judges merged geometry layer by
layer, where a pad inside its pin changes nothing, and the change's routing keeps the pads on the pins. If the sign-off
counts a moved pad as M1 wiring, the change touches nine masks, and that is listed as open.

The first metal change
~~~~~~~~~~~~~~~~~~~~~~

``sdb_metal1`` reads ID 0x5344_4202, and STATUS bit 6 (``saturated``) is high while SATURATED is non-zero. The core
reset clears SATURATED and so the bit, and the bit is read like the other STATUS bits. Both hold for this build only
(see the interface).

The ID takes two reconnections: bit 0 moves to its tie-low cell and bit 1 to its tie-high cell, and the cell that
each bit leaves gets a net of its own, as the unread cell of every pair has in the base. The STATUS bit needs the
polarity of the netlist. Every register is a scan flop that gives its value out only on ``QN``, so the 32 nets that
leave ``saturated_count`` carry the complement of the count. Eight 4-input NANDs on those nets give the OR of four
bits each, and two 4-input NORs tell that no bit of each half is set. An inverter on ``req_addr[2]``'s ``QN`` and a
4-input NAND with the other address bits give the complement of the decode of word 0x4, and an ``AO22`` of these
terms is low exactly while the count is non-zero and word 0x4 is read. The term cannot go in at ``rsp_rdata[6]``'s
data pin, where one gate holds both the read data and the hold, because there it would bypass the read enable. It
goes in at the net nearest to that pin that carries bit 6's read data alone, through an inverter and a 2-input NAND,
15 spares in all. The polarity at the cut is read from the cells' functions, since synthesis may build the hold as an
``OAI21`` (as in the grade) or an ``AO32`` (as in the base). The counter stands 21.7 um from ``rsp_rdata[6]`` near the
south edge with the register clusters beside both, so the cone has the whole 666.6 ps period less the counter's clock
to output (the counter's own worst setup slack is 171.6 ps), and hold at FF is the counter's own path through four
gates or more. The three register clusters nearest to the counter hold eight 4-input NANDs within reach of its bits
and the decode needs a ninth, so one group of four bits takes a NAND of the next cluster, 31.6 um away.

Release 1.4: power recovery
---------------------------

``sdb_lp`` is release 1.1's function, ID and registers included, at the 1.35 GHz core clock (740.7 ps), laid out
anew in release 1.0's outline and pins. It must draw at most 72.28 mW in the sustained workload, 10% below the
80.32 mW of release 1.1's layout. The RTL changes are a patch on release 1.1's sources (``eco/lp``), which make
applies to a copy, so releases 1.0 to 1.3 keep their sources and layouts.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On release 1.1's layout the sustained window draws 31.1 mW in the register files, whose figure is fixed, and 49.2 mW
in logic and clock: 21.7 mW sequential, 17.3 mW combinational and 10.2 mW in the clock tree (the sign-off power check
of ``make eco`` at commit 431454f with the sustained workload, grouped by unit from the same report). The saving
must therefore come from the flops and their clocks. The largest parts are the pipes' area units (13.4 mW), the
banks' read-modify-write stages (8.3 mW), the bank queues (7.2 mW), the pipes' pack registers (3.4 mW) and the gated
clock branches of the banks and pipes (4.6 and 3.1 mW).

Most of the flops behind the 11 clock gates of release 1.1 load in every cycle that their unit's gate is open,
whether or not their stage holds an update. A bank's gate is open in nearly every cycle of the sustained workload,
and in each such cycle its six queue entries take the update bus (the tail entry of each ring) or hold it through an
enable mux, and its three stage registers take whatever their stage before holds. We therefore give these register
groups clock gates of their own, so that they load only with an update.

Gating rules
~~~~~~~~~~~~

Every new gate is an ``sdb_clock_gate`` with ``test_mode`` on its test enable, so it is open in scan. Its enable is
a flop, or a few gates from flops, so it settles early in the cycle, because a gate's clock leads its registers'
clocks by the leaf delay (on release 1.1's layout the bank gates are clocked at about 160 ps and their flops at about
363 ps). A gate whose enable implies the enable of its unit's gate is fed from ``clk_core`` ahead of that gate, so
the tree keeps one level of gating. A gate whose enable does not is fed from the unit's gated clock. None of the
gated registers has a reset, so the reset, the post-reset clear and BIST need not reach their enables. The 11 gates
of release 1.1 stay as they are, with their enables.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

Paths start at ``g_bank[b].u_bank`` for a bank, ``g_pipe[p].u_pipe`` for a pipe and ``u_drain.u_queue`` for the
drain. The clock column names what each gate is fed from: ``clk_core`` ahead of the unit's gate (``clk`` in the bank,
``root_clk`` in the drain's queue) or the pipe's gated clock ``pipe_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - registers
     - gate, clock
     - enable
     - read only while
   * - ``g_queue[q].entry_marker[i]``, ``entry_tile[i]``, ``entry_addr[i]``, ``entry_data[i]``
     - ``g_queue[q].g_entry[i].u_clock_gate``, ``clk``
     - ``upd_valid[q] & count != 3 & tail == i``
     - the entry holds a token (between head and tail)
   * - ``s1_buf``, ``s1_addr``, ``s1_data``, ``pick_forward``, ``pick_s2``, ``pick_buffer``
     - ``u_s1_clock_gate``, ``clk``
     - ``read``
     - ``s1_valid``
   * - ``s2_buf``, ``s2_addr``, ``s2_sum``, ``s2_carry``
     - ``u_s2_clock_gate``, ``clk``
     - ``s1_valid``
     - ``s2_valid``
   * - ``s3_data``
     - ``u_s3_clock_gate``, ``clk``
     - ``s2_valid``
     - ``s2_valid`` of the cycle before
   * - ``u_decode.out_rect``, ``out_mirror_u``, ``out_mirror_v``, ``out_u0``, ``out_u1``, ``out_v0``, ``out_v1``,
       ``out_cut_line``, ``out_origin_x``, ``out_origin_y``
     - ``u_decode.u_clock_gate``, ``pipe_clk``
     - ``in_valid`` (the FIFO reader's head valid)
     - ``u_decode.out_valid``
   * - ``u_area.clip_rect``, ``clip_origin_x``, ``clip_origin_y``, ``column_open``, ``column_width``,
       ``column_near_line``, ``column_far_line``, ``row_open``, ``row_height``, ``row_near``, ``row_far``
     - ``u_area.u_clip_clock_gate``, ``pipe_clk``
     - ``u_decode.out_valid``
     - ``u_area.clip_valid``
   * - ``u_area.depth_origin_x``, ``depth_origin_y``, ``depth``, ``over_width``, ``over_height``
     - ``u_area.u_depth_clock_gate``, ``pipe_clk``
     - ``u_area.clip_valid``
     - ``u_area.depth_valid``
   * - ``u_area.square_origin_x``, ``square_origin_y``, ``depth_square_high``, ``over_width_square_high``,
       ``over_height_square_high``, ``low_difference``
     - ``u_area.u_square_clock_gate``, ``pipe_clk``
     - ``u_area.depth_valid``
     - ``u_area.square_valid``
   * - ``u_area.out_origin_x``, ``out_origin_y``, ``out_cells``
     - ``u_area.u_sum_clock_gate``, ``pipe_clk``
     - ``u_area.square_valid``
     - ``u_area.out_valid``
   * - ``u_pack.out_addr``, ``out_data``, ``out_mask``, ``out_clipped``
     - ``u_pack.u_clock_gate``, ``pipe_clk``
     - ``u_area.out_valid``
     - ``u_pack.out_valid``
   * - ``skid[e]``
     - ``g_gated.g_skid[e].u_clock_gate``, ``root_clk``
     - ``in_valid & (skid_first ^ skid_count[0]) == e``
     - loaded exactly as in release 1.1

The bank's stage registers and queue entries are gated from ``clk``, because an update in the queue, a read and
either valid stage each open the bank's gate. The drain's skid entries are too, since an arrival opens the drain's
gate. A pipe's stage groups are gated from the pipe's gated clock with their valid flop alone as enable. Their load
in release 1.1 is the pipe's advance, which comes from the issue stage's credits and the other pipe's marker and
reached the pipe's own gate with 28 ps to spare on release 1.1's layout, so it is left out of the new enables. The
update valid, by contrast, is in the queue entries' enables, although it reached the bank gates with only 40 to 50 ps
to spare there. An entry gate drives 73 flops and should stand well below the bank gate in the tree, where its
clock comes later. That path must be read on the derivative's layout.

Values while a stage is empty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gated group keeps its last update while its stage is empty, where release 1.1 loaded whatever the stage before
held. Every stage and every queue entry that holds an update (or a marker) holds release 1.1's value, because it was
loaded from a stage that did, by the same logic. Only these registers can differ from release 1.1, and each only
while the valid bit of the table is low: the queue entries that hold no token, the banks' three stage groups, and the
pipes' decode, area and pack groups. The skid entries never differ. No port can show the difference:

* A queue entry is read at the head alone, and a head that holds no token reaches only the grant logic, which
  ``queue_busy`` masks, and the register file's read address, while its read enable is low. That address therefore
  differs from release 1.1 in cycles with no read, and the register files then keep their read data.
* The bank's forward paths read ``s2_data`` and ``s3_data`` only through ``pick_forward`` and ``pick_s2``, which
  the read set from a forward compare that ``s1_valid`` or ``s2_valid`` qualifies. The write port and the
  saturation count take ``s2_*`` behind ``s2_valid``.
* A pack register reaches the issue stage, which fires only with ``in_valid``, and the update buses, which a bank
  writes only with the update valid.

Two assertions in ``sdb_bank`` check the forward paths in every bench run: ``forward_s2_valid`` (a forward from the
write stage comes with ``s2_valid``) and ``forward_s3_valid`` (a forward from ``s3_data`` comes with ``s2_valid`` in
the cycle before). The other reads are masked in the same expression that reads them.

Measures left out
~~~~~~~~~~~~~~~~~

* The drain's output register keeps its release 1.1 form. A gate by its load would take ``dens_ready`` from the pin,
  which reached the drain at about 790 ps on release 1.1's layout, where the drain's gate is clocked at 160 ps. A
  gate by a beat to load would hold ``dens_data`` where release 1.1 shows other data while ``dens_valid`` is low.
  The register loads a beat in nearly every cycle of a drain, so either gate would save little.
* A gate per bank word in the pack registers, open only for a word in the mask, would keep a bank's update bus still
  through the shots that leave it out. In the sustained run 3.2 of the 8 words of a shot are sent, and a third of
  the pack registers' bit changes go to words that are not. The mask itself arrived at about 1005 ps on release 1.1's
  layout, 30 ps before its flops' setup, and is too late for a gate.
* The shot input's skid queues run on ``clk_core``, but their arrival valid comes from the FIFO's read data.
* The drain's beat parity and the banks' drain addresses (17 and 8 flops) load with an enable from other units.
* A gate per cell in the area unit's depth, square and sum stages, open only while the stage before holds a nonzero
  value for the cell or the cell's registers are not zero yet, would skip loads that write the zero a cell already
  holds. By the flop clock edges of the sustained window it takes the pipes from 3,973 to 2,931 edges a cycle, for 96
  more gates, some of them behind a few gates of logic on the depth registers, which stood on release 1.0's worst
  path. It was written and passed the bench, but it was not laid out for this release, whose target the gates above
  meet with 2.37 mW to spare.

Figures
~~~~~~~

Synthesis by the release's own script (``make eco-synth`` and ``make lp-synth`` at commit 5469fdb) keeps every
register of release 1.1 under its name. The enable muxes of the queue entries and skid entries go, which accounts
for most of the cells saved.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - synthesis
     - release 1.1
     - release 1.4
   * - cells
     - 58,796
     - 55,948
   * - registers
     - 11,686
     - 11,686
   * - clock gates
     - 11
     - 97
   * - cell area
     - 13,457.3 um2
     - 12,983.1 um2
   * - synthesis's own layout estimate at 741 ps
     - 62 ps short
     - 47 ps short

The gates' effect is counted as flop clock edges per core cycle in a bench run's power window: the registers behind
each gate, times the share of the window's cycles in which its clock runs (``make lp-gate-activity`` at commit
494e739, with ``LP_ACTIVITY_RUN=test=virus`` for the virus).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - flop clock edges per cycle
     - sustained, 1.1
     - sustained, 1.4
     - virus, 1.1
     - virus, 1.4
   * - ungated (shot input, control, registers)
     - 963
     - 963
     - 963
     - 963
   * - pipes
     - 3,973
     - 3,973
     - 4,313
     - 4,313
   * - banks
     - 5,498
     - 2,045
     - 5,576
     - 2,676
   * - drain
     - 192
     - 130
     - 800
     - 541
   * - total
     - 10,626
     - 7,111
     - 11,653
     - 8,494

The banks take almost all of the saving, 63% of their flop clock edges in the sustained window. In both power
workloads the pipes never carry an empty stage while they advance, so their stage gates save nothing there. They pay
off when the shot stream has gaps. Over the sustained run's window of the random run, the pipes' edges fall from 708
to 651 and the whole block's from 8,039 to 2,590, and in the ready-stress run from 700 to 139 and from 5,362 to 1,567
(commit cfb8e53, with ``LP_ACTIVITY_WINDOW=1033.41:2631.07``). The power of the derivative is measured on its own
layout.

Verification
~~~~~~~~~~~~

The derivative's copy (``make lp-src``) passes Verilator's lint (``make lp-lint``). Release 1.1's patched bench
passes its 12 runs on it in Verilator with every assertion and the lag check of SATURATED (``make bench-lp``), and
in four states (``make bench-lp-four-state``), and the reset, register, random and latency runs pass from random
start states 1 and 2. The sustained run gives 914 shots per 1000 cycles per pipe and the latency run 14 cycles, as
release 1.1 does. Release 1.0's own bench passes 11 of its 12 runs on the copy. Its register run expects 0x030 to
be unmapped and fails on SATURATED, with the same four lines as on release 1.1's own copy. ``make
bench-lp-forward-fails`` shows that the forward assertion catches a stale forward that the sums alone do not show.

Two checks hold the derivative to release 1.1's function (run record Function of the power-recovery derivative
against release 1.1, at commit 1149041). ``make lp-trace-compare`` runs all 12 runs of release 1.1's bench on both
copies and finds every port of ``sdb`` alike after each of 179,296 ``clk_core`` and 13,643 ``clk_apb`` edges. ``make
lp-register-equiv`` compares the two synthesized netlists register by register, with the new gates read as load enables. The
registers of the table above are the only ones whose inputs differ. With them cut from both netlists nothing is left
open, and each of their 215 instances (10,178 bits) is open on its own, ``entry_tile`` aside, which synthesis removes
from both. Both netlists prove equal to their own RTL (``make lp-rtl-equiv``). Neither check proves that a stale
value never reaches a port. The traces show it for the bench's runs, and a gated register's own next state may change
unseen by the register comparison, as the stale forward of ``make bench-lp-forward-fails`` does.
