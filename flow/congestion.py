#!/usr/bin/env python3
"""Routing demand per gcell from the global route's guides, by region of the floorplan, with a heat map."""

import argparse
import json
import struct
import zlib

import numpy

# Preferred direction and pitch (um) of the signal layers
LAYERS = {"M2": ("H", 0.270 / 7), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}
MACRO_WIDTH = 8.36


def read_guides(path):
    """Wire runs of the guides: boxes longer than one gcell along their layer's direction."""
    runs = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in LAYERS:
            runs.append((*map(int, words[:4]), words[4]))
    return runs


def regions(plan):
    low, high = plan["macro_rows"]
    west, east = plan["strip"]
    boxes = {"pipe-to-bank strip, middle band": [(west, low, east, high)],
             "middle band east of the strip": [(east, low, plan["width"], high)],
             "west of the banks": [(0, 0, plan["bank_field_west"], plan["height"])]}
    mouths, channels = [], []
    for bank in range(8):
        left = next(m for m in plan["macros"] if m["role"] == f"bank{bank}_buffer0")
        right = next(m for m in plan["macros"] if m["role"] == f"bank{bank}_buffer1")
        x0, x1 = left["x"] + MACRO_WIDTH, right["x"]
        edge = low if bank >= 4 else high
        mouths.append((x0, edge - 3.0, x1, edge + 3.0))
        channels.append((x0, left["y"], x1, left["y"] + 33.6))
    boxes["bank channel mouths (6 um deep)"] = mouths
    boxes["bank channels"] = channels
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    open(path, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("plan")
    parser.add_argument("report")
    parser.add_argument("picture")
    args = parser.parse_args()
    plan = json.load(open(args.plan))
    runs = read_guides(args.guides)

    # The gcell is the smallest side of any guide box.
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in runs)
    columns = int(plan["width"] * 1000 // gcell) + 1
    rows = int(plan["height"] * 1000 // gcell) + 1
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for x0, y0, x1, y1, layer in runs:
        direction = LAYERS[layer][0]
        span = (x1 - x0) if direction == "H" else (y1 - y0)
        if span <= gcell:
            continue
        demand[direction][y0 // gcell:(y1 - 1) // gcell + 1, x0 // gcell:(x1 - 1) // gcell + 1] += 1
    size = gcell / 1000.0
    supply = {direction: sum(size / pitch for name, (way, pitch) in LAYERS.items() if way == direction)
              for direction in "HV"}
    usage = {direction: demand[direction] / supply[direction] for direction in "HV"}

    lines = [f"Wire demand over the nominal tracks of M2 to M7 per {size:.2f} um gcell "
             f"({supply['H']:.0f} horizontal, {supply['V']:.0f} vertical tracks)", ""]
    lines.append(f"{'region':38s} {'gcells':>7s} {'H mean':>7s} {'H p95':>6s} {'V mean':>7s} {'V p95':>6s} "
                 f"{'over 70%':>9s}")
    for name, boxes in regions(plan).items():
        mask = numpy.zeros((rows, columns), dtype=bool)
        for x0, y0, x1, y1 in boxes:
            mask[int(y0 / size):int(y1 / size), int(x0 / size):int(x1 / size)] = True
        horizontal, vertical = usage["H"][mask], usage["V"][mask]
        crowded = numpy.count_nonzero(numpy.maximum(horizontal, vertical) > 0.7)
        lines.append(f"{name:38s} {mask.sum():7d} {horizontal.mean():7.0%} {numpy.percentile(horizontal, 95):6.0%} "
                     f"{vertical.mean():7.0%} {numpy.percentile(vertical, 95):6.0%} {crowded:9d}")
    worst = numpy.maximum(usage["H"], usage["V"])
    row, column = numpy.unravel_index(numpy.argmax(worst), worst.shape)
    lines.append("")
    lines.append(f"busiest gcell at x {column * size:.1f} y {row * size:.1f} um: "
                 f"{usage['H'][row, column]:.0%} horizontal, {usage['V'][row, column]:.0%} vertical")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Heat map: blue through green to red at 70% and over
    level = numpy.clip(worst / 0.7, 0, 1)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * numpy.clip(2 * level - 1, 0, 1)).astype(numpy.uint8)
    image[..., 1] = (255 * (1 - numpy.abs(2 * level - 1))).astype(numpy.uint8)
    image[..., 2] = (255 * numpy.clip(1 - 2 * level, 0, 1)).astype(numpy.uint8)
    scale = 3
    write_png(args.picture, numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1))


if __name__ == "__main__":
    main()
