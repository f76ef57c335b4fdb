#!/usr/bin/env python3
"""Static drop map and worst instances of each rail, from the sign-off's own drop analysis of the routed layout."""

import argparse
import csv
import hashlib
import json
import os
import re
import tomllib

import numpy

from layout_picture import Canvas, ramp, read_def, master_sizes

RAILS = ("VDD", "VSS")
# Typical corner, at which the sign-off solves the drop
SUPPLY = 0.70
LIMIT_PCT = 3.0
LIMIT_SCALE = 1.25
# The sign-off prints its worst drop to three digits (0.01 mV under 10 mV, 0.1 mV above), and the voltage files
# hold 1 uV, so a drop agrees within half the last printed digit and 1 uV.
TOLERANCE_UV = 1
WORST_COUNT = 20
BIN = 1.0
VIRIDIS = (0x440154, 0x3b528b, 0x21918c, 0x5ec962, 0xfde725)
LEVELS = 24


def fail(message):
    raise SystemExit(f"FAIL  {message}")


def signoff_figures(run):
    """Worst drop of each rail (mV, instance) and the total power (mW), as the sign-off reported them.

    Each rail's item gives its drop in mV and in % of the supply, and the two must agree with SUPPLY.
    """
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
    report = json.load(open(path))
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail(f"{path} holds no ir or power check")
    worst = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        found = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+) \(", item["text"])
        if match and found:
            percent, millivolts = float(found.group(1)), float(found.group(2))
            if abs(millivolts / (SUPPLY * 10.0) - percent) > 0.01 * percent:
                fail(f"{item['name']}: {millivolts} mV is not {percent} % of {SUPPLY} V")
            digits = len(found.group(2).partition(".")[2])
            tolerance = 0.5 * 10.0 ** -digits + TOLERANCE_UV * 1e-3
            worst[match.group(1)] = (millivolts, found.group(3), tolerance)
    for rail in RAILS:
        if rail not in worst:
            fail(f"{path} gives no worst drop of {rail}")
    return worst, checks["power"]["figures"]["power_mw"]["value"]


def check_layout(run, def_file):
    """The run must be of this DEF, byte for byte."""
    digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    if digest not in json.load(open(os.path.join(run, "report.json"))).get("inputs", {}).values():
        fail(f"the sign-off run in {run} is not of {def_file}")


def instance_power(run, macro_mw):
    """Power (W) of each instance, the register files' fixed figure added to what their views give."""
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"no instance power {path}")
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
            power[row["instance"]] = (row["cell"], watts)
    return power


def rail_drops(run, rail, supply):
    """Drop (mV) at every supply pin of the rail, with its instance and place."""
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    if not os.path.exists(path):
        fail(f"no voltage file {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not names:
        fail(f"{path} holds no pins")
    volts = numpy.array(volts)
    drops = (supply - volts if rail == "VDD" else volts) * 1000.0
    return names, numpy.array(xs), numpy.array(ys), drops


def worst_instances(names, xs, ys, drops, power):
    """The instances that draw current, worst first, each at its worst pin."""
    worst = {}
    for index in numpy.argsort(-drops):
        name = names[index]
        if name in worst or power.get(name, ("", 0.0))[1] <= 0.0:
            continue
        worst[name] = (power[name][0], xs[index], ys[index], drops[index], power[name][1])
        if len(worst) == WORST_COUNT:
            break
    return worst


def drop_grid(xs, ys, drops, width, height):
    """Worst drop in each 1 um bin, NaN where no pin lies."""
    columns, rows = int(numpy.ceil(width / BIN)), int(numpy.ceil(height / BIN))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / BIN).astype(int), 0, columns - 1)
    row = numpy.clip((ys / BIN).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)
    grid[grid < 0] = numpy.nan
    return grid


def draw(path, die, grids, worst, plan, macros, scale_mv):
    canvas = Canvas()
    width, height = die[2], die[3]
    gap = 24.0
    colours = ramp(VIRIDIS, LEVELS)
    empty = canvas.layer(0xd8d8d8)
    levels = [canvas.layer(colour) for colour in colours]
    outline = canvas.layer(0x000000, filled=False, width=1)
    strip_layer = canvas.layer(0xff4040, filled=False, width=2)
    pad_layer = canvas.layer(0xffffff, filled=False, width=2)
    mark_layer = canvas.layer(0xff0000)
    text_layer = canvas.layer(0x000000)

    low, high = plan["macro_rows"]
    strip_west, strip_east = plan["strip"]
    for panel, rail in enumerate(RAILS):
        left = panel * (width + gap)
        grid = grids[rail]
        level = numpy.clip(numpy.nan_to_num(grid / scale_mv * LEVELS, nan=-1.0), -1, LEVELS - 1).astype(int)
        for index, layer in enumerate(levels):
            rows, columns = numpy.nonzero(level == index)
            for row, column in zip(rows, columns):
                canvas.box(layer, left + column * BIN, row * BIN, left + min((column + 1) * BIN, width),
                           min((row + 1) * BIN, height))
        canvas.box(empty, left, 0, left + width, height)
        canvas.box(outline, left, 0, left + width, height)
        for x0, y0, x1, y1 in macros:
            canvas.box(outline, left + x0, y0, left + x1, y1)
        canvas.box(strip_layer, left + strip_west, low, left + strip_east, high)
        half = plan["bump_size"] / 2
        for bump in plan["bumps"]:
            if bump["net"] == rail:
                canvas.box(pad_layer, left + bump["x"] - half, bump["y"] - half, left + bump["x"] + half,
                           bump["y"] + half)
        for cell, x, y, drop, watts in list(worst[rail].values())[:5]:
            canvas.box(mark_layer, left + x - 0.8, y - 0.8, left + x + 0.8, y + 0.8)
        first = next(iter(worst[rail].values()))
        canvas.text(text_layer, f"{rail}: worst {first[3]:.2f} mV", left, height + 4, 6)

    # Colour scale under both panels
    bar_width = 2 * width + gap
    step = bar_width / LEVELS
    for index, layer in enumerate(levels):
        canvas.box(layer, index * step, -14, (index + 1) * step, -8)
    canvas.box(outline, 0, -14, bar_width, -8)
    ticks = int(scale_mv)
    for tick in range(ticks + 1):
        x = tick / scale_mv * bar_width
        canvas.box(text_layer, x - 0.15, -16, x + 0.15, -14)
        canvas.text(text_layer, f"{tick}", x, -23, 4.5, "centre")
    canvas.text(text_layer, "Static drop (mV) at the virus power, worst supply pin in each 1 um bin, grey where "
                "no pin lies.", 0, -31, 4.5)
    canvas.text(text_layer, "Bump pads white, register files outlined, pipe-to-bank strip red, five worst instances "
                "marked red.", 0, -38, 4.5)
    canvas.save(path, (-4, -42, bar_width + 4, height + 12), 1400)


