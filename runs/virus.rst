Power virus
===========

The virus is the run that the sign-off's power and drop checks read, so it must be the hardest load that the
shot port allows. On the layout of commit 2147edb (RTL of commit 495bc41, flow unchanged since) the old virus
led the sustained workload by 8% only, 84.84 against 78.81 mW. All figures here are at the typical corner,
mode func, and every figure that touches the register files rests on their abstract views and the
specification's fixed 1.8 and 1.0 mW, so all of them are estimates.

Cause
-----

The old virus sent rectangles three cells wide and high at random word columns, rows and fractions. Every
window was whole, so the area unit's clip, depth and square registers held the same full-cell values for the
middle cells of every shot, and only the edge cells changed. A model of the pipe registers
(``scripts/virus_pair.py``, which computes decode, clip, depth, square, area and pack registers as the RTL does)
gives about 440 of 1,790 register bits flipped from one such shot to the next, against about 410 for shots of
the rate model. The two workloads differed mostly in rate, not in activity, and a marker every 272 beats left
the drain idle for 16 of every 272 cycles.

Fix
---

The new virus (commits 10b3365 and 3dd84d1) keeps every window on a word column, so that the two pipes
together still reach all eight banks in every cycle, and changes what the shots hold:

- Each pipe alternates between two forms, a trapezoid and a rectangle, picked by a search over legal shots
  whose window sends all four words and covers at least 12 cells. Pipe 0's pair flips 871 register bits and
  pipe 1's 853, about twice the rate model's.
- Even beats give a bank word its first shot and odd beats the second shot of a word hit five steps before, so
  the bank reads alternate between empty and filled words, and the addresses step between the two halves of
  a bank.
- Which pipe takes the even word column changes with the beat and with the word, so neighbouring words of a
  bank hold different sums and the drain's reads flip. Before this last change the register files drew
  31.11 mW, below the sustained workload's 31.14 mW.
- A marker every 259 beats (258 shot beats) keeps the drain busy in 1,260 of the window's 1,280 cycles, while
  the input takes a beat in every one of them. The shot FIFO takes up the few cycles in which the pipes wait
  at the marker barrier, and the run still checks that the input never stalls.

The window is no longer typed in. The bench prints ``FIGURE power_window_start_ns`` and
``power_window_end_ns`` (first drained beat, last accepted beat) for the virus and sustained runs, and
``make power-window`` writes them into ``signoff/sdb_virus.toml`` and ``signoff/sdb_sustained.toml``.
``make power-window-check`` in CI fails when the committed files differ from the bench's. The virus window
moved from 401.4 to 1396.0 ns to 391.83 to 1338.29 ns.

Result
------

``signoff run signoff/sdb.toml --only power`` ran on the routed layout of ``make finish`` at commit 2147edb
(``build/flow/route/sdb_final.def``), for the old virus on commit 2147edb and for the new virus and the
sustained run on commit 3dd84d1, and ``scripts/power_compare.py`` compared them. The sustained run's stimulus
did not change, and on commit 2147edb, with the typed window, it gave 78.81 mW.

==========================  ==========  ==========  ==========
Figure (mW)                 old virus   new virus   sustained
==========================  ==========  ==========  ==========
total                       84.84       93.27       78.79
register files              31.25       31.26       31.14
clock tree                  10.47       10.50       9.63
sequential                  24.47       27.56       21.69
combinational               18.64       23.95       16.33
window (ns)                 994.6       946.5       1,597.7
==========================  ==========  ==========  ==========

The new virus leads by 18% in total, by 27% in sequential and 47% in combinational power, and by 9% in the
clock tree, which every workload clocks almost alike. The register files lead by 0.12 mW only, because each
draws the fixed figure and only the switching of its outputs changes with the load. Lines from the
comparison::

    PASS  virus 93.27 mW above sustained 78.79 mW (1.18 times)
    PASS  register files: virus 31.26 mW above sustained 31.14 mW
    PASS  clock: virus 10.50 mW above sustained 9.63 mW
    PASS  sequential: virus 27.56 mW above sustained 21.69 mW
    PASS  combinational: virus 23.95 mW above sustained 16.33 mW
    7 passed, 0 failed

Also run
--------

On commit 3dd84d1, ``signoff run signoff/sdb.toml --only bench,coverage,mutants`` passed: 16 of 16 bench items,
100% of 550 lines and 248 branches, and 27 of 30 mutants (3 more proved equivalent) with 19 of 20 in control,
as at freeze. ``make bench`` passed all 12 runs and ``make ci-units`` passed, the window check and its bad case
among them. ``make virus-vectors`` ran the virus on the final netlist, where it passed and printed the same
window, and wrote 2,633 core and 195 APB edges.

Not done
--------

The ir check was not run at the new virus power, which is 10% above the 84.8 mW at which the drop was last
judged. Glitch power is left out, as the sign-off's activity comes from a run without cell delays. The sign-off
also accepts the name of a FIGURE for its window, which would need no generated file, but the window is kept
as numbers so that it can be read and compared in review.
