#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Which layers of a layout differ from an earlier release's
# ============================================================================
"""Compares two GDS files of one block, layer by layer.

Three parts are compared:
  - the cells below the top, by name, shape by shape on every layer;
  - the top's instances (cells and vias), as a multiset of cell name and
    placement; a differing instance counts on every layer that its cell
    holds, drawn under it or in its subcells;
  - the top's own shapes on every layer, by polygon XOR, with their area.

A layer differs where any of the three finds a difference. With --allow,
the comparison fails (exit 1) when any other layer differs: a metal-only
change confined to M1 to M4 and their vias passes with
--allow M1 M2 M3 M4 V1 V2 V3. --self-test spoils copies of the second
layout (a shape on M5, a moved cell, a shape in a cell on a base layer)
and fails unless each is caught.
"""

import argparse
import collections
import re
import sys

import pya


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Layer names from the platform's technology file
# ----------------------------------------------------------------------------
def layer_names(lyt_path):
    text = open(lyt_path).read()
    names = {}
    for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        name, layer, datatype = entry
        names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        fail(f"no layer map in {lyt_path}")
    return names


def name_of(names, info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def layer_index(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def same_shapes(cell_a, index_a, cell_b, index_b):
    """Whether two cells hold the same shapes on one layer, themselves only."""
    region_a = pya.Region(cell_a.shapes(index_a)) if index_a is not None else pya.Region()
    region_b = pya.Region(cell_b.shapes(index_b)) if index_b is not None else pya.Region()
    if not (region_a ^ region_b).is_empty():
        return False
    texts_a = sorted(str(s.text) for s in cell_a.shapes(index_a).each(pya.Shapes.STexts)) \
        if index_a is not None else []
    texts_b = sorted(str(s.text) for s in cell_b.shapes(index_b).each(pya.Shapes.STexts)) \
        if index_b is not None else []
    return texts_a == texts_b


def cell_layers(layout, cell, cache):
    """Layers that a cell holds, in itself or its subcells."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    held = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            held.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        held |= cell_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = held
    return held


def instances(layout, top):
    found = collections.Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if inst.is_regular_array():
            found[(name, str(inst.trans), inst.na, inst.nb, str(inst.a), str(inst.b))] += 1
        else:
            found[(name, str(inst.trans))] += 1
    return found


def compare(before, after, top_name):
    """Per layer key (layer, datatype): dict of counts of differences."""
    top_a = before.cell(top_name)
    top_b = after.cell(top_name)
    if top_a is None or top_b is None:
        fail(f"no cell {top_name} in both layouts")
    keys_a = layer_index(before)
    keys_b = layer_index(after)
    keys = sorted(set(keys_a) | set(keys_b))
    diff = {key: collections.Counter() for key in keys}

    # Cells below the top, by name
    names_a = {before.cell(i).name for i in top_a.called_cells()}
    names_b = {after.cell(i).name for i in top_b.called_cells()}
    cache_a, cache_b = {}, {}
    for name in sorted(names_a | names_b):
        cell_a = before.cell(name)
        cell_b = after.cell(name)
        if cell_a is None or cell_b is None or name not in names_a or name not in names_b:
            held = cell_layers(before, cell_a, cache_a) if cell_a is not None else set()
            held |= cell_layers(after, cell_b, cache_b) if cell_b is not None else set()
            for key in held:
                diff.setdefault(key, collections.Counter())["cells"] += 1
            continue
        for key in keys:
            if not same_shapes(cell_a, keys_a.get(key), cell_b, keys_b.get(key)):
                diff[key]["cells"] += 1
        kids_a = sorted((before.cell(i.cell_index).name, str(i.trans)) for i in cell_a.each_inst())
        kids_b = sorted((after.cell(i.cell_index).name, str(i.trans)) for i in cell_b.each_inst())
        if kids_a != kids_b:
            for key in cell_layers(before, cell_a, cache_a) | cell_layers(after, cell_b, cache_b):
                diff[key]["cells"] += 1

    # The top's instances
    inst_a = instances(before, top_a)
    inst_b = instances(after, top_b)
    for layout, cache, only in ((before, cache_a, inst_a - inst_b), (after, cache_b, inst_b - inst_a)):
        for entry, count in only.items():
            for key in cell_layers(layout, layout.cell(entry[0]), cache):
                diff.setdefault(key, collections.Counter())["instances"] += count

    # The top's own shapes
    for key in keys:
        region_a = pya.Region(top_a.shapes(keys_a[key])) if key in keys_a else pya.Region()
        region_b = pya.Region(top_b.shapes(keys_b[key])) if key in keys_b else pya.Region()
        xor = region_a ^ region_b
        if not xor.is_empty():
            diff[key]["wire_polygons"] += xor.count()
            diff[key]["wire_area_nm2"] += xor.area()
        texts_a = sorted(str(s.text) for s in top_a.shapes(keys_a[key]).each(pya.Shapes.STexts)) \
            if key in keys_a else []
        texts_b = sorted(str(s.text) for s in top_b.shapes(keys_b[key]).each(pya.Shapes.STexts)) \
            if key in keys_b else []
        if texts_a != texts_b:
            diff[key]["labels"] += 1
    return keys, diff


def base_name(name):
    return name.split(".")[0]


def verdict(keys, diff, names, allowed):
    changed = sorted({name_of(names, pya.LayerInfo(*key)) for key, counts in diff.items() if counts})
    outside = sorted(name for name in changed if base_name(name) not in allowed)
    return changed, outside


def report_lines(keys, diff, names, allowed, before_path, after_path, dbu):
    changed, outside = verdict(keys, diff, names, allowed)
    lines = [f"# Generated by scripts/gds_layers.py: {after_path} against {before_path}",
             f"{'layer':12s} {'gds':>7s} {'cells':>6s} {'instances':>10s} {'wire polygons':>14s} "
             f"{'wire area um2':>14s} {'labels':>7s}  verdict"]
    for key in sorted(diff, key=lambda k: (k[0], k[1])):
        counts = diff[key]
        name = name_of(names, pya.LayerInfo(*key))
        state = "same"
        if counts:
            state = "differs" + ("" if allowed is None or base_name(name) in allowed else ", outside the aim")
        area = counts["wire_area_nm2"] * dbu * dbu
        lines.append(f"{name:12s} {key[0]:>4d}/{key[1]:<2d} {counts['cells']:>6d} {counts['instances']:>10d} "
                     f"{counts['wire_polygons']:>14d} {area:>14.4f} {counts['labels']:>7d}  {state}")
    lines.append(f"layers that differ: {', '.join(changed) if changed else 'none'}")
    if allowed is not None:
        lines.append(f"aim: only {', '.join(sorted(allowed))} may differ: "
                     + ("met" if not outside else f"missed on {', '.join(outside)}"))
    return lines, outside


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test(before_path, after_path, top_name, names, allowed):
    by_name = {name: key for key, name in names.items()}
    spoils = []

    def m5_shape(layout, top):
        key = by_name["M5"]
        index = layout.layer(key[0], key[1])
        top.shapes(index).insert(pya.Box(0, 0, 200, 200))
        return "a box on M5 in the top"

    def moved_cell(layout, top):
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            if cell.name.startswith("FILLER") or cell.name.startswith("TAPCELL"):
                inst.transform(pya.Trans(pya.Vector(54, 0)))
                return f"instance of {cell.name} moved by 54 nm"
        raise RuntimeError("no filler or tap instance to move")

    def base_shape(layout, top):
        key = by_name["GATE"]
        index = layout.layer(key[0], key[1])
        for child in top.each_child_cell():
            cell = layout.cell(child)
            if cell.name.startswith("INVx"):
                cell.shapes(index).insert(pya.Box(0, 0, 10, 10))
                return f"a box on GATE in cell {cell.name}"
        raise RuntimeError("no inverter cell to spoil")

    before = read(before_path)
    missed = 0
    for spoil in (m5_shape, moved_cell, base_shape):
        after = read(after_path)
        what = spoil(after, after.cell(top_name))
        keys, diff = compare(before, after, top_name)
        _, outside = verdict(keys, diff, names, allowed)
        caught = bool(outside)
        print(f"gds_layers self-test: {what}: {'rejected on ' + ', '.join(outside) if caught else 'NOT caught'}")
        missed += 0 if caught else 1
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--allow", nargs="*", help="layers that may differ")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    allowed = set(args.allow) if args.allow is not None else None
    if args.self_test:
        if allowed is None:
            fail("--self-test needs --allow")
        missed = self_test(args.before, args.after, args.top, names, allowed)
        print(f"gds_layers self-test: {3 - missed} of 3 spoiled layouts rejected")
        return 1 if missed else 0

    before = read(args.before)
    after = read(args.after)
    keys, diff = compare(before, after, args.top)
    lines, outside = report_lines(keys, diff, names, allowed, args.before, args.after, after.dbu)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
