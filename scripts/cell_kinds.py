#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py
# Cells and area by kind of one or more DEFs
# ============================================================================

import argparse
import os
import re
import sys

# Kind of a cell, by its master and then its name, first match
KINDS = [
    ("spare cells", None, re.compile(r"^spare_")),
    ("macros", re.compile(r"^fakeram"), None),
    ("taps", re.compile(r"^TAPCELL"), None),
    ("fill and decap", re.compile(r"^(FILLER|DECAP)"), None),
    ("scan flops", re.compile(r"^SDF"), None),
    ("other flops", re.compile(r"^(DFF|ASYNC)"), None),
    ("lockup latches", re.compile(r"^DLL"), None),
    ("clock gates", re.compile(r"^ICG"), None),
    ("clock tree buffers", re.compile(r"^(BUF|INV|CKINV)"), re.compile(r"^(clkbuf_|clkload|stagger_driver|tree_repeater)")),
    ("hold buffers", re.compile(r"^(BUF|HB)"), re.compile(r"^hold")),
    ("other buffers and inverters", re.compile(r"^(BUF|HB|INV|CKINV)"), None),
    ("tie cells", re.compile(r"^TIE"), None),
    ("logic", None, None),
]
STANDARD = {"scan flops", "other flops", "lockup latches", "clock gates", "clock tree buffers", "hold buffers",
            "other buffers and inverters", "tie cells", "logic"}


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
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    return sizes


def kind_of(name, master):
    for kind, master_pattern, name_pattern in KINDS:
        if master_pattern and not master_pattern.match(master):
            continue
        if name_pattern and not name_pattern.match(name):
            continue
        return kind
    raise ValueError("no kind for %s (%s)" % (name, master))


def count(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    counts = {kind: [0, 0.0] for kind, _, _ in KINDS}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if master not in sizes:
            raise ValueError("no size for %s" % master)
        entry = counts[kind_of(name.replace("\\", ""), master)]
        entry[0] += 1
        entry[1] += sizes[master]
    return counts, (die[2] - die[0]) / units, (die[3] - die[1]) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LABEL=DEF for each column")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--die-margin", type=float, default=2.16)
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.platform)
    columns = []
    try:
        for entry in arguments.defs:
            label, path = entry.split("=", 1)
            columns.append((label, *count(path, sizes)))
    except (OSError, ValueError, AttributeError) as error:
        print("cell kinds: %s" % error)
        return 1

    print("%-30s" % "kind" + "".join("%22s" % label for label, _, _, _ in columns))
    for kind, _, _ in KINDS:
        print("%-30s" % kind + "".join("%10d %9.1f um2" % tuple(counts[kind]) for _, counts, _, _ in columns))
    rows = {"standard cells, spares apart": lambda counts: [sum(counts[kind][index] for kind in STANDARD)
                                                            for index in (0, 1)]}
    for title, total in rows.items():
        print("%-30s" % title + "".join("%10d %9.1f um2" % tuple(total(counts)) for _, counts, _, _ in columns))
    line = "%-30s" % "utilization of the core"
    for _, counts, width, height in columns:
        core = (width - 2 * arguments.die_margin) * (height - 2 * arguments.die_margin)
        used = sum(counts[kind][1] for kind in STANDARD | {"spare cells", "macros", "taps"})
        line += "%21.2f%%" % (100.0 * used / core)
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
