#!/usr/bin/env python3
"""Floorplan picture of the routed layout: cell density, register files named by unit, and the pins by edge.
On an ECO's layout it also marks the ECO's cells and draws the routed wires between two groups of registers, and on
the spare-cell base it marks the spares by kind."""

import argparse
import os
import collections
import fnmatch
import json
import re

import numpy

from layout_picture import Canvas, master_pins, master_sizes, ramp, read_def, read_nets

BIN = 4.0
LEVELS = 6
# Density at which the shading is darkest
FULL = 0.8
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
UNITS = {"g_pipe[0]": "pipe 0", "g_pipe[1]": "pipe 1", "u_shot_in": "shot input", "u_drain": "drain"}

# Pin groups by name, with their colour
PIN_GROUPS = (("shot", re.compile(r"^shot_"), 0x1f5fbf), ("dens", re.compile(r"^dens_"), 0x2a9d3a),
              ("scan and test", re.compile(r"^(scan|test)_"), 0xd68910),
              ("clocks and resets", re.compile(r"^(clk|rst)_"), 0x8e44ad), ("APB", re.compile(r"^apb_"), 0xc0392b))


def macro_label(role):
    bank = re.match(r"bank(\d)_buffer(\d)$", role)
    if bank:
        return f"bank {bank.group(1)}", f"buffer {bank.group(2)}"
    return "FIFO", f"slot {role[-1]}"


# ECO cells by kind, each with its colour and marker size in um. Gates are the cells of the new cones, and the
# buffers are the placement repair's and the post-route repair's.
ECO_KINDS = (("new flops", 0xffd400, 1.8), ("gates", 0xff7f00, 1.0), ("placement repair buffers", 0x00b3b3, 1.0),
             ("post-route repair buffers", 0x8e44ad, 1.0))
WIRE_COLOUR = 0xd7191c
WIRE_WIDTH = 0.6

# Spare cells by kind, from the type in their names (spare_cNN_TYPE_K), each with its colour, and the ID bits' tie
# pairs with their marker size in um. A cluster is drawn magnified about its centre, so that its cells show.
SPARE_KINDS = (("inverters", ("invx2", "invx4"), 0x1b9e77), ("NAND2, NOR2", ("nand2", "nor2"), 0xd95f02),
               ("NAND4, NOR4", ("nand4", "nor4"), 0x7570b3), ("AOI22, OAI22, AO22", ("aoi22", "oai22", "ao22"), 0xe7298a),
               ("XOR2", ("xor2",), 0x66a61e), ("buffers", ("bufx4", "bufx8"), 0xe6ab02), ("scan flops", ("flop",), 0xa6761d),
               ("tie cells", ("tie",), 0x999999), ("ID tie pairs", (), 0xd7191c))
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_\d+$")
ID_PAIR = re.compile(r"g_id\[\d+\]")
CLUSTER_SCALE = 3.0
ID_PAIR_SIZE = 0.9


