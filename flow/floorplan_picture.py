#!/usr/bin/env python3
"""Floorplan picture of the routed layout: cell density, register files named by unit, and the pins by edge."""

import argparse
import json
import re

import numpy

from layout_picture import Canvas, master_sizes, ramp, read_def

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("picture")
    args = parser.parse_args()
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
    canvas.save(args.picture, (-10, -23, width + 10, height + 3), 1000)


if __name__ == "__main__":
    main()
