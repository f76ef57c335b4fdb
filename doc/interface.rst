Magway-SDB interface
====================

Magway-SDB takes mask-writer shots on its west port, adds the area that each shot covers in every cell of a 64x64-cell
density tile, and sends each finished tile out of its east port as 256 beats of 4x4 cells. An end-of-tile marker in the
shot stream closes a tile. Control, status and counters are read and written over APB on its own clock. This document
gives everything that can be seen at the ports, in enough detail to check the block from outside.

Ports
-----

All data ports are sampled and driven on the rising edge of their clock. Bit order on a bus is little endian.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.35 GHz (740.7 ps)
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``shot_data``
     - in
     - 128
     - core
     - two shot slots, slot 0 in bits 63:0 and first in order, slot 1 in bits 127:64
   * - ``shot_valid``
     - in
     - 1
     - core
     - ``shot_data`` holds a beat
   * - ``shot_ready``
     - out
     - 1
     - core
     - the block takes a beat at this edge
   * - ``dens_data``
     - out
     - 256
     - core
     - one beat of a drained tile, a 4x4-cell block of 16-bit cells
   * - ``dens_valid``
     - out
     - 1
     - core
     - ``dens_data`` holds a beat
   * - ``dens_last``
     - out
     - 1
     - core
     - high with the 256th beat of a tile
   * - ``dens_ready``
     - in
     - 1
     - core
     - the convolver takes a beat at this edge
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data, 0 for a write and for an error
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB
     - transfer done, with error
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use and BIST, 1 for scan
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - scan chains 0 to 14 on ``clk_core``, chain 15 on ``clk_apb``

Shots enter on the west edge, density leaves on the east edge, and APB, clocks, resets and test pins are on the south
edge.

Shot input
----------

Transfer rule
~~~~~~~~~~~~~

A beat is taken at each rising edge of ``clk_core`` at which ``shot_valid`` and ``shot_ready`` are both high. Only the
values at such an edge count. The source may raise or drop ``shot_valid`` and change ``shot_data`` in any cycle, and the
block never requires ``shot_valid`` to be held until the beat is taken. ``shot_ready`` comes from a flop, does not depend
on ``shot_valid`` and may fall in any cycle. It is gated after its flop with the core reset, so it goes low as soon as
``rst_core_n`` is asserted and no beat is taken at any edge while the core is in reset.

``shot_ready`` is low while the core is in reset or clearing its tile buffers after reset, while BIST is requested or
running, and while the shot FIFO lacks room for the beats already in flight.

Slot format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - field
     - bits
     - values
   * - opcode
     - 1:0
     - 0 empty, 1 shot, 2 end of tile (marker), 3 reserved
   * - shape
     - 3:2
     - 0 rectangle, 1 trapezoid, 2 triangle, 3 reserved
   * - cut
     - 5:4
     - corner removed from a trapezoid or triangle: 0 NE, 1 NW, 2 SW, 3 SE (ignored for a rectangle)
   * - x
     - 19:6
     - west edge, in 1/256 cell from the tile origin (0 to 16383)
   * - y
     - 33:20
     - south edge, in 1/256 cell from the tile origin (0 to 16383)
   * - w
     - 43:34
     - width in 1/256 cell, legal 1 to 768
   * - h
     - 53:44
     - height in 1/256 cell, legal 1 to 768
   * - reserved
     - 63:54
     - ignored

North is increasing y and east is increasing x. A rectangle covers x to x + w by y to y + h. A trapezoid is that
rectangle with its cut corner removed by a 45-degree line whose two legs are both min(w, h). A triangle is the same with
w = h, so the line runs corner to corner. A trapezoid with w = h is also a triangle.

Screen
~~~~~~

Every taken beat is screened as a whole. A dropped slot is counted in SHOTS_DROPPED and does nothing else.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - beat
     - result
     - SHOTS_DROPPED
   * - slot 0 opcode 2, slot 1 opcode 0
     - marker, closes the tile
     - \+0
   * - slot 0 opcode 2, slot 1 opcode 1, 2 or 3
     - whole beat dropped
     - \+2
   * - any other beat
     - each slot judged alone, as below
     -

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - slot, when judged alone
     - result
     - SHOTS_DROPPED
   * - opcode 0
     - ignored, whatever its other bits
     - \+0
   * - opcode 1, shape 0 to 2, 1 <= w <= 768, 1 <= h <= 768, and w = h for shape 2
     - shot accepted, SHOTS_IN + 1
     - \+0
   * - opcode 1 with shape 3, w or h of 0 or above 768, or shape 2 with w != h
     - dropped
     - \+1
   * - opcode 3
     - dropped
     - \+1
   * - opcode 2 in slot 1
     - dropped
     - \+1

