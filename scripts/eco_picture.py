#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# Picture of a metal-only ECO: the wires around the change, before and after
# ============================================================================
"""Draws M2 to M4 of a window of two GDS files of one block: the wires that
both hold in grey, the wires that only the first holds in blue and those
that only the second holds in red.
"""

import argparse
import re
import sys

import pya
import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Polygon


def layer_numbers(lyt_path, names):
    text = open(lyt_path).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        found.setdefault(name.strip(), (int(layer), int(datatype)))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"eco_picture: no layer {', '.join(missing)} in {lyt_path}")
    return [found[name] for name in names]


def region(layout, top, key, box):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--centre", type=float, nargs=2, required=True, help="x y in um")
    parser.add_argument("--half", type=float, default=6.0, help="half the window's width in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = ["M2", "M3", "M4"]
    keys = layer_numbers(args.lyt, layers)
    before = pya.Layout()
    before.read(args.before)
    after = pya.Layout()
    after.read(args.after)
    dbu = after.dbu
    x, y = args.centre
    box = pya.Box(int((x - args.half) / dbu), int((y - args.half) / dbu),
                  int((x + args.half) / dbu), int((y + args.half) / dbu))
    top_b = before.cell(args.top)
    top_a = after.cell(args.top)
    if top_a is None or top_b is None:
        sys.exit(f"eco_picture: no cell {args.top}")

    figure, axes = plt.subplots(1, len(layers), figsize=(4.0 * len(layers), 4.2))
    changed = 0
    for axis, name, key in zip(axes, layers, keys):
        old = region(before, top_b, key, box)
        new = region(after, top_a, key, box)
        for shapes, colour in ((old & new, "#b8b8b8"), (old - new, "#2060d0"), (new - old, "#d02020")):
            for polygon in shapes.each_merged():
                points = [(p.x * dbu, p.y * dbu) for p in polygon.each_point_hull()]
                axis.add_patch(Polygon(points, closed=True, facecolor=colour, edgecolor="none"))
        changed += (old ^ new).count()
        axis.set_xlim(x - args.half, x + args.half)
        axis.set_ylim(y - args.half, y + args.half)
        axis.set_aspect("equal")
        axis.set_title(name, fontsize=10)
        axis.tick_params(labelsize=7)
    figure.suptitle(args.title or "grey: both, blue: release before only, red: after only", fontsize=10)
    figure.tight_layout()
    figure.savefig(args.out, dpi=100)
    print(f"eco_picture: wrote {args.out}, {changed} differing polygons in the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