def write_report(path, run, supply, power_mw, signoff_power_mw, summary, worst):
    supply_mv = supply * 1000.0
    lines = [f"Static drop of each rail at the virus power, written by flow/ir_map.py from the per-pin voltages of "
             f"the sign-off run in {run}",
             f"supply {supply:.2f} V, power {power_mw:.2f} mW summed over instances "
             f"(sign-off {signoff_power_mw:.2f} mW)",
             f"At {LIMIT_SCALE} x the virus power the drop is {LIMIT_SCALE} x the drop below, by the linearity of a "
             "static resistive solve with fixed cell currents.",
             "",
             f"{'rail':4}  {'worst mV':>8}  {'%':>6}  {'sign-off mV':>11}  {'diff mV':>7}  "
             f"{'x1.25 mV':>8}  {'x1.25 %':>7}  {'limit %':>7}  {'margin %':>8}"]
    for rail in RAILS:
        drop, signoff_drop, signoff_name, name = summary[rail]
        scaled = drop * LIMIT_SCALE
        lines.append(f"{rail:4}  {drop:8.2f}  {drop / supply_mv * 100:6.3f}  {signoff_drop:11.2f}  "
                     f"{drop - signoff_drop:+7.3f}  {scaled:8.2f}  {scaled / supply_mv * 100:7.3f}  "
                     f"{LIMIT_PCT:7.1f}  {LIMIT_PCT - scaled / supply_mv * 100:8.3f}")
    for rail in RAILS:
        lines += ["", f"{WORST_COUNT} worst instances of {rail} that draw current, each at its worst supply pin",
                  f"{'instance':44}  {'cell':24}  {'pin x um':>8}  {'pin y um':>8}  {'drop mV':>7}  {'%':>6}  "
                  f"{'power uW':>8}"]
        for name, (cell, x, y, drop, watts) in worst[rail].items():
            lines.append(f"{name:44}  {cell:24}  {x:8.3f}  {y:8.3f}  {drop:7.2f}  {drop / supply_mv * 100:6.3f}  "
                         f"{watts * 1e6:8.1f}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a run with the power and ir checks")
    parser.add_argument("def_file")
    parser.add_argument("limits", help="sign-off limits with the register files' fixed power")
    parser.add_argument("out")
    parser.add_argument("--plan", help="floorplan with the bumps and the strip, for the picture")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    signoff_worst, signoff_power_mw = signoff_figures(args.run)
    check_layout(args.run, args.def_file)
    macro_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    power = instance_power(args.run, macro_mw)
    power_mw = sum(watts for cell, watts in power.values()) * 1000.0
    if abs(power_mw - signoff_power_mw) > 0.001 * signoff_power_mw:
        fail(f"instance power sums to {power_mw:.2f} mW against the sign-off's {signoff_power_mw:.2f} mW")

    die, components, pins = read_def(args.def_file)
    grids, worst, summary, failures = {}, {}, {}, []
    for rail in RAILS:
        names, xs, ys, drops = rail_drops(args.run, rail, SUPPLY)
        top = int(numpy.argmax(drops))
        signoff_drop, signoff_name, tolerance = signoff_worst[rail]
        summary[rail] = (drops[top], signoff_drop, signoff_name, names[top])
        if abs(drops[top] - signoff_drop) > tolerance:
            failures.append(f"{rail} worst drop {drops[top]:.3f} mV at {names[top]}, sign-off {signoff_drop:.2f} mV "
                            f"at {signoff_name}")
        worst[rail] = worst_instances(names, xs, ys, drops, power)
        grids[rail] = drop_grid(xs, ys, drops, die[2], die[3])
    write_report(os.path.join(args.out, "worst.rpt"), args.run, SUPPLY, power_mw, signoff_power_mw, summary, worst)
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        raise SystemExit(1)

    if args.plan:
        plan = json.load(open(args.plan))
        sizes = master_sizes()
        macros = []
        for name, master, x, y, orientation in components:
            if master.startswith("fakeregfile"):
                macro_width, macro_height = sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    macro_width, macro_height = macro_height, macro_width
                macros.append((x, y, x + macro_width, y + macro_height))
        scale_mv = numpy.ceil(max(numpy.nanmax(grid) for grid in grids.values()))
        draw(os.path.join(args.out, "ir_map.png"), die, grids, worst, plan, macros, scale_mv)
    print(open(os.path.join(args.out, "worst.rpt")).read())


if __name__ == "__main__":
    main()
