Cell count and the number of pipes
==================================

The specification plans about 85,000 instances at two shot pipes and about 55,000 at one, and the sizing
parameter ``PIPES`` takes the value that comes nearest the plan. We synthesized the whole RTL at the slow corner
with both values when it first elaborated (commit 1b34f29, RVT and LVT cells, registers kept).

=======  ===========================  ==========
PIPES    synthesized cells            registers
=======  ===========================  ==========
2        63,483                       12,245
1        40,591                       not recorded
=======  ===========================  ==========

Two pipes come nearer 85,000, so ``PIPES`` stays at its default of 2. Both counts are below the plan because
one pipe came to about 16,400 cells against the planned 28,000. Later timing fixes in the area unit brought the
two-pipe netlist to 58,074 cells (run ``second-route``, commit 1e4973d). No logic was added to reach a size.
