# Magway-SDB, the shot density binner

Magway-SDB bins the shots of a mask writer into a 64 x 64-cell density tile. Two shot pipes clip each shot
against the cells of its 4 x 4-cell window, the covered area of every cell is added into a double-buffered
tile held in 16 two-port register files, and a closed tile streams out east as 256 beats of 256 bits while
the next one accumulates. The block is one flat level, top module `sdb`, in ASAP7 at 1.35 GHz, with full
scan, clock gating and memory BIST over APB. The specification is `doc/spec.rst`, the behaviour at the ports
and registers `doc/interface.rst`, the review of the plan `doc/design_review.rst`, and what the chip needs to place
the block `doc/integration.rst`.

![Routed layout, M2 to M4](runs/freeze-route.png)

The picture is the routed layout at RTL freeze (commit 1657b2e), drawn by `make finish` with
`flow/route_picture.py`: the FIFO pair at the west edge, the pipes in the west region, the four bank pairs in
the north and south rows with their channels, and the crossbar and drain band between the rows. The register
files have no layout and stay white.

## Status

The design is **not signed off**. The whole sign-off run on the layout at RTL freeze
(`runs/freeze-signoff.rst`, the layout of commit ce8a3e9, byte for byte that of commit 1657b2e) passed 25
checks, with setup and hold met in every mode at SS, TT and FF. It failed ir (a VSS feed point off the grid),
exceptions (a reset bound that matched no path), sdc (the scan ports' budgets unstated) and record. Commit
1657b2e fixed the configuration, and a run of power, ir, exceptions and sdc on the same layout passed the
first three (VDD 1.23%, VSS 1.39% at 83.2 mW). sdc still refuses the scan ports' zero budget in the
functional and BIST modes, which stays in `signoff/pending`. No whole run has given SIGNOFF PASS yet.

**RTL freeze.** No report, review finding or failing test calls for a further RTL change: the RTL is frozen
at commit 495bc41. At 62% starting utilization its cells and macros give the outline **191.268 x 120.96 um,
23,136 um2** (1.58 : 1), with 8 bump pads a rail. After this point an RTL change needs a reason from a report,
a review finding or a failing test.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 22 ps uncertainty | 740.7 ps | +18.0 ps setup (func and bist); shift +171 ps | freeze-signoff, ce8a3e9 |
| hold, 8 ps uncertainty, at SS, TT and FF | 0 ps | +16.9 ps at FF in every mode (+46.6 at SS) | freeze-signoff, ce8a3e9 |
| sustained rate | at least 750 shots per 1000 cycles per pipe | 914 | bench `+test=sustained`, ce8a3e9 |
| marker to first beat, without contention | at most 22 cycles | 14 | bench `+test=latency`, ce8a3e9 |
| size | about 85,000 instances | 58,130 synthesized cells at PIPES=2 (57,952 counted by sign-off) | freeze-signoff, ce8a3e9 |
| starting utilization | 62% | 62.0% at the floorplan | `make floorplan`, 495bc41 |
| outline | about 1.6:1 | 191.268 x 120.96 um (1.58:1) | `make floorplan`, 495bc41 |
| SLVT share | at most 28% of cells | 0% (the flow reads no SLVT view) | `make slvt-share`, 1657b2e |
| static IR at the virus power | 2.4% per rail (3% at 1.25 times) | VDD 1.23%, VSS 1.39% at 83.2 mW | freeze-fixes, 1657b2e |
| virus power above the sustained workload's | | 93.27 against 78.79 mW (1.18 times), ahead in register file, clock, sequential and combinational power | virus, 3dd84d1 on the layout of 2147edb |
| clock skew over every register and register file | 30 ps (tree bound) | clk_core 21.3 ps, 346 to 368 ps of insertion; clk_apb 2.3 ps | `make clock-check`, 1657b2e |
| router DRC | 0 | 0 | `make flow-gate`, 1657b2e |
| equivalence of the final netlist and the RTL | proved | proved in 22 s; sign-off equiv and rtl pass | `make equiv`, 1657b2e |
| coverage | 90% lines and branches | 100% and 100% | freeze-signoff, ce8a3e9 |
| mutants | 85% of all, 70% in control | 27 of 30 (3 more proved equivalent), 19 of 20 | freeze-signoff, ce8a3e9 |

Every figure that touches the register files rests on their abstract, typical-only views and is an estimate.
For power and drop, the register files draw only the specification's fixed 1.8 and 1.0 mW: the sign-off reads
copies of their Liberty views without the kit's power (`make register-file-views`), with every timing arc
unchanged, and counts the virus's activity over the span in which both pipes retire and a drain runs.

## Building and testing

The test command is `make ci`. It runs the model's tests, the register crossing bench, the marker barrier
case, the check that the committed power windows are the bench's, the sign-off command's lock, design, bench,
mutant and coverage checks, the flow at full size through detailed routing and the GDS, the flow's exit bars
(router markers, slack, unrouted nets), the equivalence proof of the final netlist, the scan shift through
every chain, the clock check, the floorplan and scan target check on the placed and routed layouts, the early
sign-off on the placed layout, and the four-state reset, SLVT and power comparison checks. Each own check also
runs once on a bad input and must fail there. A clean-clone run takes about half an hour on 15 cores.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, with the bank queue model built in |
| `make regs-unit`, `make regs-unit-fails` | the register crossing bench: reset sweeps with path delays and late captures |
| `make bench-four-state`, `make bench-random-start`, `make bench-pipes1` | the same runs in four states, from random start states, and on the one-pipe build |
| `make synth`, `make place`, `make finish` | synthesis, the layout to placement, and on to the routed GDS, DEF, netlist, SPEF and SDC under `build/flow/` |
| `make views` | the hand-off abstract LEF, and a Liberty view and SPEF of each corner |
| `make handoff` | the hand-off folder `build/handoff/`: database, GDS, DEF, LEF, netlist, Liberty, SPEF and each mode's SDC, with a manifest |
| `make equiv` | the final netlist against the RTL |
| `make scan-shift` | a shift through every scan chain of the stitched netlist |
| `make four-state-reset`, `make slvt-share` | no unknown control output after reset, and the SLVT share |
| `make ir`, `make clock-check`, `make congestion` | early per-rail drop, skew and insertion of every register against the tree bound, routing demand by region |
| `make power-compare` | virus power against the sustained workload's, in total and by group, both by the sign-off's power check on the routed layout |
| `make power-window`, `make power-window-check` | the virus and sustained power windows that the bench prints, written into or checked against `signoff/sdb_virus.toml` and `signoff/sdb_sustained.toml` |
| `make virus-vectors` | the virus's port stimulus and the activity of its power window on the final netlist, for hand-off (`doc/integration.rst`) |
| `make ir-map` | drop map of each rail and its 20 worst instances, from a sign-off run with the power and ir checks in `build/so-ir` |
| `make floorplan-picture` | a picture of the routed floorplan: cell density, register files by unit, pins by edge |
| `make early`, `make check-floorplan-routed` | early sign-off, and the floorplan and scan target check |

`signoff run signoff/sdb.toml` is the project's sign-off; only SIGNOFF PASS is signed off. The project needs
that command, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names, with their versions and the step each runs.
`build/` may be a link to a cache folder; every result in it is rebuilt from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, its reference, and simulation models of the register files and clock gate |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC of the functional, shift and BIST modes |
| `flow/`, `tools/` | layout stages, and the tool layer |
| `signoff/` | sign-off configuration, locked limits, bump feed points and the list of open items |
| `scripts/`, `tests/` | own checks, unit benches and test cases |
| `runs/` | run table and records |
| `doc/` | specification, interface, plan review and integration notes |

## Open items

Open at the commit of this README:

- No whole sign-off run has passed. Of the four checks that failed at freeze on configuration, power, ir and
  exceptions passed when run again on the same layout (run table, row freeze-fixes). sdc fails on the scan
  ports' [0, 0] ns budget in func and bist ("max above 0"); the fix is a small positive budget in the SDC and
  `signoff/sdb.toml`, then a flow run and a whole sign-off run, not done yet.
- The equivalence bad case had to move. On the netlist at freeze, with the first AND2 and with an AND2 at a
  flop's D pin swapped, the checker ended with no answer (exit 2) after its 900 s budget. It now swaps the
  gate behind `apb_pready`, where the difference shows within a few cycles of reset, and ends as a difference
  (exit 1) in about six minutes.
- The core reset reaches `shot_ready` and `dens_valid` through the preset arcs of the port synchronizers,
  which the timer follows only under a setting that no SDC command gives, so that path carries no timed bound.
  The bench's reset runs show both ports falling in the cycle of the reset, at zero delay. With the arcs
  followed (`make reset-ports`), `dens_valid` takes 459.0 ps at SS on the layout of commit fe63807, 49.0 ps
  over the 410 ps that a bound of one core period would leave beside its port budget (the specification,
  section Reset to the port flags).
- The virus against sustained comparison was made on the grid run's layout (commit 3dca9df), not on the layout
  at freeze, and the virus leads by 7% only.
- The flow does not repeat exactly between builds. A clean-clone CI run of commit 1657b2e gave +11.3 ps of
  setup and +8.0 ps of hold in the flow's timer, against +10.3 and +18.0 ps in the working build whose layout
  was signed off, so the sign-off figures above belong to that build's layout.
