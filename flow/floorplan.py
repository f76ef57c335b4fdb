#!/usr/bin/env python3
"""Outline, macro slots and bumps of sdb, from the synthesized cell area and the macros' LEF sizes."""

import argparse
import json
import math
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
# Rows and M4 tracks meet every 2.16 um.
ROW_AND_TRACK = 2.16
UTILIZATION = 0.62
ASPECT = 1.6
CHANNEL = 10.0
HALO = 1.0
BUMP_PITCH = 50.0
BUMP_OFFSET = 12.5
BUMP_SIZE = 16.0
# M8 and M9 straps of either rail repeat nine times a bump pitch, 1.75 um wide. The two bump arrays lie four and a
# half periods apart, so every pad stands centred over three straps of its own rail. M8 and M9 allow no wider
# metal than 2 um, and the 1.03 um gaps keep their wide-metal spacing.
TOP_STRAP_WIDTH = 1.75
TOP_STRAP_PITCH = round(BUMP_PITCH / 9, 3)
FEED_STEP = 2.0
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def lef_size(name):
    text = open(os.path.join(PLATFORM, "lef", name + ".lef")).read()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def liberty_areas(path, names):
    text = open(path).read()
    areas = {}
    for name in names:
        match = re.search(r"cell\s*\(" + name + r"_ASAP7_75t_R\)\s*\{.*?area\s*:\s*([\d.]+)", text, re.S)
        areas[name] = float(match.group(1))
    return areas