Accepted shots of one beat belong to the same tile. A marker is not a shot and is not counted in SHOTS_IN. A beat whose
slots are both empty or dropped has no other effect.

Cell values
-----------

Window and tile
~~~~~~~~~~~~~~~

A shot is placed in the 4x4-cell window whose south-west cell is (x >> 8, y >> 8). The shot always lies inside its
window. Each of the 16 window cells receives the covered area of that cell, in units of 2\ :sup:`-15` of a cell (a fully
covered cell gets 32768). Cells with column or row 64 or above lie outside the tile and are dropped. A shot that drops at
least one cell whose value is not zero is counted once in CLIPPED_SHOTS. A cell outside the tile with a covered area that
rounds to 0 does not count.

Each tile cell is a 16-bit sum of the values of the tile's shots, saturating at 65535. All values are non-negative, so
the sum does not depend on the order of the shots.

Area and rounding
~~~~~~~~~~~~~~~~~

Coordinates inside the window are local, u = x' - 256 (x >> 8) and v = y' - 256 (y >> 8) for a point (x', y'), so the
shot spans u0 = x & 255 to u1 = u0 + w and v0 = y & 255 to v1 = v0 + h, and local values run from 0 to 1024. The shot is
mirrored so that its cut corner is the north-east one: NW mirrors u, SE mirrors v, SW mirrors both, and a mirrored
coordinate is u' = 1024 - u. In the mirrored frame the shot is [U0, U1] x [V0, V1] and keeps the points with
u + v <= K, where K = U1 + V1 - min(w, h).

For window cell (i, j), mirrored in the same way, the overlap with the shot's box is [a0, a1] x [b0, b1]. With
ow = a1 - a0 and oh = b1 - b0 (the area is 0 when either is not positive) and d = clamp(K - a0 - b0, 0, ow + oh), twice
the covered area in (1/256 cell)\ :sup:`2` is

   2A = d\ :sup:`2` - max(d - ow, 0)\ :sup:`2` - max(d - oh, 0)\ :sup:`2` + max(d - ow - oh, 0)\ :sup:`2`

and for a rectangle 2A = 2 ow oh. Every vertex of a clipped shot lies on the 1/256 grid, so 2A is an exact integer. The
cell value is

   value = (2A + 2) >> 2

which is the area in 2\ :sup:`-15` cell rounded to the nearest integer, halves rounded up.

Example 1, an edge on a cell line. A trapezoid with cut NW at x = 512, y = 300, w = 600, h = 400 has its window at cell
(2, 1), u0 = 0, u1 = 600, v0 = 44, v1 = 444. Mirroring u gives U0 = 424 and U1 = 1024, and K = 1024 + 444 - 400 = 1068.
Tile cell (2, 1) is window cell (0, 0), whose mirrored extent is u 768 to 1024 and v 0 to 256. Then a0 = 768, ow = 256,
b0 = 44, oh = 212 and d = 1068 - 768 - 44 = 256, so 2A = 65536 - 0 - 44\ :sup:`2` + 0 = 63600 and the value is
(63600 + 2) >> 2 = 15900.

Example 2, rounding. A rectangle at x = 1379, y = 1991, w = 301, h = 151 has its window at cell (5, 7). Cell (5, 7)
overlaps ow = 256 - 99 = 157 and oh = 256 - 199 = 57, so 2A = 2 x 157 x 57 = 17898. The exact value 4474.5 rounds up to
(17898 + 2) >> 2 = 4475.

Density output
--------------

Transfer rule
~~~~~~~~~~~~~

A beat is taken at each rising edge of ``clk_core`` at which ``dens_valid`` and ``dens_ready`` are both high. Once
``dens_valid`` is high, ``dens_valid``, ``dens_data`` and ``dens_last`` hold until the beat is taken. The only exception
is the core reset, which drops ``dens_valid`` as soon as ``rst_core_n`` is asserted and loses the tile. ``dens_ready``
may change in any cycle and may stay low for any time. ``dens_valid`` does not depend on ``dens_ready`` within a cycle.
No beat is repeated or skipped, whatever the pattern of ``dens_ready``.

