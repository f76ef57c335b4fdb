#!/usr/bin/env python3
"""Spare cells of a routed sdb layout (DEF) against the plan: mix by cluster, count, reach, scan chains, and the
layers of the nets that a metal-only change may touch."""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flow"))
from check_floorplan import Layout, ScanChains  # noqa: E402
from layout_picture import master_pins, master_sizes, unescape  # noqa: E402

REACH_UM = 25.0
SHARE = 0.01
BALANCE = 1.02
CHANGE_LAYERS_ABOVE = {"M6", "M7"}
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTERS = re.compile(r"^u_(core|apb)_regs\.")
WIDE_GATES = ("nand4", "nor4")
WIDE_INPUTS = 4
COUNTER = re.compile(r"^(u_core_regs\.\w+_count)\[\d+\]")
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
SETTING = re.compile(r"^\s*set grade\((\w+)\) (\{[^}]*\}|\S+)", re.M)


def read_settings(path):
    """The spare settings of a flow settings file: the cluster mix (type: master, count), the register clusters' mix,
    the patterns of the registers that those clusters serve, and the grid's pitch."""
    values = {name: value.strip("{}").split() for name, value in SETTING.findall(open(path).read())}
    missing = [name for name in ("spare_mix", "spare_pitch", "spare_gate_vt", "spare_flop", "spare_flops",
                                 "spare_tie", "spare_ties", "spare_register_mix", "spare_register_cells")
               if name not in values]
    if missing:
        sys.exit(f"{path}: no setting {', '.join(missing)}")
    mix = {}
    words = values["spare_mix"]
    for index in range(0, len(words), 3):
        kind, cell, count = words[index:index + 3]
        mix[kind] = (f"{cell}_ASAP7_75t_{values['spare_gate_vt'][0]}", int(count))
    mix["flop"] = (values["spare_flop"][0], int(values["spare_flops"][0]))
    mix["tie"] = (values["spare_tie"][0], int(values["spare_ties"][0]))
    words = values["spare_register_mix"]
    register_mix = dict(mix)
    for index in range(0, len(words), 2):
        kind, count = words[index:index + 2]
        register_mix[kind] = (mix[kind][0], int(count))
    return mix, register_mix, values["spare_register_cells"], float(values["spare_pitch"][0])


class RoutedLayout(Layout):
    """The floorplan check's layout, with each signal net's use and routed layers."""

    def __init__(self, path):
        self.net_use = {}
        self.net_layers = {}
        super().__init__(path)

    def take(self, section, entry):
        super().take(section, entry)
        if section == "NETS":
            name = entry.split()[1]
            use = re.search(r"\+ USE (\w+)", entry)
            self.net_use[name] = use.group(1) if use else "SIGNAL"
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d)", entry))
            for low, high in re.findall(r"\bVIA(\d)(\d)\b", entry):
                layers |= {f"M{low}", f"M{high}"}
            self.net_layers[name] = layers


def change_nets(layout, pins):
    """Spare tie nets, the ID pairs' nets, and the nets of the core and APB registers with the logic cones that feed
    them, back to registers and ports."""
    masters = {name: master for name, (master, place) in layout.components.items()}
    sequential = {master for master, directions in pins.items() if "CLK" in directions or "clk" in directions
                  or master.startswith("fakeregfile")}
    net_of = {}
    for net, connections in layout.connections.items():
        for cell, pin in connections:
            if cell in masters:
                net_of[(cell, pin)] = net

    def signal(net):
        return net is not None and layout.net_use.get(net) == "SIGNAL"

    nets, pending = set(), []
    for cell, master in masters.items():
        plain = unescape(cell)
        tie = master.startswith("TIE") and (plain.startswith("spare_") or "g_id[" in plain)
        register = REGISTERS.match(plain)
        if not tie and not register:
            continue
        for pin, direction in pins.get(master, {}).items():
            net = net_of.get((cell, pin))
            if pin in SKIPPED_PINS or not signal(net) or net in nets:
                continue
            nets.add(net)
            if register and direction == "INPUT":
                pending.append(net)
    while pending:
        net = pending.pop()
        for cell, pin in layout.connections.get(net, []):
            master = masters.get(cell)
            if master is None or master in sequential or pins.get(master, {}).get(pin) != "OUTPUT":
                continue
            for before_pin, direction in pins[master].items():
                before = net_of.get((cell, before_pin))
                if direction == "INPUT" and signal(before) and before not in nets:
                    nets.add(before)
                    pending.append(before)
    return nets