def read_cells(path):
    counts = {}
    areas = {}
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            counts[match.group(3)] = int(match.group(1))
            areas[match.group(3)] = float(match.group(2))
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell report of synthesis")
    parser.add_argument("out", help="folder for plan.json, plan.tcl and the bump lists")
    args = parser.parse_args()

    counts, areas = read_cells(args.cells)
    logic_area = sum(area for cell, area in areas.items() if not cell.startswith("fakeregfile"))

    # Scan swap grows every flop to its SDFH twin
    seq = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    twin_area = liberty_areas(seq, list(SCAN_TWINS) + list(SCAN_TWINS.values()))
    scan_growth = sum(counts.get(plain + "_ASAP7_75t_R", 0) * (twin_area[scan] - twin_area[plain])
                      for plain, scan in SCAN_TWINS.items())

    bank_width, bank_height = lef_size("fakeregfile_128x64")
    fifo_width, fifo_height = lef_size("fakeregfile_64x64")
    macro_area = 16 * bank_width * bank_height + 2 * fifo_width * fifo_height

    # Outline
    core_area = (logic_area + scan_growth + macro_area) / UTILIZATION
    # The register files' M4 pins lie on the M4 tracks only where a macro stands on a multiple of the M4 pitch,
    # so the height keeps the north row flush and on that grid too.
    height = snap(math.sqrt(core_area / ASPECT), ROW_AND_TRACK)
    width = snap(core_area / height, SITE_WIDTH)

    # Bank pairs face each other across a channel, four pairs to a row, flush with the north, south and east edges
    pair_width = snap(2 * bank_width + CHANNEL, SITE_WIDTH)
    channel = round(pair_width - 2 * bank_width, 4)
    field_west = round(width - 4 * pair_width, 4)
    macros = []
    for row, y in (("north", round(height - bank_height, 4)), ("south", 0.0)):
        for column in range(4):
            bank = column if row == "north" else column + 4
            west = round(field_west + column * pair_width, 4)
            macros.append({"role": f"bank{bank}_buffer0", "master": "fakeregfile_128x64",
                           "x": west, "y": y, "orient": "MY"})
            macros.append({"role": f"bank{bank}_buffer1", "master": "fakeregfile_128x64",
                           "x": round(west + bank_width + channel, 4), "y": y, "orient": "R0"})

    # FIFO pair stacked against the west edge at mid-height
    # Every register file pin lies on the west edge of its LEF (M4), so MY turns the FIFO's pins east and a bank
    # pair's left macro towards its channel.
    fifo_south = snap(height / 2 - fifo_height, ROW_AND_TRACK)
    # The second stands 0.128 um above the first, clear of the wide-metal spacing between their M4 obstructions.
    fifo_step = math.ceil((fifo_height + 0.1) / M4_PITCH) * M4_PITCH
    for slot in range(2):
        macros.append({"role": f"fifo{slot}", "master": "fakeregfile_64x64",
                       "x": 0.0, "y": round(fifo_south + slot * fifo_step, 4), "orient": "MY"})

    # Denser straps where the pipes meet the banks
    strip = [round(field_west - 18.0, 3), round(field_west + 12.0, 3)]

    # Bumps, each rail on its own 50 um array about the centre
    centre_x = width / 2
    centre_y = height / 2
    bumps = []
    for net, sign in (("VDD", -1), ("VSS", 1)):
        for i in range(-5, 6):
            for j in range(-5, 6):
                x = centre_x + sign * BUMP_OFFSET + BUMP_PITCH * i
                y = centre_y + sign * BUMP_OFFSET + BUMP_PITCH * j
                half = BUMP_SIZE / 2
                if half <= x <= width - half and half <= y <= height - half:
                    bumps.append({"net": net, "x": round(x, 3), "y": round(y, 3)})

    # Feed points: along each strap of the pad's rail that lies wholly under the pad, every FEED_STEP
    vdd_bump = next(bump for bump in bumps if bump["net"] == "VDD")
    half = BUMP_SIZE / 2
    steps = int((half - TOP_STRAP_WIDTH / 2) // FEED_STEP)
    feed = {"VDD": [], "VSS": []}
    # The grid's pattern starts with a VDD strap at its offset, so no strap of either rail lies west of it.
    pattern_start = math.fmod(vdd_bump["x"], TOP_STRAP_PITCH)
    for bump in bumps:
        first = vdd_bump["x"] + (0.0 if bump["net"] == "VDD" else TOP_STRAP_PITCH / 2)
        k = math.ceil((bump["x"] - half + TOP_STRAP_WIDTH / 2 - first) / TOP_STRAP_PITCH - 1e-9)
        while first + k * TOP_STRAP_PITCH + TOP_STRAP_WIDTH / 2 <= bump["x"] + half + 1e-9:
            x = round(first + k * TOP_STRAP_PITCH, 3)
            if x >= pattern_start - 1e-6:
                feed[bump["net"]] += [(x, round(bump["y"] + i * FEED_STEP, 3)) for i in range(-steps, steps + 1)]
            k += 1

    plan = {
        "width": width, "height": height, "utilization": UTILIZATION, "aspect": ASPECT,
        "logic_area": round(logic_area, 3), "scan_growth": round(scan_growth, 3),
        "macro_area": round(macro_area, 3), "channel": channel, "halo": HALO,
        "bank_field_west": field_west, "strip": strip,
        "fifo": [fifo_south, round(fifo_south + fifo_step + fifo_height, 4)],
        "macro_rows": [bank_height, round(height - bank_height, 4)],
        "macros": macros, "bump_size": BUMP_SIZE, "bumps": bumps,
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(os.path.join(args.out, "plan.tcl"), "w") as handle:
        handle.write(f"set die_width {width}\nset die_height {height}\nset macro_halo {HALO}\n")
        handle.write(f"set strip {{{strip[0]} {strip[1]}}}\n")
        handle.write(f"set bump_size {BUMP_SIZE}\n")
        handle.write("set macro_slots {\n")
        for macro in macros:
            handle.write(f"    {macro['role']} {{{macro['master']} {macro['x']} {macro['y']} {macro['orient']}}}\n")
        handle.write("}\nset bumps {\n")
        for bump in bumps:
            handle.write(f"    {{{bump['net']} {bump['x']} {bump['y']}}}\n")
        handle.write(f"}}\nset top_straps {{{TOP_STRAP_WIDTH} {TOP_STRAP_PITCH}}}\nset feed_points {{\n")
        for net, points in feed.items():
            for x, y in points:
                handle.write(f"    {{{net} {x} {y}}}\n")
        handle.write("}\n")

    # Bump list as text, and the feed points for the sign-off's [power] sources
    with open(os.path.join(args.out, "bumps.txt"), "w") as handle:
        handle.write("# net x_um y_um size_um\n")
        for bump in bumps:
            handle.write(f"{bump['net']} {bump['x']} {bump['y']} {BUMP_SIZE}\n")
    with open(os.path.join(args.out, "bumps.toml"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized area; `make power-sources` copies it into signoff/.\n")
        handle.write("# Feed points of each rail on the M9 straps of that rail under each of its bumps.\n")
        for net, points in feed.items():
            lines = ",\n    ".join(f'["M9", {x}, {y}]' for x, y in points)
            handle.write(f"power.sources.{net} = [\n    {lines},\n]\n")

    print(f"floorplan: logic {logic_area:.0f} um2 + scan {scan_growth:.0f} + macros {macro_area:.0f}"
          f" at {UTILIZATION:.0%} gives {width} x {height} um, channel {channel} um,"
          f" {len(bumps) // 2} bumps a rail")


if __name__ == "__main__":
    main()
