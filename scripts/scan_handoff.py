#!/usr/bin/env python3
# ============================================================================
# scan_handoff.py
# Scan test protocol, chain and stagger group files for ATPG
# ============================================================================

import argparse
import bisect
import csv
import glob
import math
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
import netlist as netlist_reader
import stil

TOP = "lovebug_rxu"
CHAINS = 16
GROUPS = 4
TEST_PERIOD_NS = 2.5
BRANCHES = ("aon", "dp", "reg")

SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
STAGGER_GATE = re.compile(r"^u_clocks\.u_(aon|dp|reg)_stagger(\d)\.u_cell$")
LOCKUP = re.compile(r"^scan_chain\d+_lockup\d+$")
CLOCK_PINS = ("CLK", "clk")

STIL_NAME = "%s_scan.stil" % TOP
CELLS_NAME = "%s_scan_cells.csv" % TOP
GROUPS_NAME = "%s_stagger_groups.csv" % TOP
CELL_FIELDS = ["chain", "position", "shift_position", "kind", "group", "shift_clock", "slot",
               "instance", "cell", "input_pin", "output_pin", "inverted", "x_um", "y_um"]
GROUP_FIELDS = ["group", "shift_clock", "slot", "rise_ns", "band_y_min_um", "band_y_max_um",
                "aon_gate", "dp_gate", "reg_gate", "members", "scan_flops", "lockups", "other_flops",
                "macros", "clock_gates", "member_file"]
MEMBER_FIELDS = ["instance", "cell", "kind", "branch", "x_um", "y_um"]


# ----------------------------------------------------------------------------
# Test protocol
# ----------------------------------------------------------------------------
GAP_NS = 10.0
SETUP_PULSES = 4
RULE_PATTERNS = 2

# The pulse keeps the 1.25 ns high time of the constraints and ends inside
# the period. Inputs change 1.5 ns after the last test_clk rise, which is
# 1.1 to 1.2 ns after the mean clock arrival (0.26 ns at FF, 0.41 ns at SS),
# well inside the 0 to 4.5 ns that the shift budget gives scan_in against
# shift_clk3. scan_out is strobed 9.5 ns after the shift_clk0 rise that
# launched it, where the budget makes it valid 5.5 ns after the mean
# arrival, and 0.5 ns before the next rise, so it cannot have moved yet. In
# capture every other input is static from at least 10 ns before the pulse.
FORCE_NS = 0.0
STROBE_NS = 0.5
CLOCK_RISE_NS = 1.0
CLOCK_FALL_NS = 2.25

CLOCKS = ("core_clk", "reg_clk", "test_clk")
RESETS = ("core_rst_n", "reg_rst_n")
CONTROLS = ("test_clk", "test_mode", "scan_en") + RESETS

# Every other input is held at 0: the functional clocks stay low, and a
# valid, ready or request input at 0 starts no transfer
HELD_VALUE = "0"


def member_name(group):
    return "%s_stagger_group%d.csv" % (TOP, group)