def first_level(bits, gates):
    """How many bits the gates can take, each bit by a gate within reach and each gate up to its inputs: a largest
    matching of bits to gate inputs, by augmenting paths."""
    if len(gates) == 0:
        return 0
    near = [numpy.nonzero(numpy.abs(gates - bit).sum(axis=1) <= REACH_UM)[0] for bit in bits]
    holder = {}

    def assign(bit, seen):
        for gate in near[bit]:
            for slot in range(WIDE_INPUTS):
                key = (gate, slot)
                if key in seen:
                    continue
                seen.add(key)
                if key not in holder or assign(holder[key], seen):
                    holder[key] = bit
                    return True
        return False

    return sum(assign(bit, set()) for bit in range(len(bits)))


def stitched_lengths(path):
    """Length of each chain by index, from the stitch stage's chain report."""
    lengths = {}
    for line in open(path):
        words = line.split()
        if words and words[0].isdigit():
            lengths[int(words[0])] = int(words[2])
    if not lengths:
        sys.exit(f"{path}: no chains")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed layout")
    parser.add_argument("chains", help="chain report of the stitch stage")
    parser.add_argument("settings", help="flow settings with the spare mix and grid")
    args = parser.parse_args()

    mix, register_mix, register_patterns, pitch = read_settings(args.settings)
    layout = RoutedLayout(args.def_file)
    sizes = master_sizes()
    pins = master_pins()
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # Spares by cluster and type, and the registers that the register clusters serve
    clusters = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    spares, logic, wrong, registers = [], [], [], {}
    for name, (master, place) in layout.components.items():
        if not STANDARD_CELL.search(master) or PHYSICAL.match(master) or place is None:
            continue
        width, height = sizes[master]
        centre = (place[0] + width / 2, place[1] + height / 2)
        plain = unescape(name)
        match = SPARE.match(plain)
        if match:
            cluster, kind = int(match.group(1)), match.group(2)
            if master != mix.get(kind, (None, 0))[0]:
                wrong.append(f"{plain} {master}")
            clusters[cluster][kind] += 1
            if kind != "tie":
                spares.append(centre)
                places[cluster].append((kind, centre))
        else:
            logic.append(centre)
            if "CLK" in pins.get(master, {}) and any(fnmatch.fnmatchcase(plain, pattern)
                                                     for pattern in register_patterns):
                registers[plain] = centre

    check(not wrong, "every spare of the plan's cell" + (f" (not {', '.join(wrong[:3])})" if wrong else ""))
    grid = math.ceil(layout.width / pitch - 0.5) * math.ceil(layout.height / pitch - 0.5)
    check(len(clusters) == grid, f"{len(clusters)} spare clusters, one on each of {grid} grid points")
    plain_counts = {kind: count for kind, (master, count) in mix.items()}
    register_counts = {kind: count for kind, (master, count) in register_mix.items()}
    rich = sorted(cluster for cluster, counts in clusters.items() if counts == register_counts)
    short = [f"c{cluster:02d}" for cluster, counts in sorted(clusters.items())
             if counts != plain_counts and counts != register_counts]
    check(not short, "every cluster holds " + ", ".join(f"{count} {kind}" for kind, count in plain_counts.items())
          + ", or the register mix with " + ", ".join(f"{count} {kind}" for kind, count in register_counts.items()
                                                        if count != plain_counts[kind])
          + (f" (not {', '.join(short)})" if short else ""))
    totals = collections.Counter()
    for counts in clusters.values():
        totals.update(counts)
    print("note  by type: " + ", ".join(f"{totals[kind]} {kind}" for kind in plain_counts))
    print("note  register mix in " + (", ".join(f"c{cluster:02d}" for cluster in rich) or "no cluster"))

    # Count against the logic
    check(len(spares) >= SHARE * len(logic), f"{len(spares)} spare gates and flops, {len(spares) / len(logic):.2%} "
          f"of {len(logic)} logic cells (at least {SHARE:.0%})")

    # Reach: Manhattan distance from each logic cell's centre to the nearest spare
    targets = numpy.array(spares)
    cells = numpy.array(logic)
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), 2048):
        block = cells[start:start + 2048]
        distance = numpy.abs(block[:, None, 0] - targets[None, :, 0]) + numpy.abs(block[:, None, 1] - targets[None, :, 1])
        nearest[start:start + 2048] = distance.min(axis=1)
    worst = int(numpy.argmax(nearest))
    check(nearest[worst] <= REACH_UM, f"largest distance to a spare {nearest[worst]:.1f} um, from the cell at "
          f"{cells[worst][0]:.1f} {cells[worst][1]:.1f} um (at most {REACH_UM:g} um)")

    # The register clusters' reach from every register that they serve
    if rich and registers:
        rich_places = numpy.array([centre for cluster in rich for kind, centre in places[cluster]])
        far = max((numpy.abs(rich_places - centre).sum(axis=1).min(), name) for name, centre in registers.items())
        check(far[0] <= REACH_UM, f"{len(registers)} core and APB registers, the farthest {far[0]:.1f} um from "
              f"a register mix cluster ({far[1]}, at most {REACH_UM:g} um)")
    else:
        check(False, f"{len(registers)} core and APB registers and {len(rich)} register mix clusters")

    # Each counter of the core registers: the spares within reach of all its bits, by type, and whether the wide
    # gates within reach can take every bit, four to a gate, as the first level of an OR of the whole count
    counters = collections.defaultdict(list)
    for name, centre in registers.items():
        match = COUNTER.match(name)
        if match:
            counters[match.group(1)].append(centre)
    check(counters, f"{len(counters)} counters in the core registers")
    for counter, bits in sorted(counters.items()):
        bits = numpy.array(bits)
        reach = collections.Counter(kind for cluster in places for kind, centre in places[cluster]
                                    if numpy.abs(bits - centre).sum(axis=1).max() <= REACH_UM)
        print(f"note  within {REACH_UM:g} um of every bit of {counter}: "
              + ", ".join(f"{reach[kind]} {kind}" for kind in plain_counts if kind != "tie"))
        for kind in WIDE_GATES:
            gates = numpy.array([centre for cluster in places for each, centre in places[cluster] if each == kind])
            taken = first_level(bits, gates)
            check(taken == len(bits), f"{counter}: {taken} of {len(bits)} bits taken by {kind} within "
                  f"{REACH_UM:g} um, {WIDE_INPUTS} to a gate")

    # Scan chains of the spare flops
    scan = {name for name, (master, place) in layout.components.items() if master.startswith("SDFH")}
    chains = ScanChains(layout, scan)
    stitched = stitched_lengths(args.chains)
    core, held = [], set()
    for index in sorted(stitched):
        net = next((net for net, connections in layout.connections.items()
                    if ("PIN", f"scan_in[{index}]") in connections), None)
        flops, end = chains.walk(net) if net else ([], None)
        clocks = {chains.clock_of(flop) for flop in flops}
        check(len(flops) == stitched[index] and end == f"scan_out[{index}]",
              f"chain {index}: {len(flops)} flops from scan_in[{index}] to {end}, {stitched[index]} stitched")
        if clocks == {"clk_core"}:
            core.append(len(flops))
            held.update(flops)
    spare_flops = {name for name in scan if (match := SPARE.match(unescape(name))) and match.group(2) == "flop"}
    outside = sorted(spare_flops - held)
    check(spare_flops and not outside, f"{len(spare_flops) - len(outside)} of {len(spare_flops)} spare flops in "
          f"clk_core chains" + (f" (not {', '.join(outside[:3])})" if outside else ""))
    check(core and max(core) <= BALANCE * min(core),
          f"{len(core)} clk_core chains of {min(core or [0])} to {max(core or [0])} flops within {BALANCE - 1:.0%}")

    # Layers of the nets that a metal-only change may touch
    nets = change_nets(layout, pins)
    joined = [net for net in nets if sum(cell in layout.components or cell == "PIN"
                                         for cell, pin in layout.connections[net]) > 1]
    routed = [net for net in joined if layout.net_layers.get(net)]
    high = sorted(net for net in nets if layout.net_layers.get(net, set()) & CHANGE_LAYERS_ABOVE)
    check(joined and len(routed) == len(joined), f"{len(routed)} of the {len(joined)} nets of two pins or more that "
          f"a metal change may touch are routed ({len(nets) - len(joined)} have one pin)")
    check(not high, f"{len(high)} of them with wire on {' or '.join(sorted(CHANGE_LAYERS_ABOVE))}"
          + (f" ({', '.join(high[:3])})" if high else ""))

    print(f"{len(failures)} failed" if failures else "spare checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
