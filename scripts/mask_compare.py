#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the masks that differ."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
METAL = re.compile(r"^(M[1-9]|V[1-9])(\.|$)")


def layer_names():
    """Names by (layer, datatype): the router's from the technology's DEF map, the rest from the layer table."""
    names = {}
    table = open(os.path.join(PLATFORM, "asap7.lyp")).read()
    for block in re.findall(r"<properties>.*?</properties>", table, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = re.sub(r" drawing$", "", name.group(1))
    technology = open(os.path.join(PLATFORM, "asap7.lyt")).read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology, re.S).group(1)
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef):
        names[(int(layer), int(datatype))] = name
    return names


def mask_of(name):
    """Metal mask of a layer (M2 for M2, M2.PIN and M2.LABEL), or None for a base layer."""
    match = METAL.match(name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's GDS")
    parser.add_argument("change", help="the change's GDS")
    parser.add_argument("--masks", nargs="*", default=[], help="metal masks that the change may alter")
    parser.add_argument("--list", help="file for the names of the masks that differ, one a line")
    args = parser.parse_args()

    started = time.time()
    layouts = []
    for path in (args.base, args.change):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  {path} is missing")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, change = layouts
    if base.dbu != change.dbu:
        sys.exit(f"FAIL  database units differ: {base.dbu} and {change.dbu}")
    tops = [layout.top_cell() for layout in layouts]

    names = layer_names()
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = 8

    print(f"{'layer':<12} {'gds':>7}  {'kind':<5}  {'result':<6}  {'polygons':>9}  {'area_um2':>10}")
    differing = []
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        regions = []
        # Routing above M1 lies mostly in the top cell, where a flat comparison is quicker than one by cell.
        flat = mask_of(name) not in (None, "M1")
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            elif flat:
                regions.append(db.Region(top.begin_shapes_rec(index)))
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        kind = "metal" if mask_of(name) else "base"
        if difference.is_empty():
            result, polygons, area = "same", 0, 0.0
        else:
            result = "differ"
            if difference.is_deep():
                difference.flatten()
            polygons = difference.count()
            area = difference.area() * base.dbu * base.dbu
            differing.append(name)
        print(f"{name:<12} {key[0]:>3}/{key[1]:<3}  {kind:<5}  {result:<6}  {polygons:>9}  {area:>10.4f}")

    masks = sorted({mask_of(name) for name in differing if mask_of(name)}, key=lambda mask: (mask[0], int(mask[1:])))
    base_layers = [name for name in differing if not mask_of(name)]
    outside = [mask for mask in masks if mask not in args.masks]
    print(f"mask-compare: {len(keys)} layers in {time.time() - started:.0f} s, {len(differing)} differ; "
          f"metal masks changed: {' '.join(masks) or 'none'}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("".join(f"{mask}\n" for mask in masks))

    failed = False
    if base_layers:
        print(f"FAIL  base layers differ: {' '.join(base_layers)}")
        failed = True
    if outside:
        print(f"FAIL  metal masks outside {' '.join(args.masks) or 'none'} differ: {' '.join(outside)}")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS  only the masks {' '.join(masks) or 'none'} differ, within {' '.join(args.masks) or 'none'}")


if __name__ == "__main__":
    main()
