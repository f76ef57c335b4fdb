#!/usr/bin/env python3
"""Pin placement of sdb by edge and bit order, from the netlist's ports and the floorplan."""

import argparse
import json
import re

EDGE_MARGIN = 2.0
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_SIZE = {"M4": (0.2, 0.024), "M5": (0.024, 0.2)}
SOUTH_ORDER = ["test_mode", "scan_en", "scan_in", "scan_out", "clk_apb", "rst_apb_n", "clk_core", "rst_core_n",
               "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "apb_prdata", "apb_pready",
               "apb_pslverr"]


def ports_of(netlist):
    text = open(netlist).read()
    body = text[text.index("module sdb"):]
    widths = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        widths[name] = range(int(lsb), int(msb) + 1) if msb else None
    return widths


def bits(name, widths):
    if widths[name] is None:
        return [name]
    return [f"{name}[{index}]" for index in widths[name]]


def on_track(value, layer):
    offset, pitch = TRACK[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(names, spans, layer):
    """Spaces the pins evenly over the spans, which are (low, high) pairs, in the order given."""
    total = sum(high - low for low, high in spans)
    step = total / len(names)
    places = []
    for index in range(len(names)):
        distance = (index + 0.5) * step
        for low, high in spans:
            if distance <= high - low:
                places.append(on_track(low + distance, layer))
                break
            distance -= high - low
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("out")
    args = parser.parse_args()

    widths = ports_of(args.netlist)
    plan = json.load(open(args.plan))
    width = plan["width"]
    height = plan["height"]
    lines = []

    # West: shots, south to north in bit order, above and below the FIFO
    west = [pin for name in ("shot_data", "shot_valid", "shot_ready") for pin in bits(name, widths)]
    fifo_south, fifo_north = plan["fifo"]
    spans = [(EDGE_MARGIN, fifo_south - EDGE_MARGIN), (fifo_north + EDGE_MARGIN, height - EDGE_MARGIN)]
    for pin, y in zip(west, spread(west, spans, "M4")):
        lines.append((pin, "M4", 0.1, y))

    # East: density, between the macro rows
    east = [pin for name in ("dens_data", "dens_valid", "dens_last", "dens_ready") for pin in bits(name, widths)]
    low, high = plan["macro_rows"]
    for pin, y in zip(east, spread(east, [(low + EDGE_MARGIN, high - EDGE_MARGIN)], "M4")):
        lines.append((pin, "M4", width - 0.1, y))

    # South: test, clocks, resets and APB, west of the bank field
    south = [pin for name in SOUTH_ORDER for pin in bits(name, widths)]
    span = [(4 * EDGE_MARGIN, plan["bank_field_west"] - 4 * EDGE_MARGIN)]
    for pin, x in zip(south, spread(south, span, "M5")):
        lines.append((pin, "M5", x, 0.1))

    placed = {line[0] for line in lines}
    missing = [pin for name in widths for pin in bits(name, widths) if pin not in placed]
    if missing:
        raise SystemExit(f"pins: no edge for {missing}")

    with open(args.out, "w") as handle:
        for pin, layer, x, y in lines:
            size = PIN_SIZE[layer]
            handle.write(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{x} {y}}}"
                         f" -pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary\n")
    print(f"pins: {len(west)} west, {len(east)} east, {len(south)} south")


if __name__ == "__main__":
    main()