def shift_clock(group):
    return "shift_clk%d" % group


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_lef_sizes(platform):
    sizes = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    for path in paths:
        master = None
        with open(checklib.need_file(path, "LEF")) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise checklib.CheckFailure("no cell sizes in the LEFs of %s" % platform)
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.components = {}
        self.scan_section = False
        self.units = None
        rows = []
        inside = False
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
        placed = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        with open(checklib.need_file(path, "DEF")) as handle:
            for line in handle:
                if inside:
                    if line.startswith("END COMPONENTS"):
                        inside = False
                        continue
                    match = component.match(line)
                    if match:
                        where = placed.search(match.group(3))
                        entry = (match.group(2), int(where.group(2)), int(where.group(3)), where.group(4)) \
                            if where else (match.group(2), None, None, None)
                        self.components[match.group(1).replace("\\", "")] = entry
                    continue
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("SCANCHAINS "):
                    self.scan_section = True
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        if not self.components or not rows or not self.units:
            raise checklib.CheckFailure("no components, rows or units in %s" % path)
        site = rows[0][0]
        if site not in sizes:
            raise checklib.CheckFailure("site %s not in the LEFs" % site)
        self.sizes = {master: (round(width * self.units), round(height * self.units))
                      for master, (width, height) in sizes.items()}
        x0 = min(row[1] for row in rows)
        y0 = min(row[2] for row in rows)
        x1 = max(row[1] + row[3] * row[4] for row in rows)
        y1 = max(row[2] for row in rows) + self.sizes[site][1]
        self.core = (x0, y0, x1, y1)

    def band_range(self, group):
        height = (self.core[3] - self.core[1]) / GROUPS
        return ((self.core[1] + group * height) / self.units, (self.core[1] + (group + 1) * height) / self.units)

    # Twice the centre in database units keeps the band test in integers,
    # so a centre exactly on a band edge falls in the upper band, as in the
    # flow
    def double_centre(self, name):
        master, x, y, orient = self.components[name]
        if x is None or master not in self.sizes:
            return None
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return 2 * x + width, 2 * y + height

    def band(self, name):
        centre = self.double_centre(name)
        if centre is None:
            return None
        band = (centre[1] - 2 * self.core[1]) * GROUPS // (2 * (self.core[3] - self.core[1]))
        return max(0, min(GROUPS - 1, band))

    def origin(self, name):
        master, x, y, _ = self.components[name]
        return ("%.3f" % (x / self.units), "%.3f" % (y / self.units)) if x is not None else ("", "")


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path):
        self.netlist = netlist_reader.read(checklib.need_file(path, "netlist"))
        self.port_of = {}
        for name in list(self.netlist.aliases) + list(self.netlist.loads) + list(self.netlist.drivers):
            if re.match(r"^scan_out\[\d+\]$", name):
                self.port_of[self.netlist.net(name)] = name
        self.roots = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    # Scan inputs reached from a net through buffers and inverters, each with
    # the number of inversions on the way modulo 2
    def forward(self, net, depth=16):
        found = {}
        front = [(self.netlist.net(net), 0)]
        seen = set()
        while front and depth:
            following = []
            for current, parity in front:
                if current in seen:
                    continue
                seen.add(current)
                if current in self.port_of:
                    found[("PORT", self.port_of[current])] = parity
                for name, pin in self.netlist.loads.get(current, []):
                    master = self.master(name)
                    if SCAN_FLOP.match(master) and pin == "SI" or LATCH.match(master) and pin == "D":
                        found[(name, pin)] = parity
                    elif PASS_THROUGH.match(master) and pin == "A":
                        output = self.netlist.pin_net(name, "Y")
                        if output:
                            following.append((output, parity ^ bool(INVERTING.match(master))))
            front = following
            depth -= 1
        return found

    # The stagger gate above a clock pin, through the tree's buffers and the
    # leaf clock gates
    def stagger_root(self, name):
        pin = next((pin for pin in CLOCK_PINS if pin in self.netlist.instances[name][1]), None)
        net = self.netlist.pin_net(name, pin) if pin else None
        path = []
        root = None
        for _ in range(40):
            if net is None:
                break
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            driver = self.netlist.driver(net)
            if driver is None:
                break
            source, source_pin = driver
            match = STAGGER_GATE.match(source)
            if match:
                root = (match.group(1), int(match.group(2)))
                break
            master = self.master(source)
            if CLOCK_GATE.match(master) and source_pin == "GCLK":
                net = self.netlist.pin_net(source, "CLK")
            elif PASS_THROUGH.match(master) and source_pin == "Y":
                net = self.netlist.pin_net(source, "A")
            else:
                break
        for step in path:
            self.roots[step] = root
        return root


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def read_chain_list(path):
    chains = {}
    with open(checklib.need_file(path, "chain file")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 5 or words[3] not in ("flop", "lockup"):
                raise checklib.CheckFailure("%s:%d: unparsed line" % (path, number))
            chains.setdefault(int(words[0]), []).append((int(words[1]), int(words[2]), words[3],
                                                         words[4].replace("\\", "")))
    if sorted(chains) != list(range(CHAINS)):
        raise checklib.CheckFailure("%s holds chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for chain in chains.values():
        chain.sort()
    return chains


# Each entry of a chain gets its cell, its pins and the polarity of the
# value it holds against the bit given at scan_in. Without a layout the
# cells carry no position.
def resolve_chain(design, layout, chain, entries):
    net = "scan_in[%d]" % chain
    parity = 0
    cells = []
    shift_position = 0
    for position, group, kind, name in entries:
        if name not in design.netlist.instances:
            raise checklib.CheckFailure("chain %d: %s is not in the netlist" % (chain, name))
        if layout is not None and name not in layout.components:
            raise checklib.CheckFailure("chain %d: %s is not in the DEF" % (chain, name))
        input_pin, output_pin = ("SI", "QN") if kind == "flop" else ("D", "Q")
        reached = design.forward(net)
        if (name, input_pin) not in reached:
            raise checklib.CheckFailure("chain %d: %s/%s is not reached from %s" % (chain, name, input_pin, net))
        held = parity ^ reached[(name, input_pin)]
        x, y = layout.origin(name) if layout is not None else ("", "")
        cells.append({
            "chain": chain, "position": position, "shift_position": shift_position if kind == "flop" else "",
            "kind": kind, "group": group, "shift_clock": shift_clock(group), "slot": group,
            "instance": name, "cell": design.master(name), "input_pin": input_pin, "output_pin": output_pin,
            "inverted": int(held), "x_um": x, "y_um": y,
        })
        if kind == "flop":
            shift_position += 1
        net = design.netlist.pin_net(name, output_pin)
        if net is None:
            raise checklib.CheckFailure("chain %d: %s/%s is unconnected" % (chain, name, output_pin))
        parity = held ^ (output_pin == "QN")
    port = "scan_out[%d]" % chain
    reached = design.forward(net)
    if ("PORT", port) not in reached:
        raise checklib.CheckFailure("chain %d: %s is not reached from the last cell" % (chain, port))
    return cells, parity ^ reached[("PORT", port)]


# Ports bit by bit in the order of the netlist's declarations
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
DIRECTIONS = {"input": "In", "output": "Out", "inout": "InOut"}


def read_ports(path):
    text = open(checklib.need_file(path, "netlist")).read()
    ports = []
    for match in PORT_DECLARATION.finditer(text):
        direction, high, low, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise checklib.CheckFailure("unparsed port declaration %r in %s" % (match.group(0), path))
            if high is None:
                ports.append((name, DIRECTIONS[direction]))
                continue
            first, last = sorted((int(high), int(low)))
            ports += [("%s[%d]" % (name, bit), DIRECTIONS[direction]) for bit in range(first, last + 1)]
    if not ports:
        raise checklib.CheckFailure("no port declarations in %s" % path)
    return ports


# Inputs that the protocol holds at HELD_VALUE through the whole test
def held_inputs(ports):
    return [name for name, direction in ports
            if direction == "In" and name not in CONTROLS and not name.startswith("scan_in[")]


def stil_name(name):
    return '"%s"' % name


def stil_time(value):
    return "'%gns'" % value


# WFC data with runs of four or more written as \rN
def stil_data(values):
    words = []
    index = 0
    while index < len(values):
        end = index
        while end < len(values) and values[end] == values[index]:
            end += 1
        count = end - index
        words.append("\\r%d %s" % (count, values[index]) if count >= 4 else values[index] * count)
        index = end
    return " ".join(words)


def stil_group(name, members):
    lines = ["  %s = '" % stil_name(name)]
    for start in range(0, len(members), 6):
        terms = " + ".join(stil_name(member) for member in members[start:start + 6])
        lines.append("    %s%s" % (terms, " +" if start + 6 < len(members) else "';"))
    return lines


def stop(vectors, indent):
    return ["%sLoop %d { V { \"test_clk\" = 0; } }" % (indent, vectors)] if vectors else []


# Idle vectors on each side of a scan_en change. The last edge before the
# change is the fall of the last pulse, and the first edge after it is the
# rise of the next pulse.
def stop_vectors():
    period = round(TEST_PERIOD_NS * 1000)
    gap = round(GAP_NS * 1000)
    before = math.ceil((gap - (period - round(CLOCK_FALL_NS * 1000)) - round(FORCE_NS * 1000)) / period)
    after = math.ceil((gap - round(CLOCK_RISE_NS * 1000) + round(FORCE_NS * 1000)) / period) - 1
    return max(before, 0), max(after, 0)


def write_stil(path, chains, inversions, sources, ports):
    inputs = [name for name, direction in ports if direction == "In"]
    outputs = [name for name, direction in ports if direction == "Out"]
    scan_inputs = ["scan_in[%d]" % chain for chain in range(CHAINS)]
    scan_outputs = ["scan_out[%d]" % chain for chain in range(CHAINS)]
    held = held_inputs(ports)
    missing = [name for name in CONTROLS + tuple(scan_inputs + scan_outputs) if name not in dict(ports)]
    if missing:
        raise checklib.CheckFailure("the netlist has no port %s" % ", ".join(missing))
    before, after = stop_vectors()
    held_data = stil_data(HELD_VALUE * len(held))
    outputs_off = stil_data("X" * len(outputs))

    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        '  Title "%s scan test protocol";' % TOP,
        '  Source "%s";' % sources,
        "  Ann {* Generated by scripts/scan_handoff.py. *}",
        "  Ann {* Shift with test_mode = 1 and scan_en = 1. One shift is a frame of four test_clk periods, *}",
        "  Ann {* in which stagger group g is clocked by shift_clkg in slot g. Every load and unload *}",
        "  Ann {* starts in slot 0 and lasts a whole number of frames. *}",
        "  Ann {* Each chain runs from group 3 to group 0. A lockup latch sits at every crossing. *}",
        "}",
        "",
        "Signals {",
    ]
    for name, direction in ports:
        attribute = " { ScanIn; }" if name in scan_inputs else " { ScanOut; }" if name in scan_outputs else ";"
        lines.append("  %s %s%s" % (stil_name(name), direction, attribute))
    lines += ["}", "", "SignalGroups {",
              "  Ann {* _held inputs stay at %s from test_setup on. *}" % HELD_VALUE]
    lines += stil_group("_pi", inputs) + stil_group("_po", outputs)
    lines += stil_group("_si", scan_inputs) + stil_group("_so", scan_outputs)
    lines += stil_group("_held", held)
    lines += ["}", ""]

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------
    lines += [
        "Timing {",
        "  Ann {* Inputs change %gns after the last test_clk rise, inside the shift budget of scan_in *}"
        % (TEST_PERIOD_NS - CLOCK_RISE_NS + FORCE_NS),
        "  Ann {* against shift_clk3. scan_out is strobed %gns after the shift_clk0 rise that launched it *}"
        % (GROUPS * TEST_PERIOD_NS - CLOCK_RISE_NS + STROBE_NS),
        "  Ann {* and %gns before the next rise. The pulse is high for %gns, as in the constraints. *}"
        % (CLOCK_RISE_NS - STROBE_NS, CLOCK_FALL_NS - CLOCK_RISE_NS),
        "  Ann {* Capture has the same edges, since every other input is static around its pulse. *}",
    ]
    for table in ("shift", "capture"):
        lines += [
            "  WaveformTable %s {" % stil_name(table),
            "    Period %s;" % stil_time(TEST_PERIOD_NS),
            "    Waveforms {",
            '      "_pi" { 01 { %s D/U; } }' % stil_time(FORCE_NS),
            '      "test_clk" { P { %s D; %s U; %s D; } }'
            % (stil_time(0), stil_time(CLOCK_RISE_NS), stil_time(CLOCK_FALL_NS)),
            '      "_po" { LHX { %s X; %s L/H/X; } }' % (stil_time(0), stil_time(STROBE_NS)),
            "    }",
            "  }",
        ]
    lines += ["}", ""]

    # ------------------------------------------------------------------------
    # Test setup
    # ------------------------------------------------------------------------
    lines += [
        "MacroDefs {",
        '  "test_setup" {',
        '    W "capture";',
        "    Ann {* All three clocks low and both resets asserted, then test_mode rises. *}",
        '    V { "_held" = %s; "test_clk" = 0; "test_mode" = 0; "scan_en" = 0;' % held_data,
        '        "core_rst_n" = 0; "reg_rst_n" = 0; "_si" = %s; "_po" = %s; }'
        % (stil_data("0" * CHAINS), outputs_off),
    ]
    lines += stop(before, "    ")
    lines += ['    V { "test_mode" = 1; "test_clk" = 0; }']
    lines += stop(after, "    ")
    lines += [
        "    Ann {* The resets clear the slot counter and the control registers on test_clk pulses. *}",
        '    Loop %d { V { "test_clk" = P; } }' % SETUP_PULSES,
    ]
    lines += stop(before, "    ")
    lines += ['    V { "core_rst_n" = 1; "reg_rst_n" = 1; }']
    lines += stop(after, "    ")
    lines += ["  }", "}", ""]

    # ------------------------------------------------------------------------
    # Load, unload and capture
    # ------------------------------------------------------------------------
    conditions = '"_held" = %s; "test_mode" = 1; "core_rst_n" = 1; "reg_rst_n" = 1;' % held_data
    lines += [
        "Procedures {",
        '  "load_unload" {',
        '    W "shift";',
        '    C { %s "scan_en" = 0; "test_clk" = 0; "_po" = %s; }' % (conditions, outputs_off),
        "    Ann {* test_clk stands still for %gns on each side of every scan_en change. *}" % GAP_NS,
    ]
    lines += stop(before, "    ")
    lines += ['    V { "scan_en" = 1; "test_clk" = 0; }']
    lines += stop(after, "    ")
    lines += [
        "    Ann {* One bit a frame. Period g of the frame clocks group g, so group 3 takes scan_in last. *}",
        "    Shift {",
        '      V { "_si" = %s; "_so" = %s; "test_clk" = P; }' % (stil_data("#" * CHAINS), stil_data("#" * CHAINS)),
        '      V { "_so" = %s; }' % stil_data("X" * CHAINS),
        '      V { "test_clk" = P; }',
        '      V { "test_clk" = P; }',
        "    }",
    ]
    lines += stop(before, "    ")
    lines += ['    V { "scan_en" = 0; "test_clk" = 0; }']
    lines += stop(after, "    ")
    lines += [
        "  }",
        '  "capture" {',
        '    W "capture";',
        '    C { %s "scan_en" = 0; "_po" = %s; }' % (conditions, outputs_off),
        '    V { "test_clk" = P; }',
        "  }",
        "}",
        "",
        "ScanStructures {",
    ]

    for chain in range(CHAINS):
        cells = chains[chain]
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        lines.append("  ScanChain %s {" % stil_name("chain%d" % chain))
        lines.append("    ScanLength %d;" % len(flops))
        lines.append("    ScanIn %s;" % stil_name("scan_in[%d]" % chain))
        lines.append("    ScanOut %s;" % stil_name("scan_out[%d]" % chain))
        lines.append("    ScanMasterClock %s;" % stil_name("test_clk"))
        lines.append("    ScanInversion %d;" % inversions[chain])

        # A lockup carries the group of the flop that launches into it
        last = None
        for cell in cells:
            if cell["kind"] == "lockup":
                lines.append("    Ann {* lockup %s (%s) on %s after cell %d *}"
                             % (cell["instance"], cell["cell"], cell["shift_clock"], last["shift_position"]))
                continue
            if last is None or last["group"] != cell["group"]:
                segment = [other["shift_position"] for other in flops if other["group"] == cell["group"]]
                lines.append("    Ann {* segment group %d, %s in slot %d, cells %d to %d *}"
                             % (cell["group"], cell["shift_clock"], cell["slot"], segment[0], segment[-1]))
            last = cell

        lines.append("    ScanCells")
        held_polarity = 0
        for cell in flops:
            mark = "! " if cell["inverted"] != held_polarity else ""
            held_polarity = cell["inverted"]
            lines.append("      %s%s" % (mark, stil_name(cell["instance"])))
        lines[-1] += ";"
        lines.append("  }")
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def member_kind(design, name):
    master = design.master(name)
    if SCAN_FLOP.match(master):
        return "scan_flop"
    if FLOP.match(master):
        return "flop"
    if LATCH.match(master):
        return "lockup" if LOCKUP.match(name) else "latch"
    if CLOCK_GATE.match(master):
        return "clock_gate"
    if MACRO.match(master):
        return "macro"
    return None


def write_groups(design, layout, folder):
    gates = {}
    for name in design.netlist.instances:
        match = STAGGER_GATE.match(name)
        if match:
            gates[(match.group(1), int(match.group(2)))] = name
    if len(gates) != len(BRANCHES) * GROUPS:
        raise checklib.CheckFailure("%d stagger gates in the netlist, expected %d"
                                    % (len(gates), len(BRANCHES) * GROUPS))

    members = {group: [] for group in range(GROUPS)}
    for name in sorted(design.netlist.instances):
        if name in gates.values():
            continue
        kind = member_kind(design, name)
        if kind is None:
            continue
        root = design.stagger_root(name)
        if root is None:
            continue
        branch, group = root
        if name not in layout.components:
            raise checklib.CheckFailure("stagger group member %s is not in the DEF" % name)
        x, y = layout.origin(name)
        members[group].append({"instance": name, "cell": design.master(name), "kind": kind,
                               "branch": branch, "x_um": x, "y_um": y})

    rows = []
    for group in range(GROUPS):
        write_table(os.path.join(folder, member_name(group)), MEMBER_FIELDS, members[group])
        counts = {}
        for member in members[group]:
            counts[member["kind"]] = counts.get(member["kind"], 0) + 1
        low, high = layout.band_range(group)
        rows.append({
            "group": group, "shift_clock": shift_clock(group), "slot": group,
            "rise_ns": "%.1f" % (group * TEST_PERIOD_NS),
            "band_y_min_um": "%.3f" % low, "band_y_max_um": "%.3f" % high,
            "aon_gate": gates[("aon", group)], "dp_gate": gates[("dp", group)], "reg_gate": gates[("reg", group)],
            "members": len(members[group]), "scan_flops": counts.get("scan_flop", 0),
            "lockups": counts.get("lockup", 0), "other_flops": counts.get("flop", 0) + counts.get("latch", 0),
            "macros": counts.get("macro", 0), "clock_gates": counts.get("clock_gate", 0),
            "member_file": member_name(group),
        })
    write_table(os.path.join(folder, GROUPS_NAME), GROUP_FIELDS, rows)
    return rows


def write_files(arguments, report):
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    entries = read_chain_list(arguments.chains)
    layout = Layout(arguments.def_file, read_lef_sizes(arguments.platform))
    design = Design(arguments.netlist)

    chains = {}
    inversions = {}
    for chain in range(CHAINS):
        chains[chain], inversions[chain] = resolve_chain(design, layout, chain, entries[chain])
    sources = "%s, %s" % (os.path.basename(arguments.netlist), os.path.basename(arguments.chains))
    write_stil(os.path.join(folder, STIL_NAME), chains, inversions, sources, read_ports(arguments.netlist))
    write_table(os.path.join(folder, CELLS_NAME), CELL_FIELDS,
                [cell for chain in range(CHAINS) for cell in chains[chain]])
    rows = write_groups(design, layout, folder)

    lengths = [sum(1 for cell in chains[chain] if cell["kind"] == "flop") for chain in range(CHAINS)]
    report.figure("scan_chains", CHAINS)
    report.figure("scan_length_min", min(lengths))
    report.figure("scan_length_max", max(lengths))
    report.figure("lockup_latches", sum(1 for chain in chains.values() for cell in chain if cell["kind"] == "lockup"))
    for row in rows:
        report.figure("group%d_members" % row["group"], row["members"])
    if not layout.scan_section:
        report.note("the DEF has no SCANCHAINS section")


# The protocol alone, from the netlist and the chain file, for a bench that
# has no DEF at hand
def write_protocol(netlist_path, chains_path, path):
    entries = read_chain_list(chains_path)
    design = Design(netlist_path)
    chains = {}
    inversions = {}
    for chain in range(CHAINS):
        chains[chain], inversions[chain] = resolve_chain(design, None, chain, entries[chain])
    sources = "%s, %s" % (os.path.basename(netlist_path), os.path.basename(chains_path))
    write_stil(path, chains, inversions, sources, read_ports(netlist_path))


# ----------------------------------------------------------------------------
# Check of the written files against the final netlist and DEF
# ----------------------------------------------------------------------------
def read_table(path, fields):
    with open(checklib.need_file(path, "table")) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != fields:
            raise checklib.CheckFailure("%s has columns %s" % (path, reader.fieldnames))
        return list(reader)


def check_chain(design, layout, chain, structure, rows, failures):
    label = "chain %d" % chain
    flops = [row for row in rows if row["kind"] == "flop"]
    if structure.get("ScanIn") != "scan_in[%d]" % chain or structure.get("ScanOut") != "scan_out[%d]" % chain:
        failures.append("%s: scan ports %s and %s" % (label, structure.get("ScanIn"), structure.get("ScanOut")))
    if structure.get("ScanMasterClock") != "test_clk":
        failures.append("%s: master clock %s" % (label, structure.get("ScanMasterClock")))
    if str(len(structure["cells"])) != structure.get("ScanLength") or len(flops) != len(structure["cells"]):
        failures.append("%s: ScanLength %s, %d ScanCells, %d flops in the cell table"
                        % (label, structure.get("ScanLength"), len(structure["cells"]), len(flops)))
        return
    if [row["instance"] for row in flops] != structure["cells"]:
        failures.append("%s: the STIL cells and the cell table differ" % label)
        return

    # Walk the netlist from scan_in and compare every step with the table
    net = "scan_in[%d]" % chain
    parity = 0
    held_before = 0
    traced = 0
    last_group = None
    for index, row in enumerate(rows):
        reached = design.forward(net)
        scan_loads = [target for target in reached if target[0] != "PORT"]
        if len(scan_loads) != 1:
            failures.append("%s: %d scan inputs follow cell %d in the netlist" % (label, len(scan_loads), index - 1))
            return
        name, pin = scan_loads[0]
        if name != row["instance"]:
            failures.append("%s: cell %d is %s in the file, the netlist gives %s" % (label, index, row["instance"], name))
            return
        kind = "flop" if pin == "SI" else "lockup"
        if kind != row["kind"] or design.master(name) != row["cell"]:
            failures.append("%s: %s is a %s %s, the file says %s %s"
                            % (label, name, kind, design.master(name), row["kind"], row["cell"]))
            return
        if name not in layout.components or layout.components[name][1] is None:
            failures.append("%s: %s is not placed in the DEF" % (label, name))
        held = parity ^ reached[scan_loads[0]]
        if held != int(row["inverted"]):
            failures.append("%s: polarity of %s" % (label, name))
        if kind == "flop":
            if structure["inverted"][traced] != (held != held_before):
                failures.append("%s: inversion mark of ScanCells %d" % (label, traced))
            held_before = held
            traced += 1

        # Group and clock of each segment
        group = int(row["group"])
        root = design.stagger_root(name)
        if root is None or root[1] != group:
            gate = "u_%s_stagger%d" % root if root else "no stagger gate"
            failures.append("%s: %s is clocked from %s, the file gives group %d" % (label, name, gate, group))
        if row["shift_clock"] != shift_clock(group) or row["slot"] != str(group):
            failures.append("%s: %s has %s in slot %s for group %d" % (label, name, row["shift_clock"], row["slot"], group))
        if kind == "flop":
            if layout.band(name) != group:
                failures.append("%s: %s of group %d lies in band %s" % (label, name, group, layout.band(name)))
            if last_group is not None and group > last_group:
                failures.append("%s: goes from group %d to group %d" % (label, last_group, group))
            if last_group is not None and group != last_group and rows[index - 1]["kind"] != "lockup":
                failures.append("%s: no lockup latch before %s" % (label, name))
            last_group = group
        net = design.netlist.pin_net(name, "QN" if kind == "flop" else "Q")
        parity = held ^ (kind == "flop")

    reached = design.forward(net) if net else {}
    port = ("PORT", "scan_out[%d]" % chain)
    if port not in reached:
        failures.append("%s: the last cell does not reach scan_out[%d]" % (label, chain))
    elif str(int(parity ^ reached[port])) != structure.get("ScanInversion"):
        failures.append("%s: ScanInversion %s, the netlist gives %d"
                        % (label, structure.get("ScanInversion"), parity ^ reached[port]))
    if traced != len(flops):
        failures.append("%s: %d flops traced, ScanLength %d" % (label, traced, len(flops)))


def check_groups(design, layout, folder, chain_flops, failures):
    rows = read_table(os.path.join(folder, GROUPS_NAME), GROUP_FIELDS)
    if [row["group"] for row in rows] != [str(group) for group in range(GROUPS)]:
        failures.append("stagger groups %s, expected 0 to %d in slot order" % ([row["group"] for row in rows], GROUPS - 1))
        return
    listed_flops = set()
    for row in rows:
        group = int(row["group"])
        if row["shift_clock"] != shift_clock(group) or row["slot"] != str(group):
            failures.append("group %d: %s in slot %s" % (group, row["shift_clock"], row["slot"]))
        for branch in BRANCHES:
            gate = row["%s_gate" % branch]
            if gate not in design.netlist.instances or not CLOCK_GATE.match(design.master(gate)):
                failures.append("group %d: gate %s is not a clock gate of the netlist" % (group, gate))
        members = read_table(os.path.join(folder, row["member_file"]), MEMBER_FIELDS)
        if str(len(members)) != row["members"]:
            failures.append("group %d: %s members counted, %d listed" % (group, row["members"], len(members)))
        low, high = layout.band_range(group)
        if (row["band_y_min_um"], row["band_y_max_um"]) != ("%.3f" % low, "%.3f" % high):
            failures.append("group %d: band %s to %s um, the DEF gives %.3f to %.3f"
                            % (group, row["band_y_min_um"], row["band_y_max_um"], low, high))
        outside = 0
        for member in members:
            name = member["instance"]
            if name not in layout.components:
                failures.append("group %d: member %s is not in the DEF" % (group, name))
                continue
            if member["kind"] == "scan_flop":
                listed_flops.add(name)
            if member["kind"] in ("scan_flop", "flop", "macro"):
                if layout.band(name) != group:
                    outside += 1
        if outside:
            failures.append("group %d: %d members lie outside its band" % (group, outside))
    if listed_flops != chain_flops:
        failures.append("%d scan flops on the chains, %d in the stagger groups" % (len(chain_flops), len(listed_flops)))


# ----------------------------------------------------------------------------
# Protocol blocks and rules
# ----------------------------------------------------------------------------
REQUIRED_BLOCKS = ("Header", "Signals", "SignalGroups", "Timing", "MacroDefs", "Procedures", "ScanStructures")


def compare_lists(label, found, expected, failures):
    if found == expected:
        return
    missing = [name for name in expected if name not in found]
    extra = [name for name in found if name not in expected]
    detail = ", ".join(filter(None, ["%d missing (first %s)" % (len(missing), missing[0]) if missing else "",
                                     "%d extra (first %s)" % (len(extra), extra[0]) if extra else ""]))
    failures.append("%s: %s" % (label, detail or "same names in another order"))


def check_blocks(protocol, ports, failures):
    for block in REQUIRED_BLOCKS:
        if block not in protocol.blocks:
            failures.append("the STIL file has no %s block" % block)
    compare_lists("Signals against the netlist ports", list(protocol.signals.items()), ports, failures)

    inputs = [name for name, direction in ports if direction == "In"]
    outputs = [name for name, direction in ports if direction == "Out"]
    groups = {
        "_pi": inputs, "_po": outputs, "_held": held_inputs(ports),
        "_si": ["scan_in[%d]" % chain for chain in range(CHAINS)],
        "_so": ["scan_out[%d]" % chain for chain in range(CHAINS)],
    }
    for name, members in groups.items():
        compare_lists("signal group %s" % name, protocol.groups.get(name, []), members, failures)
    for chain in range(CHAINS):
        for port, attribute in (("scan_in[%d]" % chain, "ScanIn"), ("scan_out[%d]" % chain, "ScanOut")):
            if attribute not in protocol.attributes.get(port, ()):
                failures.append("%s is not marked %s" % (port, attribute))

    for table in ("shift", "capture"):
        if table not in protocol.tables:
            failures.append("no waveform table %s" % table)
        elif protocol.tables[table].period != round(TEST_PERIOD_NS * 1000):
            failures.append("waveform table %s has a period of %d ps" % (table, protocol.tables[table].period))
    if "test_setup" not in protocol.macros:
        failures.append("no test_setup macro")
    for procedure in ("load_unload", "capture"):
        if procedure not in protocol.procedures:
            failures.append("no %s procedure" % procedure)


class RuleWalk:
    def __init__(self, held, chains):
        self.held = held
        self.fixed = held | {"test_mode"} | set(RESETS)
        self.chains = chains
        self.values = {}
        self.edges = {clock: [] for clock in CLOCKS}
        self.changes = {"scan_en": [], "test_mode": []}
        self.step = None
        self.rises = 0
        self.pass_rises = 0
        self.passes = 0
        self.seen = None
        self.reset_pulses = 0
        self.problems = []

    def problem(self, text):
        self.problems.append(text)

    def close_pass(self, time):
        if self.seen is None:
            return
        for chain in range(self.chains):
            if self.seen.get(chain) != [1, 1]:
                self.problem("shift pass %d before %.3f ns gives chain %d %s loads and unloads"
                             % (self.passes - 1, time / 1000, chain, self.seen.get(chain, [0, 0])))
                break
        if self.pass_rises != GROUPS:
            self.problem("shift pass %d before %.3f ns has %d test_clk pulses, expected %d"
                         % (self.passes - 1, time / 1000, self.pass_rises, GROUPS))
        self.seen = None

    def mark(self, time, name, value, longest):
        if name == "load_unload" and self.step == "setup":
            self.end_of_setup(time)
        if name in ("load_unload", "capture", "setup"):
            self.step = name
            self.rises = 0
            self.passes = 0
        elif name == "shift":
            self.close_pass(time)
            self.seen = {}
            self.pass_rises = 0
            self.passes += 1
        elif name == "load_unload_end":
            self.close_pass(time)
            if self.passes != longest:
                self.problem("load_unload at %.3f ns makes %d shift passes, the longest chain has %d"
                             % (time / 1000, self.passes, longest))
            if self.rises != GROUPS * self.passes:
                self.problem("load_unload at %.3f ns has %d test_clk pulses for %d passes"
                             % (time / 1000, self.rises, self.passes))
            self.step = None
        elif name == "capture_end":
            if self.rises != 1:
                self.problem("capture at %.3f ns has %d test_clk pulses" % (time / 1000, self.rises))
            self.step = None

    def end_of_setup(self, time):
        wanted = {"test_mode": "1", "scan_en": "0", "core_rst_n": "1", "reg_rst_n": "1"}
        wanted.update({name: HELD_VALUE for name in self.held})
        wrong = [name for name, value in wanted.items() if self.values.get(name) != value]
        if wrong:
            self.problem("after test_setup %d inputs are not at their test value, first %s"
                         % (len(wrong), wrong[0]))
        if self.reset_pulses == 0:
            self.problem("test_setup gives no test_clk pulse with both resets asserted in test mode")

    def drive(self, time, name, value):
        before = self.values.get(name)
        self.values[name] = value
        if before is None or before == value:
            return
        if name in self.edges:
            self.edges[name].append(time)
        if name in self.changes:
            self.changes[name].append((time, {clock: self.values.get(clock) for clock in CLOCKS}))
        if self.step != "setup" and name in self.fixed:
            self.problem("%s changes at %.3f ns, after test_setup" % (name, time / 1000))
        if name != "test_clk" or value != "1":
            return
        self.rises += 1
        self.pass_rises += 1
        if self.step == "setup":
            if all(self.values.get(reset) == "0" for reset in RESETS) and self.values.get("test_mode") == "1" \
                    and self.values.get("scan_en") == "0":
                self.reset_pulses += 1
        elif self.step == "capture" and (self.values.get("scan_en"), self.values.get("test_mode")) != ("0", "1"):
            self.problem("capture pulse at %.3f ns outside capture mode" % (time / 1000))
        elif self.step == "load_unload" and self.values.get("scan_en") != "1":
            self.problem("load_unload pulse at %.3f ns with scan_en low" % (time / 1000))

    def scan(self, time, kind, chain):
        if self.seen is None:
            self.problem("%s of chain %d at %.3f ns outside a shift pass" % (kind, chain, time / 1000))
            return
        self.seen.setdefault(chain, [0, 0])[0 if kind == "load" else 1] += 1

    # No edge of test_clk within the gap of a scan_en change, and no edge of
    # any clock within the gap of a test_mode change, with all clocks low
    def gaps(self):
        gap = round(GAP_NS * 1000)
        for signal, clocks in (("scan_en", ("test_clk",)), ("test_mode", CLOCKS)):
            for time, levels in self.changes[signal]:
                for clock in clocks:
                    edges = self.edges[clock]
                    index = bisect.bisect_left(edges, time)
                    if index > 0 and time - edges[index - 1] < gap:
                        self.problem("%s change at %.3f ns is %.3f ns after a %s edge"
                                     % (signal, time / 1000, (time - edges[index - 1]) / 1000, clock))
                    if index < len(edges) and edges[index] - time < gap:
                        self.problem("%s edge %.3f ns after the %s change at %.3f ns"
                                     % (clock, (edges[index] - time) / 1000, signal, time / 1000))
                if signal == "test_mode" and any(levels[clock] != "0" for clock in CLOCKS):
                    self.problem("test_mode changes at %.3f ns with clocks %s"
                                 % (time / 1000, ", ".join("%s=%s" % item for item in sorted(levels.items()))))


def check_rules(protocol, ports, report, failures):
    try:
        run = stil.expand_run(protocol, RULE_PATTERNS)
    except checklib.CheckFailure as error:
        failures.append("the protocol does not expand: %s" % error)
        return
    longest = stil.longest_chain(protocol)
    walk = RuleWalk(set(held_inputs(ports)), CHAINS)
    for time, kind, name, value in run.events:
        if kind == "mark":
            walk.mark(time, name, value, longest)
        elif kind == "drive":
            walk.drive(time, name, value)
        elif kind in ("load", "unload"):
            walk.scan(time, kind, value)
    walk.gaps()
    report.figure("protocol_vectors", run.vectors)
    report.figure("protocol_scan_en_changes", len(walk.changes["scan_en"]))
    report.figure("protocol_reset_pulses", walk.reset_pulses)
    for problem in walk.problems[:10]:
        failures.append("protocol: %s" % problem)
    if len(walk.problems) > 10:
        failures.append("protocol: %d more" % (len(walk.problems) - 10))


def check_files(arguments, report):
    folder = arguments.out
    protocol = stil.Protocol(os.path.join(folder, STIL_NAME))
    structures, signals = protocol.chains, set(protocol.signals)
    ports = read_ports(arguments.netlist)
    rows = read_table(os.path.join(folder, CELLS_NAME), CELL_FIELDS)
    layout = Layout(arguments.def_file, read_lef_sizes(arguments.platform))
    design = Design(arguments.netlist)
    if not layout.scan_section:
        report.note("the DEF has no SCANCHAINS section")

    failures = []
    names = ["chain%d" % chain for chain in range(CHAINS)]
    if sorted(structures) != sorted(names):
        raise checklib.CheckFailure("STIL chains %s, expected chain0 to chain%d" % (sorted(structures), CHAINS - 1))
    for chain in range(CHAINS):
        for port in (structures[names[chain]].get("ScanIn"), structures[names[chain]].get("ScanOut")):
            if port not in signals:
                failures.append("chain %d: %s is not declared in Signals" % (chain, port))
        chain_rows = sorted((row for row in rows if row["chain"] == str(chain)), key=lambda row: int(row["position"]))
        check_chain(design, layout, chain, structures[names[chain]], chain_rows, failures)

    scan_flops = {name for name, (master, _) in design.netlist.instances.items() if SCAN_FLOP.match(master)}
    chained = [row["instance"] for row in rows if row["kind"] == "flop"]
    if len(chained) != len(set(chained)):
        failures.append("%d scan flops appear twice" % (len(chained) - len(set(chained))))
    if scan_flops != set(chained):
        failures.append("%d netlist scan flops are on no chain, %d chain cells are not scan flops"
                        % (len(scan_flops - set(chained)), len(set(chained) - scan_flops)))
    check_groups(design, layout, folder, set(chained), failures)

    # Signals, groups, tables and procedures, then the protocol's own rules
    check_blocks(protocol, ports, failures)
    check_rules(protocol, ports, report, failures)

    lengths = [int(structures[name]["ScanLength"]) for name in names
               if structures[name].get("ScanLength", "").isdigit()]
    report.figure("scan_chains", len(structures))
    report.figure("scan_flops", len(chained))
    if lengths:
        report.figure("scan_length_min", min(lengths))
        report.figure("scan_length_max", max(lengths))
    report.figure("lockup_latches", sum(1 for row in rows if row["kind"] == "lockup"))
    for failure in failures[:20]:
        report.miss(failure)
    if len(failures) > 20:
        report.miss("%d more" % (len(failures) - 20))


# ----------------------------------------------------------------------------
# Self-test: two neighbouring flops of chain 0 swapped in both files
# ----------------------------------------------------------------------------
def spoil(source, target):
    os.makedirs(target, exist_ok=True)
    for path in glob.glob(os.path.join(source, "%s_stagger_*.csv" % TOP)):
        shutil.copy(path, target)
    rows = read_table(os.path.join(source, CELLS_NAME), CELL_FIELDS)
    flops = [row for row in rows if row["chain"] == "0" and row["kind"] == "flop"]
    first, second = flops[10], flops[11]
    if first["group"] != second["group"]:
        raise SystemExit("cells 10 and 11 of chain 0 lie in different groups")
    for field in ("instance", "cell", "x_um", "y_um"):
        first[field], second[field] = second[field], first[field]
    write_table(os.path.join(target, CELLS_NAME), CELL_FIELDS, rows)
    text = open(os.path.join(source, STIL_NAME)).read()
    names = ['"%s"' % first["instance"], '"%s"' % second["instance"]]
    if text.count(names[0]) != 1 or text.count(names[1]) != 1:
        raise SystemExit("cells to swap not found once in the STIL file")
    text = text.replace(names[0], "\0").replace(names[1], names[0]).replace("\0", names[1])
    with open(os.path.join(target, STIL_NAME), "w") as handle:
        handle.write(text)


# Spoils of the protocol text, also used by the scan shift simulation: the
# stop before scan_en falls taken out, the scan inputs of chains 0 and 1
# swapped, or the capture procedure left out
PROTOCOL_SPOILS = {
    "stop": (r'\n[ \t]*Loop \d+ \{ V \{ "test_clk" = 0; \} \}(?=\n[ \t]*V \{ "scan_en" = 0; "test_clk" = 0; \})',
             lambda match: "", 1),
    "swap": (r'ScanIn "scan_in\[([01])\]";',
             lambda match: 'ScanIn "scan_in[%d]";' % (1 - int(match.group(1))), 2),
    "capture": (r'\n  "capture" \{\n.*?\n  \}(?=\n)', lambda match: "", 1),
}


def spoil_protocol(source, target, kind):
    pattern, replacement, wanted = PROTOCOL_SPOILS[kind]
    text = open(checklib.need_file(source, "STIL file")).read()
    spoiled, count = re.subn(pattern, replacement, text, flags=re.S)
    if count != wanted:
        raise checklib.CheckFailure("%s spoil found %d places in %s, expected %d" % (kind, count, source, wanted))
    with open(target, "w") as handle:
        handle.write(spoiled)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", help="chain list written by the scan stage")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default="build/handoff/selftest")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        def check_command(folder):
            return [sys.executable, os.path.abspath(__file__), "check", "--netlist", arguments.netlist,
                    "--def", arguments.def_file, "--platform", arguments.platform, "--out", folder]

        spoiled = os.path.join(arguments.work, "swapped")
        spoil(arguments.out, spoiled)
        caught = checklib.expect_failure("scan_handoff_swapped_cells", check_command(spoiled),
                                         os.path.join(arguments.work, "swapped.log"), 1200, "chain 0: cell")

        # The protocol spoils keep the tables and change the STIL file only
        for kind, reason in (("stop", "after a test_clk edge"), ("capture", "no capture procedure")):
            spoiled = os.path.join(arguments.work, "protocol_" + kind)
            os.makedirs(spoiled, exist_ok=True)
            for path in glob.glob(os.path.join(arguments.out, "%s_*.csv" % TOP)):
                shutil.copy(path, spoiled)
            spoil_protocol(os.path.join(arguments.out, STIL_NAME), os.path.join(spoiled, STIL_NAME), kind)
            caught &= checklib.expect_failure("scan_handoff_protocol_" + kind, check_command(spoiled),
                                              os.path.join(arguments.work, "protocol_%s.log" % kind), 1200, reason)
        checklib.exit_with(0 if caught else 1)

    if arguments.mode == "write":
        if not arguments.chains:
            parser.error("write needs --chains")
        checklib.exit_with(checklib.run_check("scan_handoff_write", lambda report: write_files(arguments, report)))
    checklib.exit_with(checklib.run_check("scan_handoff", lambda report: check_files(arguments, report)))


if __name__ == "__main__":
    main()
