#!/usr/bin/env python3
"""Writes a small routed layout (sdb.def) and its chain report (chains.rpt) for the spare check: a 72 x 48 um die
with a 3 x 2 grid of spare clusters whose south-west cluster is left out, logic cells every 6 um, one counter bit of
the core registers beside a cluster of the register mix, two clk_core scan chains of the spare flops and the tie nets
routed on M2."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from layout_picture import master_pins, master_sizes  # noqa: E402
from spare_check import read_settings  # noqa: E402

WIDTH, HEIGHT = 72.0, 48.0
LOGIC_CELL = "INVx2_ASAP7_75t_R"
REMOVED = 0
REGISTER_CLUSTER = 4
REGISTER = ("u_core_regs.saturated_count\\[0\\]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 40.0, 30.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("out")
    args = parser.parse_args()
    mix, register_mix, register_patterns, pitch = read_settings(args.settings)
    pins = master_pins()
    sizes = master_sizes()
    components, nets, flops = [], [], []

    def place(name, master, x, y):
        components.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")

    # Clusters in rows of 4 um around each grid point, their inputs on the tie nets
    columns, rows = round(WIDTH / pitch), round(HEIGHT / pitch)
    for cluster in range(columns * rows):
        if cluster == REMOVED:
            continue
        x0 = (cluster % columns + 0.5) * pitch - 2.0
        y0 = (cluster // columns + 0.5) * pitch
        prefix = f"spare_c{cluster:02d}"
        counts = register_mix if cluster == REGISTER_CLUSTER else mix
        cells = [(f"{prefix}_{kind}_{k}", master) for kind, (master, count) in counts.items() for k in range(count)]
        ties = [name for name, master in cells if "_tie_" in name]
        loads = {tie: [] for tie in ties}
        cursor, line = 0.0, 0
        for index, (name, master) in enumerate(cells):
            width = sizes[master][0]
            if cursor + width > 4.0:
                cursor, line = 0.0, line + 1
            place(name, master, x0 + cursor, y0 + 0.27 * line)
            cursor += width
            if name in loads:
                continue
            tie = ties[index % len(ties)]
            for pin, direction in pins[master].items():
                if direction == "INPUT" and pin not in ("CLK", "SE", "SI"):
                    loads[tie].append(f"( {name} {pin} )")
            if "_flop_" in name:
                flops.append(name)
        for tie, pins_of_tie in loads.items():
            y = round((y0 + 0.135) * 1000)
            nets.append(f"    - {tie}_net ( {tie} L ) {' '.join(pins_of_tie)} + USE SIGNAL\n"
                        f"      + ROUTED M2 ( {round(x0 * 1000)} {y} ) ( {round((x0 + 4.0) * 1000)} {y} ) ;")

    # Logic cells every 6 um, the first one in the south-west corner
    for row in range(int(HEIGHT // 6)):
        for column in range(int(WIDTH // 6)):
            width, height = sizes[LOGIC_CELL]
            place(f"_logic_{row}_{column}_", LOGIC_CELL, 1.2 + 6 * column - width / 2, 1.3 + 6 * row - height / 2)

    place(*REGISTER)

    # Two chains of the spare flops on clk_core
    half = len(flops) // 2
    report = ["chain clock   length inversions  first .. last"]
    for index, chain in enumerate((flops[:half], flops[half:])):
        previous = f"( PIN scan_in[{index}] )"
        name = f"scan_in[{index}]"
        for flop in chain:
            nets.append(f"    - {name} {previous} ( {flop} SI ) + USE SIGNAL ;")
            previous, name = f"( {flop} QN )", f"{flop}_link"
        nets.append(f"    - {name} {previous} ( PIN scan_out[{index}] ) + USE SIGNAL ;")
        report.append(f"{index:<5d} clk_core {len(chain):6d} {len(chain):10d}  {chain[0]} .. {chain[-1]}")
    nets.append("    - clk_core ( PIN clk_core ) " + " ".join(f"( {flop} CLK )" for flop in flops) + " + USE CLOCK ;")

    ports = ["clk_core", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sdb ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(WIDTH * 1000)} {round(HEIGHT * 1000)} ) ;", f"PINS {len(ports)} ;"]
    lines += [f"    - {port} + NET {port} + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( {10000 + 2000 * index} 0 ) N ;"
              for index, port in enumerate(ports)]
    lines += ["END PINS", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", f"NETS {len(nets)} ;"]
    lines += nets + ["END NETS", "END DESIGN"]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "sdb.def"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "chains.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