Beat order and layout
~~~~~~~~~~~~~~~~~~~~~

Tiles leave in the order their markers arrived, each as exactly 256 beats. Beat k (0 to 255) of a tile carries the 4x4
block of cell columns 4(k mod 16) to 4(k mod 16) + 3 and rows 4(k div 16) to 4(k div 16) + 3. Cell
(4(k mod 16) + c, 4(k div 16) + r) is at ``dens_data[64r + 16c + 15 : 64r + 16c]``. ``dens_last`` is high with beat 255
only. TILES_DONE counts a tile when its beat 255 is taken.

For example, cell (13, 22) is in beat 16 x 5 + 3 = 83, with r = 2 and c = 1, at ``dens_data[159:144]``.

A tile with no shots drains as 256 beats of zero.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - value
     - condition
   * - marker taken to the tile's first beat valid at ``dens_data``
     - 14 cycles, at most 22
     - no shots ahead of the marker, previous drain finished
   * - the same, with updates of the tile still in the banks
     - 15 or 16 cycles, at most 22
     - one or two shots to the same words in the beat just ahead of the marker
   * - beats taken at ``shot_data``
     - 1 a cycle
     - while ``shot_ready`` is high
   * - shots retired, sustained workload
     - at least 0.75 a cycle per pipe
     - shot mix of the ``sustained`` bench run
   * - shots retired, virus workload
     - 2 a cycle at ``PIPES=2``
     - windows on word columns, one pipe per word-column parity
   * - beats sent at ``dens_data``
     - 1 a cycle, 256 a tile
     - while ``dens_ready`` is high

At ``PIPES=1`` the ports, registers and latency are the same, and the one pipe takes one slot a cycle, an empty one
included, so at most one shot retires a cycle.

Latency counts rising edges of ``clk_core``. Cycle 0 is the edge at which the marker beat is taken, and the count ends at
the edge after which ``dens_valid`` is first high with beat 0. The convolver schedules on this offset. When the previous
tile has not finished draining, the swap and therefore the first beat wait for it. Shots ahead of the marker that wait
for a pipe or a bank (a backlog in the shot FIFO, or shots that share a bank) delay it by that wait. This is
contention, as a busy drain is, and the 22 cycles hold when the marker waits for neither.

APB registers
-------------

The slave is APB with a 12-bit byte address and 32-bit data on ``clk_apb``. Only word addresses in the table are mapped.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5344_4201; 0x5344_4202 in the ``sdb_metal1`` build
   * - 0x004
     - SCRATCH
     - RW
     - 32 bits, 0 after ``rst_apb_n``
   * - 0x010
     - STATUS
     - RO
     - [0] core_ready, [1] bist_busy, [2] bist_done, [3] bist_fail, [4] tile_lost, [5] draining, [6] saturated
       (``sdb_metal1`` build only), others 0
   * - 0x014
     - BIST_CTRL
     - WO
     - a write with bit 0 set starts BIST (ignored while bist_busy), reads 0
   * - 0x018
     - BIST_FAIL
     - RO
     - [15:0] bank b buffer k at bit 2b + k, [16] FIFO slot 0, [17] FIFO slot 1, others 0
   * - 0x020
     - SHOTS_IN
     - RO
     - shots accepted
   * - 0x024
     - SHOTS_DROPPED
     - RO
     - slots dropped by the screen
   * - 0x028
     - CLIPPED_SHOTS
     - RO
     - shots that lost a non-zero cell outside the tile
   * - 0x02C
     - TILES_DONE
     - RO
     - tiles whose beat 255 was taken
   * - 0x030
     - SATURATED
     - RO
     - lane additions in the banks whose true sum exceeded 65535 (release 1.1 only; unmapped in release 1.0)

STATUS bits: core_ready is high once the core is out of reset and its post-reset clear is done. bist_busy is high from
the start write until BIST ends. bist_done is set when BIST ends and cleared at the next start. bist_fail is the OR of
BIST_FAIL. tile_lost is set or cleared when the test begins (BIST, step 3). draining is high from two cycles before
beat 0 is valid at ``dens_data`` until beat 255 is taken. saturated is high while SATURATED is non-zero. It exists in
the ``sdb_metal1`` build alone, and bit 6 reads 0 in every other build. The core reset clears SATURATED and so the
bit. The bit adds no lag of its own: a STATUS read that the core serves in a cycle shows bit 6 high exactly when a
SATURATED read served in that cycle would return a non-zero count.

