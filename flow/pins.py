#!/usr/bin/env python3
"""Pin placement of sdb by edge and bit order, from the netlist's ports and the floorplan."""

import argparse
import json
import re
from pathlib import Path

EDGE_MARGIN = 2.0
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_SIZE = {"M4": (0.2, 0.024), "M5": (0.024, 0.2)}
STRAP_CLEARANCE = 0.096
SOUTH_ORDER = ["test_mode", "scan_en", "scan_in", "scan_out", "clk_apb", "rst_apb_n", "clk_core", "rst_core_n",
               "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata", "apb_prdata", "apb_pready",
               "apb_pslverr"]


def strap_keepouts(grid_script, layer, pin_layer, extent):
    """Spans of the edge that pins on the layer must leave to the supply straps of the core grid."""
    text = Path(grid_script).read_text()
    match = re.search(rf"add_pdn_stripe -grid core -layer {layer} -width (\S+) -pitch (\S+) -offset (\S+)", text)
    if not match:
        raise SystemExit(f"pins: no {layer} straps of the core grid in {grid_script}")
    width, pitch, offset = (float(value) for value in match.groups())

    # Power and ground alternate every half pitch, and the strip's extra straps fall on the same places.
    # The offset counts from the core's corner, which the floorplan puts on the die's.
    reach = width / 2 + PIN_SIZE[pin_layer][0] / 2 + STRAP_CLEARANCE
    centres = [offset + index * pitch / 2 for index in range(int(extent / (pitch / 2)) + 2)]
    return [(centre - reach, centre + reach) for centre in centres]


def free_spans(spans, keepouts, layer):
    """Cuts the keepouts out of the spans, half a track short at each cut so that snapping stays clear."""
    half_track = TRACK[layer][1] / 2
    pieces = []
    for low, high in spans:
        start = low
        for cut_low, cut_high in sorted(keepouts):
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low - half_track > start:
                pieces.append((start, cut_low - half_track))
            start = max(start, cut_high + half_track)
        if start < high:
            pieces.append((start, high))
    return pieces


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
    parser.add_argument("--grid", default=Path(__file__).with_name("pdn.tcl"))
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

    # South: test, clocks, resets and APB, west of the bank field, between the M5 straps
    # An M5 pin under a strap is too close to the strap's end, so the pins keep to the gaps.
    south = [pin for name in SOUTH_ORDER for pin in bits(name, widths)]
    span = [(4 * EDGE_MARGIN, plan["bank_field_west"] - 4 * EDGE_MARGIN)]
    span = free_spans(span, strap_keepouts(args.grid, "M5", "M5", width), "M5")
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
