1.5 GHz grade: closure
======================

The grade is release 1.1's RTL laid out anew at 666.6 ps in release 1.0's outline and pins (``make fast``). Release
1.0's layout met 740.7 ps with +18.1 ps at sign-off, worst in pipe 0's area unit (``depth[117]`` to
``depth_square_high[111]``), so the grade needed some 74 ps on its worst paths. Three runs decided where they came
from. Each layout takes under three minutes to route on 8 threads, so every idea was carried to the routed and
extracted layout rather than judged at placement alone.

Runs
----

trial (build/try, by hand at commit 79e6b2d)
    Release 1.0's flow and settings on release 1.1's sources with ``SDB_CORE_PERIOD_PS=666.6``, in release 1.0's
    plan. Synthesis at the grade's period estimated a miss of 51 ps (48 ps for release 1.0 at 740.7 ps), with the
    pipe decode's ``out_cut_line`` the deepest cone. The flow ended at +0.4 ps setup at SS and +20.5 ps hold at FF on
    its own timer, and the sign-off's slack check passed on it (``--only slack,clocks,electrical``): +4.1 ps setup at
    SS, worst from a shot reader's queue into pipe 0's decode, and +21.7 ps hold at FF. The reset reached
    ``dens_valid`` in 389.0 ps against the 336.6 ps bound, and ``shot_ready`` in 351.7 ps against 366.6.

base (``make fast FAST_DIR=build/fast-base FAST_SETTINGS=``, commit 0660922)
    The same with make's own rules: the reproducible form of the trial. +0.4 ps setup and +20.5 ps hold on the
    flow's timer, 0% SLVT, ``dens_valid`` 389.0 ps (52.4 ps over). Its path classes are the "before" columns below.

grade (``make fast``, commit 45844de, and unchanged since in its results)
    ``flow/settings/fast.tcl``: SLVT logic and flops open to repair, a 10 ps setup margin in every repair, the reset
    path built at placement (``flow/reset_path.tcl``) and the port synchronizers held from the tree stage on. The first
    form of the reset chain, nine ``BUFx8`` SLVT buffers 27 um apart, made ``dens_valid`` worse (493.0 ps): each buffer
    took 29 ps, and hold repair at the tree stage had put the synchronizer's RVT flop back (105.6 ps from ``RESETN``
    to ``QN``). An inverter chain (``INVx8`` SLVT, pairs about 30 um apart) and the flops held from repair after the
    tree gave 303.1 ps. The flow ends at +20.2 ps setup and +20.1 ps hold, and the sign-off's slack, clocks, electrical,
    exceptions, constrained and sdc checks pass (run ``so-fast1``): +24.8 ps setup at SS and +19.9 ps hold at FF.
    SLVT is 14.42% of the cells.

grade, held reset nets (``make fast``, commits adc802f and 4bf7570)
    Design review R22 and R25 found the chain's nets named like its inverters, which the simulator and the sign-off's
    netlist reader refuse, and the nets from the synchronizers to the ports free for hold buffers. The nets now have
    names of their own, and those nets, the pin's input buffer (sized ``BUFx6f`` SLVT) and its net are held. Holding
    the input buffer at its placed ``BUFx3`` had cost 7.5 ps (313.0 ps to ``dens_valid``); at ``BUFx6f`` the reset
    reaches ``dens_valid`` in 305.5 ps and ``shot_ready`` in 264.0 ps. The flow ends at +17.9 ps setup and +19.8 ps
    hold, and the whole sign-off passes with +23.8 ps setup at SS and +19.6 ps hold at FF (``fast-signoff.rst``).

Path classes
------------

Worst setup slack at SS in ps by the unit of the endpoint, from ``make path-classes`` (``make fast-path-classes``)
on the saved stages, on the flow's constraints: placement on its estimates before any timing repair, and the final
layout on its SPEF.

=======================  ==========  ==========  ==========  ==========  ==========  ==========
class                    1.35 GHz,   1.35 GHz,   base,       base,       grade,      grade,
                         placed      final       placed      final       placed      final
=======================  ==========  ==========  ==========  ==========  ==========  ==========
shot input               +60.7       +24.5       -28.5       +12.1       +15.4       +38.8
pipe decode              +11.5       +16.5       -17.2       +0.4        +25.3       +29.6
pipe area                -1.1        +13.2       +0.6        +6.2        +25.1       +20.2
pipe pack and issue      +25.0       +25.3       +11.2       +6.5        +35.0       +43.4
bank queues              +97.8       +67.1       +24.2       +42.5       +59.4       +43.9
bank read, add, write    +2.6        +21.3       -19.6       +8.6        +30.2       +25.8
drain                    +76.0       +35.3       +29.0       +9.0        +66.5       +22.5
control and registers    +58.3       +34.8       -12.6       +20.4       +30.2       +38.8
output ports             +110.3      +66.4       +48.4       +28.6       +64.7       +60.3
=======================  ==========  ==========  ==========  ==========  ==========  ==========

The 1.35 GHz columns are release 1.0's rebuilt layout (commit 0660922, same bytes as released), and the grade's
columns its layout at that commit, before the reset nets were held. The base run already
met 666.6 ps by about what release 1.0 had at 740.7 ps less its margin: synthesis at the shorter period and the flow's
repair took up the 74 ps almost alone, and the decode and the bank's read-add-write were left with under 10 ps. With
SLVT open to repair and the 10 ps margin, every class gained 12 to 29 ps at the final layout; the decode and the area
unit gained most, through SLVT on their adder and compare chains. Useful skew was not needed: the decode's capture
flops already sit on pipe 0's gated branch, which arrives later than the shot reader's launch leaf. No RTL change
was made, and the bench's marker latency stays at 14 cycles at the grade's period (``make fast-bench``: 12 runs
pass, rate 902 per mille, latency 14 cycles).

Reset to the port flags
-----------------------

===============  ==============  ==============  ==========
port             base            grade           bound
===============  ==============  ==============  ==========
``shot_ready``   351.7 ps        264.0 ps        366.6 ps
``dens_valid``   389.0 ps        305.5 ps        336.6 ps
===============  ==============  ==============  ==========

The grade's ``dens_valid`` path at SS at commit 45844de, from ``make fast-reset-ports`` (the input buffer was then
repair's ``BUFx6f``, as it is now by hand):

==============================================================  ==========  ==========
stage                                                            delay       arrival
==============================================================  ==========  ==========
pin and input buffer ``input4609`` (``BUFx6f`` SLVT)             29.3 ps     29.3 ps
ten ``INVx8`` SLVT over 245 um, 9.7 to 17.0 ps each               130.7 ps    160.0 ps
``stage[1]`` ``RESETN`` to ``QN`` (``DFFASRHQNx1`` SLVT)          62.4 ps     222.4 ps
inverter, bypass ``AO22``, port ``AND2``, output buffer (SLVT)    80.4 ps     302.8 ps
==============================================================  ==========  ==========

Not checked here: the sign-off's power, drop, routing, DRC and LVS checks on the grade, which the whole run covers
(``runs/fast-signoff.rst``).