The core serves a core-backed read in the cycle that ends at the fifth rising edge of ``clk_core`` after the
``clk_apb`` edge that samples the read's first access cycle (its access edge). A shot whose beat is taken at core edge
a while the pipes and banks are otherwise idle writes its lanes in cycle a + 13 (a + 14 for a shot in slot 1 at
``PIPES=1``, which makes every edge below one later; the specification, Pipeline and latency), so if it is the first
to clip, SATURATED leaves zero at edge a + 16. A STATUS read whose access edge comes after edge a + 12 then returns
bit 6 = 1, and one whose access edge comes before edge a + 11 returns 0. A read whose access edge falls between those
two edges returns 0 in simulation, where each synchronizer takes its input at the first edge, and either value in the
chip, where the request synchronizer can take it one core edge later. After a core reset the bit reads 0 once more
until the next first clip, which it follows in the same way.

ID bits 7:0 are the metal revision, which a change made in metal alone raises. The ``sdb_metal1`` build is the first
such change and reads revision 2.

The counters are 32 bits wide, wrap, and are cleared by the core reset alone. A read that the core serves in cycle m
includes, and includes only, every beat taken at edge m - 4 or earlier in SHOTS_IN and SHOTS_DROPPED, every tile whose
beat 255 was taken at edge m - 3 or earlier in TILES_DONE, and every shot issued to the banks in cycle m - 3 or earlier
in CLIPPED_SHOTS, which for a beat taken at edge a with the pipes and banks otherwise idle is cycle a + 10 (a + 11 for
slot 1 at ``PIPES=1``), so that the read counts it from m = a + 13 (a + 14).

SATURATED is present in release 1.1, the ECO build, and nowhere else. Every bank update adds its four 16-bit lanes to
the stored word, and each lane whose true sum (stored value plus update) exceeds 65535 adds one to SATURATED, while the
cell keeps 65535. A lane that adds 0 never counts, and every non-zero addition to a cell that already holds 65535
does. An update that takes its operand from one of the two writes still in flight to its word counts in the same way
as one that reads the macro, because it adds to the same saturated value. Drain clears, the post-reset clear and BIST
add nothing. At most 32 lanes count in one core cycle, so under full saturation the count wraps after about 99 ms.

SATURATED lags the bank writes by four core cycles. A read whose request the core serves in cycle m returns every
counted addition whose write to the bank was in cycle m - 4 or earlier, and none later. From the ports, a read that
reaches the core after the banks have been idle for four cycles returns the exact count of all additions so far. The
order in which a bank serves two updates of one cell is free (see Requests that meet), and the count can depend on it.
For example, 32768, 32768 and 1 added to an empty cell count 2 in that order and 1 when the 1 comes first. The final
cell value is the same in every order.

The lag does not show at the ports, so it is checked in RTL simulation. The bench's lag check compares the count in
every core cycle with the lanes that clipped in the banks' write stages since the last core reset, up to four cycles
before, and a run fails on any difference.

Access rules:

- ID, SCRATCH and every unmapped address (including any address that is not a multiple of 4) complete with one wait
  state. An unmapped address completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0.
- A write to a read-only register is ignored and completes without error. A read of BIST_CTRL returns 0.
- STATUS, BIST_CTRL, BIST_FAIL and the counters live in the core domain (core-backed). Such an access crosses to the
  core and back, and completes within six wait states while the core is out of reset and six ``clk_core`` periods fit
  in one ``clk_apb`` period, as at the rated clocks. A core-backed access completes only while ``clk_core`` runs.
- ``apb_prdata`` is 0 for every write and every error. Outside the APB reset, ``apb_pslverr`` is only high with
  ``apb_pready``.

Clock-domain crossing
---------------------

A core-backed access is carried by a request toggle from the APB side, with address, write flag and data held steady,
and an acknowledge toggle back from the core. The core serves each request exactly once: it captures the register into
a held return word, or performs the write. The APB side completes the access when the acknowledge arrives. Nothing else
crosses between the domains, so the order of core-backed accesses is the order on the APB bus, and each read returns a
value that the register held at some point between the start and the end of the access. The two clocks have no fixed
phase or frequency relation.

