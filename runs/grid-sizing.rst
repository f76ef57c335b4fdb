Power grid sizing by the early drop estimate
============================================

The grid was sized by the static drop of each rail on the placed design (``make ir``), fed at the 16 um pads of
the bump rule on the M9 straps beneath them. The register files draw the specification's 1.8 mW (128x64) and
1.0 mW (64x64). The virus vectors do not exist yet, so every net toggles at a quarter of the clock as a stand-in,
which gives 72 mW in all, near the plan's 95 mW less the clock tree that is still missing. The clock gates
drive all their registers until the tree is built, so they are taken at a cell's own power; before that they
showed as single spots of 59 mV.

Three faults were found and mended in turn:

1. The M7 straps at a pitch of 10.8 um left some register files with no VDD strap over them, so the current ran
   down 0.544 um wide M7 and along M6. A pitch of 5.4 um puts a strap of each rail over every macro.
2. The M8 and M9 straps of each rail were too far apart to spread a bump's current to the macro rows. Straps
   at a pitch of 10 um, the rails alternating every 5 um, put a strap of the right rail through every pad,
   since the two bump arrays are offset by 25 um, an odd number of half pitches. Sixteen separate straps a
   period with one net each were tried first: the grid generator then dropped the straps it could not join.
3. Inside a register file the drop rose by 7.5 mV from one end to the other, because the macro grid's M5
   straps, 0.12 um wide at 2.16 um, carried the current along the macro. They are now 0.216 um wide at 1.08 um.
   M6 straps of the macro grid's own, tried beside these, made the drop worse and were taken out.

==================================================  =========  =========  ========
Grid, each placed anew                              VDD drop   VSS drop   power
==================================================  =========  =========  ========
First grid, M8/M9 at 50 um, default activity        5.71%      4.96%      39 mW
Activity 0.25, M8/M9 in 16 straps a 50 um period    3.91%      4.44%      72 mW
and M7 at 5.4 um                                    2.57%      3.13%      72 mW
and macro grid M6 straps                            3.97%      4.68%      72 mW
and M8/M9 alternating at 10 um                      2.51%      2.92%      72 mW
without the macro grid M6 straps                    2.24%      2.76%      72 mW
and macro M5 0.216 um at 1.08 um                    2.06%      2.65%      72 mW
The same grid on the netlist of first-placement     2.26%      2.71%      72 mW
==================================================  =========  =========  ========

The M7 straps now take about a fifth of the M7 tracks. The M6 straps could not be halved over the strip
where the pipes meet the banks, since they run east to west; the M5 and M7 straps are halved there.
