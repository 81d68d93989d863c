#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py
# Floorplan picture of a placed or routed DEF
# ============================================================================

import argparse
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy
from matplotlib.patches import Rectangle

# Bin of the cell density raster, um
BIN = 2.0
GRID_LAYERS = ("M8", "M9")
SPARE = re.compile(r"^spare_g(\d+)_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(platform):
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")] + ["fakeram_256x64.lef"]
    for name in names:
        master = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    macros, cells, spares = [], [], {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise ValueError("no size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, width, height)
        if master.startswith("fakeram"):
            macros.append(box)
            continue
        spare = SPARE.match(name)
        if spare:
            spares.setdefault(int(spare.group(1)), []).append(box)
        elif not PHYSICAL_ONLY.match(master):
            cells.append(box)
    straps = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
        if layer in GRID_LAYERS:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.append((layer, int(width) / units, int(x0) / units, int(y0) / units,
                           int(x1) / units, int(y1) / units))
    return die, macros, cells, spares, straps


def draw(die, macros, cells, spares, straps, title, out, width_px):
    x_bins = int(numpy.ceil(die[2] / BIN))
    y_bins = int(numpy.ceil(die[3] / BIN))
    density = numpy.zeros((y_bins, x_bins))
    for x, y, width, height in cells:
        density[min(int((y + height / 2) / BIN), y_bins - 1), min(int((x + width / 2) / BIN), x_bins - 1)] += \
            width * height
    density /= BIN * BIN

    figure, axes = plt.subplots(figsize=(4.0, 5.6), dpi=width_px / 4.0)
    axes.imshow(density, origin="lower", extent=(0, x_bins * BIN, 0, y_bins * BIN), cmap="Greys",
                vmin=0, vmax=1, interpolation="nearest")
    for layer, width, x0, y0, x1, y1 in straps:
        axes.plot([x0, x1], [y0, y1], color="#d9a441", alpha=0.12, linewidth=0.4)
    for x, y, width, height in macros:
        axes.add_patch(Rectangle((x, y), width, height, facecolor="#7fa7d9", edgecolor="#1f4e8c", linewidth=0.8))
    for group, boxes in sorted(spares.items()):
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[0] + box[2] for box in boxes)
        y1 = max(box[1] + box[3] for box in boxes)
        axes.add_patch(Rectangle((x0 - 0.8, y0 - 0.8), x1 - x0 + 1.6, y1 - y0 + 1.6, facecolor="#e4572e",
                                 edgecolor="#9c2a0b", linewidth=0.4))
    axes.add_patch(Rectangle((0, 0), die[2], die[3], fill=False, edgecolor="black", linewidth=0.8))
    axes.set_xlim(-2, die[2] + 2)
    axes.set_ylim(-2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=7)
    axes.set_ylabel("y (um)", fontsize=7)
    axes.tick_params(labelsize=6)
    axes.set_title(title, fontsize=7)
    figure.tight_layout()
    figure.savefig(out, metadata={"Software": None})
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        die, macros, cells, spares, straps = read_def(arguments.def_path, read_sizes(arguments.platform))
    except (OSError, ValueError, AttributeError) as error:
        print("floorplan picture: %s" % error)
        return 1
    if not macros or not cells or not straps:
        print("floorplan picture: %d macros, %d cells and %d grid straps found, none may be missing" % (
            len(macros), len(cells), len(straps)))
        return 1
    draw(die, macros, cells, spares, straps, arguments.title, arguments.out, arguments.width)
    print("floorplan picture: %d macros, %d cells, %d spare groups, %d grid straps" % (
        len(macros), len(cells), len(spares), len(straps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
