Hand-off views, port figures, reset report and virus VCD on the released layout
===============================================================================

Release 1.0 (commit fa0602d) holds the routed layout of commit 778f62c. Before this run the integration notes gave
port figures from the layout of commit 2147edb, which predates the clock structure of ``clk_core`` and the ECO
stage, and the reset report came from commit fe63807. We copied the release run's built flow folder into a build
folder of our own and ran the hand-off targets on it, at commits 8c1fa8b (reset report) and 39a9eb9 (views,
hand-off and port figures) and 210cbfb (virus VCD), with the place-and-route tool at 4 threads. The
typical-corner view is new in this run.

Start
-----

The copy's final DEF has the release run's sha256 (149d35c1...). ``make -n finish`` lists every stage, because
the content stamps are recipes that make does not run under ``-n``. The stamps themselves, recomputed from the
committed files, equal the copied ones at all 14 stages, and a real ``make finish`` reran no stage. It wrote the
outline and pin scripts again (same content) and merged the GDS and its picture again, since their scripts are
newer than the copy. The new GDS differs from the release run's in 1,068 bytes; the first 30 lie in the time
stamps of the library and cell headers, and the rest were not looked at.

Views and hand-off
------------------

``make views`` wrote the slow and fast views, the abstract LEF and the SPEF files byte for byte as the release run
did, now through ``flow/layout_corner.tcl``, and added ``sdb_typical.lib`` and ``sdb_typical.spef`` (the kit's TT
libraries, its one set of extraction rules). ``make handoff`` gave ``22 passed, 0 failed`` (21 files and the
manifest). ``make handoff-fails`` still fails as it must, now with ``1 passed, 20 failed``, and ``make
port-figures-fails`` fails on its three faults. With the same files hard-linked into another folder,
``make handoff port-figures reset-ports LAYOUT_DIR=...`` wrote views, mode SDC files, port figures and a reset
report equal byte for byte to those of ``build/flow``, and rebuilt nothing there.

Typical view against the sign-off's TT timing
---------------------------------------------

We first timed the same layout at TT with the place-and-route tool, from the flow's own SPEF and the functional SDC
with the port driver. The shot bus inputs came within 1.3 ps of the release sign-off's worst slacks, and within
0.2 ps when that session read the sign-off's own SPEF. The hold slack of ``dens_ready`` and ``apb_pwdata`` came 4
and 10 ps lower. The sign-off keeps one path an endpoint, whose start may be another port, so those two may not
be in its list. The outputs on ``clk_core`` came 17 to 34 ps short. The sign-off's
timer computes the required time of an output from the late arrival at the reference pin, where the
place-and-route tool takes the early one with a pessimism credit. OpenROAD, run on the sign-off's database, SPEF
and effective SDC of that run, gave every sign-off slack below to the last digit, so its arrivals are the
sign-off's.

The same sessions showed that the views hold no derate. With the SDC's derates set to 1, the flat arrivals at the
outputs and at the registers' clock pins equal the typical view's arcs within 0.3 ps (``dens_valid`` 410.4
against 410.6 ps late, ``clk_core`` insertion 224.2 to 246.8 ps in both). OpenROAD's own model writer, run once on
the same layout, also left them out.