Resets
------

Both resets are active low. Each asserts asynchronously in its own domain and is released through a synchronizer
there. The other domain samples it on both edges through a two-flop synchronizer.
Each reset must be held low for at least 40 ns (four ``clk_apb`` periods) and at least four ``clk_core`` periods,
with both clocks running. The resets may be asserted alone or together, in any order and in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n``
     - ``shot_ready`` and ``dens_valid`` fall at once. The open tile, the shot FIFO, every shot in the pipes and any tile
       being drained are lost. The counters, STATUS and BIST_FAIL are cleared and a running BIST is abandoned. After the
       release the core clears both tile buffers for 128 core cycles, then sets core_ready and raises ``shot_ready``.
       The next tile starts empty. SCRATCH keeps its value. A core-backed access that is pending when the APB side
       sees the reset, two or three ``clk_apb`` edges after the pin falls, or that starts while the APB side still sees
       the core in reset, completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. An acknowledge that arrives for
       it later is ignored.
   * - ``rst_apb_n``
     - ``apb_pready`` falls at once and an access in progress is abandoned, so the master must start it again. SCRATCH
       returns to 0. The core keeps running: shots, tiles, counters and BIST go on. A BIST start write that was in flight
       may or may not take effect, which STATUS shows afterwards.

An APB access whose first access cycle falls in the first ``clk_apb`` cycle after ``rst_apb_n`` is released is served,
with up to two more wait states while the APB side leaves reset. A core-backed access in the first ``clk_apb`` cycles after ``rst_core_n`` is released completes with
``apb_pslverr`` until the APB side sees the release (two ``clk_apb`` edges), and is served normally after that. During
the post-reset clear the core serves core-backed accesses, and STATUS reads with core_ready = 0.

With ``test_mode`` high each reset pin drives the resets of its own domain directly, without its synchronizer.

BIST
----

A write of 1 to BIST_CTRL bit 0 starts a March C- test of all 18 memory macros in parallel. The sequence is:

#. bist_busy is set, bist_done is cleared and BIST_FAIL is cleared, and ``shot_ready`` falls. For a start that the core
   serves in cycle m, ``shot_ready`` is low from the second core edge after cycle m, so the block can still take one
   beat at the first (edge m + 1). That beat goes through like any beat taken before the start: a shot joins the open
   tile and is lost with it, and a marker closes its tile, which drains.
#. Beats already taken go through the FIFO, the pipes and the banks. A tile whose marker was taken closes and drains as
   usual, which needs ``dens_ready``.
#. When every unit is empty (and the post-reset clear has finished) the test begins: tile_lost is set if a shot was
   accepted since the last marker (that open tile's cells are lost) and cleared otherwise. The test runs about 800
   core cycles (estimate from the March sequence: six passes over 128 words).
#. Every macro is left at zero, BIST_FAIL holds one bit a failing macro, bist_busy falls, bist_done is set and
   ``shot_ready`` rises. The next tile starts empty.

The counters keep their values through BIST, and the shots of a lost tile stay counted in SHOTS_IN.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both pipes update the same word in one cycle, or any two shots add to the same cell
     - the bank serves them one after the other, and the saturating sum of non-negative values is the same in any order.
       SATURATED (release 1.1) counts the additions in the order served, so it may take any value that some order
       gives
   * - a marker is taken while updates of its tile are still queued in the pipes or banks
     - every update of a shot taken before the marker lands in the closing tile, and no update of a later shot does
   * - a tile closes while the previous tile is still draining
     - the new tile waits for the drain to finish. The input slows through the FIFO and ``shot_ready``, and no beat is
       lost or mixed between tiles
   * - ``dens_ready`` falls in the middle of a drain
     - the beat at the port holds, and the drain resumes with the next beat when ``dens_ready`` returns
   * - an APB access to a core-backed register while the core is in reset
     - completes with ``apb_pslverr`` = 1, ``apb_prdata`` = 0
   * - ``rst_apb_n`` during a core-backed access
     - the access is abandoned, and the core may or may not have served it
   * - BIST requested during shot traffic
     - the input closes, the pipes and banks drain, a closed tile drains out, the open tile is lost and flagged in
       tile_lost
   * - a second BIST start while bist_busy
     - ignored, completes without error
   * - a BIST start during the post-reset clear
     - the test waits for the clear to finish