def spare_kind(name, master):
    """Kind of a spare cell and its cluster, or of an ID tie cell (cluster None), else None."""
    match = SPARE_NAME.match(name)
    if match:
        kind = next((kind for kind, types, colour in SPARE_KINDS if match.group(2) in types), None)
        return kind and (kind, int(match.group(1)))
    if master.startswith("TIE") and ID_PAIR.search(name):
        return "ID tie pairs", None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("picture")
    parser.add_argument("--new-flops", help="an ECO's list of new flops, to mark its cells by kind")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of the ECO's other cells")
    parser.add_argument("--wire-from", help="registers whose routed wires to the --wire-to registers are drawn")
    parser.add_argument("--wire-to")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells and the ID tie pairs by kind")
    parser.add_argument("--change", help="a metal change's folder, whose used spares and rerouted wires are drawn")
    args = parser.parse_args()
    if bool(args.wire_from) != bool(args.wire_to):
        parser.error("--wire-from and --wire-to go together")
    die, components, pins = read_def(args.def_file)
    plan = json.load(open(args.plan))
    sizes = master_sizes()
    width, height = die[2], die[3]

    # Cell area in each bin, and the named cells of each unit
    columns, rows = int(numpy.ceil(width / BIN)), int(numpy.ceil(height / BIN))
    area = numpy.zeros((rows, columns))
    places = {unit: [] for unit in UNITS}
    macros = []
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(name):
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith("fakeregfile"):
            macros.append((x, y, x + cell_width, y + cell_height))
            continue
        area[min(int((y + cell_height / 2) / BIN), rows - 1), min(int((x + cell_width / 2) / BIN), columns - 1)] += \
            cell_width * cell_height
        for prefix in UNITS:
            if name.startswith(prefix + "."):
                places[prefix].append((x, y))
    density = area / (BIN * BIN)

    canvas = Canvas()
    shades = [canvas.layer(colour) for colour in ramp((0xf2f4f8, 0x4a6b96), LEVELS)]
    macro_fill = canvas.layer(0xf6d9a8)
    outline = canvas.layer(0x000000, filled=False, width=1)
    if args.spares:
        spare_layers = {kind: canvas.layer(colour) for kind, types, colour in SPARE_KINDS}
        spare_outline = canvas.layer(0x000000, filled=False, width=1)
    if args.change:
        change_wire_layer = canvas.layer(WIRE_COLOUR)
        used_layer = canvas.layer(0x1a9641, filled=False, width=2)
    if args.new_flops or args.wire_from:
        wire_layer = canvas.layer(WIRE_COLOUR)
        kind_layers = {kind: canvas.layer(colour) for kind, colour, size in reversed(ECO_KINDS)}
        flop_outline = canvas.layer(0x000000, filled=False, width=1)
    text_layer = canvas.layer(0x000000)
    pin_layers = {label: canvas.layer(colour) for label, pattern, colour in PIN_GROUPS}
    label_layers = {label: canvas.layer(colour) for label, pattern, colour in PIN_GROUPS}

    level = numpy.clip((density / FULL * LEVELS).astype(int), 0, LEVELS - 1)
    for index, layer in enumerate(shades):
        for row, column in zip(*numpy.nonzero(level == index)):
            canvas.box(layer, column * BIN, row * BIN, min((column + 1) * BIN, width), min((row + 1) * BIN, height))
    canvas.box(outline, 0, 0, width, height)

    # Register files, named by their slot in the floorplan
    for slot in plan["macros"]:
        box = next(box for box in macros if abs(box[0] - slot["x"]) < 0.01 and abs(box[1] - slot["y"]) < 0.01)
        canvas.box(macro_fill, *box)
        canvas.box(outline, *box)
        middle = (box[0] + box[2]) / 2
        for offset, line in zip((-0.4, 3.6), macro_label(slot["role"])):
            canvas.text(text_layer, line, middle + offset, (box[1] + box[3]) / 2, 3.2, "centre", vertical=True)

    # ECO: the routed wires between the two register groups, then a marker on each ECO cell by kind
    legend = []
    if args.wire_from:
        nets = read_nets(args.def_file)
        drawn, reached = wires_between(nets, components, args.wire_from, args.wire_to)
        if not reached:
            raise SystemExit(f"no path from {args.wire_from} to a D pin of {args.wire_to}")
        length, longest = 0.0, (-1.0, "")
        for net in sorted(drawn):
            net_length = 0.0
            for layer, x0, y0, x1, y1 in nets[net][1]:
                half = WIRE_WIDTH / 2
                canvas.box(wire_layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                net_length += abs(x1 - x0) + abs(y1 - y0)
            length += net_length
            longest = max(longest, (net_length, net))
        print(f"wires: {len(drawn)} nets from {args.wire_from} to {len(reached)} of {args.wire_to}, "
              f"{length:.1f} um routed, longest {longest[1]} {longest[0]:.1f} um")
        ends = [pattern.rstrip("[*").split(".")[-1] for pattern in (args.wire_from, args.wire_to)]
        legend.append((wire_layer, 1.0, f"routed wires, {ends[0]} to {ends[1]} ({len(drawn)} nets)", True))
    if args.new_flops:
        new_flops = read_new_flops(args.new_flops)
        missing = new_flops - {name for name, *_ in components}
        if missing:
            raise SystemExit(f"{len(missing)} new flops are not in {args.def_file}, such as {min(missing)}")
        counts = collections.Counter()
        for name, master, x, y, orientation in components:
            kind = eco_kind(name, new_flops, args.prefix)
            if kind is None:
                continue
            size = next(size for each, colour, size in ECO_KINDS if each == kind)
            cell_width, cell_height = sizes[master]
            middle_x, middle_y = x + cell_width / 2, y + cell_height / 2
            box = (middle_x - size / 2, middle_y - size / 2, middle_x + size / 2, middle_y + size / 2)
            canvas.box(kind_layers[kind], *box)
            if kind == "new flops":
                canvas.box(flop_outline, *box)
            counts[kind] += 1
        print("cells: " + ", ".join(f"{counts[kind]} {kind}" for kind, colour, size in ECO_KINDS))
        legend = [(kind_layers[kind], size, f"{kind} ({counts[kind]})", False)
                  for kind, colour, size in ECO_KINDS] + legend

    if args.spares:
        counts = collections.Counter()
        clusters = collections.defaultdict(list)
        for name, master, x, y, orientation in components:
            found = spare_kind(name, master)
            if found is None:
                continue
            kind, cluster = found
            cell_width, cell_height = sizes[master]
            counts[kind] += 1
            if cluster is None:
                middle_x, middle_y = x + cell_width / 2, y + cell_height / 2
                half = ID_PAIR_SIZE / 2
                canvas.box(spare_layers[kind], middle_x - half, middle_y - half, middle_x + half, middle_y + half)
            else:
                clusters[cluster].append((kind, x, y, cell_width, cell_height))
        if not clusters:
            raise SystemExit(f"no spare cells in {args.def_file}")
        for cells in clusters.values():
            centre_x = numpy.mean([x + cell_width / 2 for kind, x, y, cell_width, cell_height in cells])
            centre_y = numpy.mean([y + cell_height / 2 for kind, x, y, cell_width, cell_height in cells])
            boxes = []
            for kind, x, y, cell_width, cell_height in cells:
                box = (centre_x + (x - centre_x) * CLUSTER_SCALE, centre_y + (y - centre_y) * CLUSTER_SCALE,
                       centre_x + (x + cell_width - centre_x) * CLUSTER_SCALE,
                       centre_y + (y + cell_height - centre_y) * CLUSTER_SCALE)
                canvas.box(spare_layers[kind], *box)
                boxes.append(box)
            canvas.box(spare_outline, min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
        print(f"spares: {len(clusters)} clusters, "
              + ", ".join(f"{counts[kind]} {kind}" for kind, types, colour in SPARE_KINDS))
        legend += [(spare_layers[kind], 1.0, f"{kind} ({counts[kind]})", False) for kind, types, colour in SPARE_KINDS]
        legend.append((spare_outline, 1.0, f"clusters at {CLUSTER_SCALE:g} times their size ({len(clusters)})", False))

    # Metal change: the wires of every rerouted net, and a ring round each spare or tie cell that it reconnected
    if args.change:
        with open(os.path.join(args.change, "touched.txt")) as stream:
            touched = [line.split()[1] for line in stream if line.startswith("touched ")]
        with open(os.path.join(args.change, "reconnect.txt")) as stream:
            used = {line.split()[0].replace("\\", "") for line in stream if line.strip() and not line.startswith("#")}
        nets = read_nets(args.def_file)
        missing = [net for net in touched if net in nets and len(nets[net][0]) > 1 and not nets[net][1]]
        if missing:
            raise SystemExit(f"{len(missing)} rerouted nets have no wires in {args.def_file}, such as {missing[0]}")
        length = 0.0
        for net in touched:
            for layer, x0, y0, x1, y1 in nets.get(net, (None, []))[1]:
                half = WIRE_WIDTH / 2
                canvas.box(change_wire_layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                           max(y0, y1) + half)
                length += abs(x1 - x0) + abs(y1 - y0)
        rings = 0
        for name, master, x, y, orientation in components:
            if name in used and (name.startswith("spare") or ".u_bit." in name):
                cell_width, cell_height = sizes[master]
                middle_x, middle_y = x + cell_width / 2, y + cell_height / 2
                canvas.box(used_layer, middle_x - 1.5, middle_y - 1.5, middle_x + 1.5, middle_y + 1.5)
                rings += 1
        print(f"change: {len(touched)} nets rerouted, {length:.1f} um of wire, {rings} spare and tie cells reconnected")
        legend.append((used_layer, 1.0, f"spare and ID tie cells that the change reconnects ({rings})", True))
        legend.append((change_wire_layer, 1.0, f"rerouted wires ({len(touched)} nets, {length:.0f} um)", True))

    # Units at the mean place of their named cells, which are mostly registers, kept inside the die and clear of
    # the register files
    for prefix, unit in UNITS.items():
        if places[prefix]:
            x, y = numpy.mean(places[prefix], axis=0)
            half = 0.35 * 4.5 * len(unit)
            x = min(max(x, half), width - half)
            align = "centre"
            for x0, y0, x1, y1 in macros:
                if x - half < x1 and x + half > x0 and y0 <= y <= y1:
                    x, align = x1 + 1.5, "left"
            canvas.text(text_layer, unit, x, y, 4.5, align)

    # Pins by edge, each group labelled beside its span, the south ones on alternate lines
    south_line = 0
    for label, pattern, colour in PIN_GROUPS:
        group = [(x, y) for name, x, y in pins if pattern.match(name)]
        if not group:
            continue
        xs, ys = [x for x, y in group], [y for x, y in group]
        for x, y in group:
            if x < 0.5:
                canvas.box(pin_layers[label], -2.0, y - 0.1, 0, y + 0.1)
            elif x > width - 0.5:
                canvas.box(pin_layers[label], width, y - 0.1, width + 2.0, y + 0.1)
            else:
                canvas.box(pin_layers[label], x - 0.1, -2.0, x + 0.1, 0)
        if max(xs) < 0.5:
            canvas.text(label_layers[label], label, -3.5, (min(ys) + max(ys)) / 2, 4.5, "centre", vertical=True)
        elif min(xs) > width - 0.5:
            canvas.text(label_layers[label], label, width + 7.5, (min(ys) + max(ys)) / 2, 4.5, "centre",
                        vertical=True)
        else:
            canvas.text(label_layers[label], label, (min(xs) + max(xs)) / 2, -6.5 - 5.0 * south_line, 4.0, "centre")
            south_line = 1 - south_line

    canvas.text(text_layer, f"cell density in {BIN:.0f} um bins, white 0% to darkest {FULL:.0%} or more", 0, -20,
                4.0)

    # Legend of the ECO's marks, two to a line, and the wires on a line of their own
    bottom = -23
    line, column = 0, 0
    for layer, size, label, own_line in legend:
        if own_line and column:
            line, column = line + 1, 0
        x = column * width / 2
        y = -26.5 - 5.5 * line
        if own_line or column:
            line, column = line + 1, 0
        else:
            column = 1
        canvas.box(layer, x + 1.0 - size / 2, y + 1.4 - size / 2, x + 1.0 + size / 2, y + 1.4 + size / 2)
        canvas.text(text_layer, label, x + 3.0, y, 3.6)
        bottom = y - 3.0
    canvas.save(args.picture, (-10, bottom, width + 10, height + 3), 1000)


if __name__ == "__main__":
    main()