.. list-table:: Output arrivals at TT (ps): sign-off against the typical view at the sign-off's clock-pin slew
   (10.5 ps late, 9.9 ps early), 4 fF and the port driver's delay
   :header-rows: 1

   * - port
     - sign-off late
     - view late
     - view x 1.05
     - sign-off early
     - view early
     - view x 0.95
   * - ``shot_ready``
     - 465.0
     - 441.9
     - 464.0
     - 378.8
     - 397.6
     - 377.7
   * - ``dens_valid``
     - 434.0
     - 416.2
     - 437.0
     - 368.3
     - 390.9
     - 371.4
   * - ``dens_last``
     - 430.2
     - 413.8
     - 434.5
     - 329.8
     - 348.4
     - 331.0
   * - ``dens_data[0]``
     - 389.9
     - 373.1
     - 391.8
     - 333.4
     - 352.1
     - 334.5
   * - ``dens_data[100]``
     - 411.8
     - 392.3
     - 411.9
     - 350.9
     - 368.9
     - 350.4
   * - ``dens_data[255]``
     - 373.5
     - 357.0
     - 374.8
     - 318.4
     - 335.8
     - 319.0
   * - ``apb_prdata[0]``
     - 174.4
     - 165.6
     - 173.9
     - 150.0
     - 156.8
     - 149.0
   * - ``apb_pready``
     - 264.2
     - 245.6
     - 257.9
     - 196.8
     - 200.8
     - 190.7

With the 5% applied to the whole arc the view follows the sign-off within 4.3 ps on ``clk_core`` and 6.3 ps on
``apb_pready``. For the inputs the derates do not carry over in that way, since setup and hold are check arcs. In
the place-and-route tool's timing at TT, the worst shot bus setup slack (``shot_data[0]`` to ``u_shot_in.beat[0]``)
is 258.7 ps with the derates and 287.5 ps without. The slow and fast views, released with 1.0, are written the same
way and also hold no derate. This stays open, and the integration notes tell the chip to apply the derates. The
comparison sessions were run by hand from the build folder and are not part of the flow.

Port figures
------------

``make port-figures`` gave the tables of the integration notes, section Port budgets. Against the figures of
commit 2147edb, the slow view's ``clk_core`` insertion is now 315.0 to 345.7 ps at an ideal edge, and the worst
``shot_data`` setup is -75.3 ps (the notes gave -122 ps for bit 0), with a hold of 215.8 ps.

Reset to the port flags
-----------------------

.. list-table:: ``make reset-ports`` at SS, preset arcs followed
   :header-rows: 1

   * - port
     - layout of fe63807
     - released layout (778f62c)
     - bound left beside the port budget
   * - ``shot_ready``
     - 376.9 ps
     - 386.2 ps
     - 440 ps
   * - ``dens_valid``
     - 459.0 ps
     - 470.0 ps
     - 410 ps

``dens_valid`` misses the 410 ps by 60.0 ps. Its synchronizer's ``RESETN`` sees the reset at 195.0 ps against
93.2 ps for the ``shot_ready`` one, behind two more buffers (``rebuffer6`` and ``rebuffer10030``). The path is
still untimed by sign-off and stays an open item.

Virus VCD
---------

``make virus-vectors`` dumped the whole bench into the VCD of the power window, although the dump names
``sdb_tb.dut``: the simulator writes every traced variable whatever scope ``$dumpvars`` is given. On the released
layout that dump held 808,365 variables, of which 109 belong to the bench and its package, in 498,536,541 bytes.
The bench's value changes took 385,354 bytes of them, so the size came from the design's own activity and
not from the bench.

A first attempt turned tracing off for the bench's source files. That also dropped the design's own nets, which
the simulator inlines into the bench, and left 76,610 variables in 70 MB, so it was not kept. Tracing is now
turned off for the bench's scope and on again for ``sdb_tb.dut``, and the run fails if any dumped variable lies
outside that scope.

.. list-table:: Virus VCD on the released layout
   :header-rows: 1

   * - run
     - variables under ``sdb_tb.dut``
     - variables outside
     - bytes
   * - before, scripts of commit c33ffb5
     - 808,256
     - 109
     - 498,536,541
   * - after, commit 210cbfb
     - 808,256
     - 0
     - 498,130,263

The port vectors of both runs are equal byte for byte, and both runs passed the bench's checks with the committed
window (391.830 to 1338.290 ns). The run at commit 210cbfb wrote the same VCD byte for byte as a run of the same
build files before its scope check was added, and its check found no variable outside. A build and run takes 19
to 23 minutes with 8 compile jobs.
