# Magway-SDB, the shot density binner

Magway-SDB bins the shots of a mask writer into a 64 x 64-cell density tile. Two shot pipes clip each shot
against the cells of its 4 x 4-cell window, the covered area of every cell is added into a double-buffered
tile held in 16 two-port register files, and a closed tile streams out east as 256 beats of 256 bits while
the next one accumulates. The block is one flat level, top module `sdb`, in ASAP7 at 1.35 GHz, with full
scan, clock gating and memory BIST over APB. The specification is `doc/spec.rst`, the behaviour at the ports
and registers `doc/interface.rst`, and the review of the plan `doc/design_review.rst`.

![Routed layout, M2 to M4](runs/second-route.png)

The picture is the routed design of run `second-route` (commit 1e4973d), drawn by `make finish` with `flow/route_picture.py`: the FIFO pair at the west edge, the
pipes in the west region, the four bank pairs in the north and south rows with their channels, and the
crossbar and drain band between the rows. The register files have no layout and stay white.

## Status

The design is **not signed off**. The flow runs at full size from the RTL to a routed, filled GDS with no
router violation, and the netlist is proved equal to the RTL. A first whole sign-off run has been made on the
routed layout of commit 0e8631f; its failures are listed in `signoff/pending` and `runs/first-signoff.rst`.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 22 ps uncertainty | 740.7 ps | +13.8 ps setup after routing (flow's timer, extracted, SS) | second-route, 1e4973d |
| hold, 8 ps uncertainty | 0 ps | +11.5 ps at SS; -0.5 ps at FF in sign-off, one endpoint | second-route, 1e4973d; first-signoff, 0e8631f |
| hold in shift | 0 ps | -72 ps at SS, 12 endpoints from `scan_in` | first-signoff, 0e8631f |
| sustained rate | at least 750 shots per 1000 cycles per pipe | 914 | bench `+test=sustained`, 1e4973d |
| marker to first beat, without contention | at most 22 cycles | 14 | bench `+test=latency`, 1e4973d |
| size | about 85,000 instances | 58,074 synthesized cells at PIPES=2 (40,936 at PIPES=1, first synthesis) | second-route, 1e4973d |
| starting utilization | 62% | 62.0% at the floorplan, 65% after routing and repair | second-route, 1e4973d |
| outline | about 1.6:1 | 190.998 x 120.96 um (1.58:1) | second-route, 1e4973d |
| SLVT share | at most 28% of cells | 0% | `make slvt-share`, 33b41f8 |
| static IR at the virus power | 2.4% per rail (3% at 1.25 times) | 15.25% VDD, 16.34% VSS at 204.1 mW, fed at the M8 block pins | first-signoff, 0e8631f |
| virus power above the sustained workload's | | virus 204.1 mW; sustained not measured | first-signoff, 0e8631f |
| router DRC | 0 | 0 | second-route, 1e4973d |
| equivalence of the final netlist and the RTL | proved | proved from reset in 23 s | second-route, 1e4973d |
| coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage`, 0e8631f |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants` in CI, 1e4973d |

The power and IR figures are estimates: the register files' power is the specification's fixed figure and, like
every figure that involves the register files, rests on their abstract, typical-only views. The flow's early
estimate at placement (2.11% VDD, 2.64% VSS at a flat-activity 72 mW) was far from sign-off's figure.

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off command's lock, design, bench and
mutant checks, the flow at full size through detailed routing and the GDS, the flow's exit bars (router
markers, slack, unrouted nets), the equivalence proof of the final netlist, the floorplan and scan target
check on the placed and routed layouts, the early sign-off on the placed layout, and the four-state reset and
SLVT checks. Each own check also runs once on a bad input and must fail there.

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-four-state`, `make bench-random-start`, `make bench-pipes1` | the same runs in four states, from random start states, and on the one-pipe build |
| `make synth`, `make place`, `make finish` | synthesis, the layout to placement, and on to the routed GDS under `build/flow/` |
| `make equiv` | the final netlist against the RTL |
| `make scan-shift` | a shift through every scan chain of the stitched netlist |
| `make four-state-reset`, `make slvt-share` | no unknown control output after reset, and the SLVT share |
| `make ir`, `make clock-report`, `make congestion` | early per-rail drop, skew and insertion of every register, routing demand by region |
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
| `doc/` | specification, interface and plan review |

## Open items

The RTL is not frozen yet: the first sign-off run asks for input port buffers and shift-mode hold repair,
which are flow changes, and no RTL change is pending. Open at the commit of this README:

- Setup and hold are closed only at the slow corner in the flow. Sign-off found one FF hold miss (-0.5 ps at
  a register file's write address) and 12 hold misses in shift from `scan_in` (-72 ps worst).
- 176 input ports meet logic with no buffer between (sign-off electrical check).
- Static drop is 15 to 16% at a bank register file against 2.4%, at 204 mW of virus power. The bump feed
  points were added after that run, and the drop map has not been read.
- The scan ports have no port delay in the functional and BIST modes (sign-off constrained check), and
  `runs/signoff.csv` has no recorded row yet.
- The virus against sustained power comparison and the flat skew and insertion report over every register
  are not run as own scripts yet.
- No figure in this file is signed off. `runs/first-signoff.rst` lists every failing sign-off item.
