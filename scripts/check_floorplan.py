#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER_MASTER = re.compile(r"^(BUFx|HB\dx)")
INVERTER_MASTER = re.compile(r"^INVx")
STAGGER_GATE = re.compile(r"u_clocks[./]u_(aon|dp|reg)_stagger(\d)[./]u_cell$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        lines = iter(handle.read().splitlines())
        for line in lines:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            # A list over several lines, such as the spare group
            if value == "{":
                words = []
                for inner in lines:
                    if inner.strip() == "}":
                        break
                    words.extend(inner.split())
                settings[match.group(1)] = words
                continue
            if value.startswith("{") and value.endswith("}"):
                settings[match.group(1)] = value[1:-1].split()
                continue
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(platform):
    sizes = {}
    classes = {}
    lef_dir = os.path.join(platform, "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    names.append("fakeram_256x64.lef")
    for name in names:
        master = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and master and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(";").strip()
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(text):
    design = {
        "units": 1000, "die": None, "rows": [], "components": {},
        "pins": {}, "nets": {}, "special_layers": set(), "signal_layers": set(),
    }
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design["units"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        component = {"master": match.group(2), "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)),
                             orient=placed.group(4))
        design["components"][unescape(match.group(1))] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in re.split(r"\n\s*-\s+", "\n" + section):
        words = statement.split()
        if not words:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        box = None
        if placed and shape:
            x, y = int(placed.group(1)), int(placed.group(2))
            rx0, ry0, rx1, ry1 = (int(value) for value in shape.groups())
            box = (x + rx0, y + ry0, x + rx1, y + ry1)
        design["pins"][words[0]] = {"layers": layers, "special": special, "box": box}

    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        # Vias (width 0) and the fill patches of via stacks are not wires
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (\w+)", match.group(1)):
            if int(width) > 0 and shape != "DRCFILL":
                design["special_layers"].add(layer)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in re.split(r";\s*\n", section):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2)
        # Connections come before the first option, such as the routing
        head = re.split(r"\s\+\s", body, maxsplit=1)[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if not inst.lstrip("-").isdigit()]
        design["nets"][unescape(match.group(1))] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", body):
            design["signal_layers"].add(layer)
    return design


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, group, kind, name = line.split()
            chains[int(chain)].append((int(group), kind, unescape(name)))
    return dict(chains)


def read_groups(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            group, branch, name = line.split()
            groups.append((int(group), branch, unescape(name)))
    return groups


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, design, settings, sizes, classes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.classes = classes
        self.units = design["units"]
        x0, y0, x1, y1 = design["die"]
        margin = round(settings["die_margin"] * self.units)
        self.core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
        self.pins_of = defaultdict(dict)
        self.sinks = defaultdict(list)
        self.drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pins_of[inst][pin] = net

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.sizes[component["master"]]
        width = round(width * self.units)
        height = round(height * self.units)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def area(self, name):
        width, height = self.sizes[self.design["components"][name]["master"]]
        return width * height

    def is_macro(self, name):
        return self.classes.get(self.design["components"][name]["master"]) == "BLOCK"

    def band(self, name, bands=None):
        bands = int(bands or self.settings["macro_bands"])
        x0, y0, x1, y1 = self.box(name)
        height = (self.core[3] - self.core[1]) / bands
        band = int(((y0 + y1) / 2 - self.core[1]) // height)
        return max(0, min(bands - 1, band))

    def group_band(self, name):
        return self.band(name, self.settings["stagger_groups"])

    # Fill and decap cells of the routed design are not counted
    def utilization(self):
        used = sum(self.area(name) for name, component in self.design["components"].items()
                   if not self.classes.get(component["master"], "").endswith("SPACER"))
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1]) / self.units ** 2
        return used / core_area

    def driver(self, net):
        if net not in self.drivers:
            self.drivers[net] = None
            for inst, pin in self.design["nets"].get(net, []):
                if inst != "PIN" and pin in OUTPUT_PINS:
                    self.drivers[net] = (inst, pin)
                    break
        return self.drivers[net]

    def reaches(self, net, inst, pin, depth=8, inverted=False):
        # Repair may have buffered the net with buffers or inverter pairs
        for other, other_pin in self.design["nets"].get(net, []):
            if (other, other_pin) == (inst, pin) and not inverted:
                return True
            if not depth or other == "PIN" or other_pin != "A":
                continue
            master = self.design["components"].get(other, {}).get("master", "")
            inverter = bool(INVERTER_MASTER.match(master))
            if inverter or BUFFER_MASTER.match(master):
                output = self.pins_of[other].get("Y")
                if output and self.reaches(output, inst, pin, depth - 1, inverted != inverter):
                    return True
        return False

    def clock_root(self, name, depth=12):
        net = self.pins_of[name].get("CLK")
        while net and depth:
            source = self.driver(net)
            if not source:
                return None
            inst, pin = source
            if STAGGER_GATE.search(inst):
                return inst
            master = self.design["components"][inst]["master"]
            if pin == "GCLK":
                net = self.pins_of[inst].get("CLK")
            elif BUFFER_MASTER.match(master):
                net = self.pins_of[inst].get("A")
            else:
                return None
            depth -= 1
        return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The outline was fixed at the RTL freeze, so the die, the core (the rows'
# extent) and the aspect must equal the settings' figures. The utilization
# follows the netlist and is reported, and placement may add the growth
# allowance to it. The tree and the timing repair add more, so the routed
# utilization is only reported.
def check_outline(floorplan, placed, settings, stage, failures):
    units = placed.units
    width = round(settings["core_width"] * units)
    height = round(settings["core_height"] * units)
    margin = round(settings["die_margin"] * units)
    die = (0, 0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    if abs(settings["core_height"] / settings["core_width"] - settings["aspect_ratio"]) > \
            0.005 * settings["aspect_ratio"]:
        failures.append("core of %.3f by %.3f um is not %.2f times as tall as wide"
                        % (settings["core_width"], settings["core_height"], settings["aspect_ratio"]))
    for name, layout in (("floorplan", floorplan), (stage, placed)):
        if tuple(layout.design["die"]) != die:
            failures.append("%s die %s is not the frozen %s" % (name, layout.design["die"], die))
        rows = layout.design["rows"]
        row_height = round(0.27 * units)
        extent = (min(row[0] for row in rows), min(row[1] for row in rows),
                  max(row[2] for row in rows), max(row[1] for row in rows) + row_height) if rows else None
        if extent != core:
            failures.append("%s rows span %s, not the frozen core %s" % (name, extent, core))
    start = floorplan.utilization()
    end = placed.utilization()
    if stage == "placed" and (end > start + settings["utilization_growth"] or end < start):
        failures.append("placed utilization %.4f is outside %.4f to %.4f"
                        % (end, start, start + settings["utilization_growth"]))
    return start, end


def check_macros(layout, settings, failures):
    design = layout.design
    macros = [name for name in design["components"] if layout.is_macro(name)]
    expected = len(settings["macro_columns"]) * settings["macro_bands"]
    if len(macros) != expected:
        failures.append("%d macros, expected %d" % (len(macros), expected))
    columns = defaultdict(list)
    m4_pitch = round(0.048 * layout.units)
    site = round(0.054 * layout.units)
    for name in macros:
        match = re.search(r"u_buffer_([abc])[^0-9]*([0-9]+)", name)
        if not match:
            failures.append("macro %s belongs to no column" % name)
            continue
        column, bank = match.group(1), int(match.group(2))
        component = design["components"][name]
        columns[column].append(component["x"])
        wanted = "FN" if column == "a" else "N"
        if component["orient"] != wanted:
            failures.append("macro %s faces %s, expected %s" % (name, component["orient"], wanted))
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append("macro %s is not fixed" % name)
        if layout.band(name) != bank:
            failures.append("macro %s of bank %d lies in band %d" % (name, bank, layout.band(name)))
        x0, y0, x1, y1 = layout.box(name)
        band_height = (layout.core[3] - layout.core[1]) / settings["macro_bands"]
        if y0 < layout.core[1] + bank * band_height or y1 > layout.core[1] + (bank + 1) * band_height:
            failures.append("macro %s crosses the edge of band %d" % (name, bank))
        if y0 % m4_pitch or (x0 - layout.core[0]) % site:
            failures.append("macro %s is off the M4 tracks or the site grid" % name)
    for column in columns:
        if len(set(columns[column])) != 1:
            failures.append("column %s is not aligned" % column)
    order = [min(columns[column]) for column in ("a", "b", "c") if column in columns]
    if order != sorted(order) or len(order) != 3:
        failures.append("macro columns are not A, B, C from west to east")


def check_keepouts(layout, settings, failures):
    halo = round(settings["macro_halo"] * layout.units)
    zones = []
    for name in layout.design["components"]:
        if layout.is_macro(name):
            x0, y0, x1, y1 = layout.box(name)
            zones.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo, name))
    inside = 0
    for name, component in layout.design["components"].items():
        if layout.is_macro(name) or component["x"] is None:
            continue
        x0, y0, x1, y1 = layout.box(name)
        for zx0, zy0, zx1, zy1, macro in zones:
            if x0 < zx1 and zx0 < x1 and y0 < zy1 and zy0 < y1:
                inside += 1
                if inside <= 5:
                    failures.append("cell %s lies in the keep-out of %s" % (name, macro))
    if inside > 5:
        failures.append("%d cells lie in macro keep-outs" % inside)


def check_taps(layout, settings, failures):
    reach = settings["tap_reach"] * layout.units
    taps = defaultdict(list)
    for name, component in layout.design["components"].items():
        if component["master"] == settings["tap_master"]:
            x0, y0, x1, y1 = layout.box(name)
            taps[y0].append((x0 + x1) / 2)
    row_height = round(0.27 * layout.units)
    far = 0
    for name, component in layout.design["components"].items():
        if layout.is_macro(name) or component["master"] == settings["tap_master"]:
            continue
        if component["x"] is None:
            failures.append("cell %s is not placed" % name)
            continue
        x0, y0, x1, y1 = layout.box(name)
        centre = (x0 + x1) / 2
        for rows in ((y0 - row_height, y0), (y0, y0 + row_height)):
            distance = min((abs(centre - tap) for row in rows for tap in taps.get(row, [])), default=math.inf)
            if distance > reach:
                far += 1
                if far <= 5:
                    failures.append("cell %s is %.1f um from a tap" % (name, distance / layout.units))
                break
    if far > 5:
        failures.append("%d cells are beyond the tap reach" % far)


def check_pins(layout, settings, failures):
    x0, y0, x1, y1 = layout.design["die"]
    sides = (("west", settings["west_pins"], lambda pin: pin["box"][0] == x0),
             ("east", settings["east_pins"], lambda pin: pin["box"][2] == x1),
             ("south", settings["south_pins"], lambda pin: pin["box"][1] == y0))
    allowed = {settings["pin_hor_layer"], settings["pin_ver_layer"]}
    for name, pin in layout.design["pins"].items():
        if pin["special"]:
            continue
        if pin["box"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        side = [entry for entry in sides if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry[1])]
        if not side:
            failures.append("pin %s has no side" % name)
        elif not side[0][2](pin):
            failures.append("pin %s is not on the %s edge" % (name, side[0][0]))
        if not set(pin["layers"]) <= allowed:
            failures.append("pin %s is on %s" % (name, " ".join(pin["layers"])))


def check_layers(layout, settings, failures):
    top = LAYER_ORDER.index(settings["max_signal_layer"])
    if top > LAYER_ORDER.index("M7"):
        failures.append("signal layers reach %s" % settings["max_signal_layer"])
    for layer in layout.design["signal_layers"]:
        if LAYER_ORDER.index(layer) > top:
            failures.append("a signal net is routed on %s" % layer)
    extra = layout.design["special_layers"] - set(settings["power_layers"])
    if extra:
        failures.append("supply wires on %s" % " ".join(sorted(extra)))
    for name, pin in layout.design["pins"].items():
        if not pin["special"]:
            for layer in pin["layers"]:
                if LAYER_ORDER.index(layer) > top:
                    failures.append("pin %s is on %s" % (name, layer))


def check_chains(layout, chains, settings, failures):
    count = int(settings["scan_chains"])
    if sorted(chains) != list(range(count)):
        failures.append("%d chains, expected %d" % (len(chains), count))
        return
    lengths = [sum(1 for entry in chains[chain] if entry[1] == "flop") for chain in range(count)]
    if max(lengths) > (1 + settings["chain_balance"]) * min(lengths):
        failures.append("chain lengths %d to %d differ by more than %.0f%%"
                        % (min(lengths), max(lengths), 100 * settings["chain_balance"]))
    components = layout.design["components"]
    chained = set()
    for chain in range(count):
        entries = chains[chain]
        previous = ("PIN", "scan_in[%d]" % chain)
        previous_net = next((net for net, connections in layout.design["nets"].items()
                             if ("PIN", "scan_in[%d]" % chain) in connections), None)
        last_group = None
        launch = None
        for index, (group, kind, name) in enumerate(entries):
            if name not in components:
                failures.append("chain %d names %s, which is not placed" % (chain, name))
                return
            if kind == "flop":
                chained.add(name)
                if last_group is not None and group > last_group:
                    failures.append("chain %d goes from group %d to the later group %d" % (chain, last_group, group))
                if last_group is not None and group != last_group and entries[index - 1][1] != "lockup":
                    failures.append("chain %d crosses from group %d to %d at %s without a lockup latch"
                                    % (chain, last_group, group, name))
                if group != layout.group_band(name):
                    failures.append("flop %s of group %d lies in band %d" % (name, group, layout.group_band(name)))
                if not previous_net or not layout.reaches(previous_net, name, "SI"):
                    failures.append("chain %d is broken before %s" % (chain, name))
                previous_net = layout.pins_of[name].get("QN")
                last_group = group
                launch = name
            else:
                if components[name]["master"] != settings["lockup_master"]:
                    failures.append("lockup %s is a %s" % (name, components[name]["master"]))
                # Behind the tree the lockup and its launching flop can sit on
                # different leaf buffers, so only their stagger gate must agree
                root = layout.clock_root(name)
                if launch and (not root or root != layout.clock_root(launch) or
                               STAGGER_GATE.search(root).group(2) != str(group)):
                    failures.append("lockup %s of group %d is on the clock of %s, not that of %s"
                                    % (name, group, root, launch))
                if not previous_net or not layout.reaches(previous_net, name, "D"):
                    failures.append("chain %d is broken before %s" % (chain, name))
                previous_net = layout.pins_of[name].get("Q")
        if not previous_net or not layout.reaches(previous_net, "PIN", "scan_out[%d]" % chain):
            failures.append("chain %d does not reach scan_out[%d]" % (chain, chain))
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    if scan_flops - chained:
        failures.append("%d scan flops are on no chain" % len(scan_flops - chained))


# Every member listed must hang on its group's gate, and every flop or latch
# clocked from a stagger gate must lie in that gate's band. A leaf gate is
# judged by its clock alone, since the gate itself may stand outside the
# band of its flops.
def check_groups(layout, groups, failures):
    components = layout.design["components"]
    wrong = 0
    for group, branch, name in groups:
        if name not in components:
            failures.append("group member %s is not placed" % name)
            continue
        root = layout.clock_root(name)
        expected = "u_%s_stagger%d" % (branch, group)
        gate = "GCLK" in layout.pins_of[name]
        if not root or expected not in root or (not gate and layout.group_band(name) != group):
            wrong += 1
            if wrong <= 5:
                failures.append("%s of group %d lies in band %d on the clock of %s"
                                % (name, group, layout.group_band(name), root))
    if wrong > 5:
        failures.append("%d group members are off their band's stagger gate" % wrong)

    outside = 0
    members = 0
    for name in components:
        if "CLK" not in layout.pins_of[name] or "GCLK" in layout.pins_of[name] or layout.is_macro(name):
            continue
        root = layout.clock_root(name)
        match = STAGGER_GATE.search(root) if root else None
        if not match:
            continue
        members += 1
        group = int(match.group(2))
        if layout.group_band(name) != group:
            outside += 1
            if outside <= 5:
                failures.append("%s on the gate of group %d lies in band %d" % (name, group, layout.group_band(name)))
    if outside > 5:
        failures.append("%d flops and latches lie outside their stagger group's band" % outside)
    if not members:
        failures.append("no flop hangs on a stagger gate")
    return members, outside


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_plan(settings):
    words = settings["spare_cells"]
    return {words[index]: (words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)}


def spare_groups(layout, settings):
    prefix = settings["spare_prefix"]
    groups = defaultdict(list)
    for name, component in layout.design["components"].items():
        match = re.match(r"%sg(\d+)_([a-z0-9]+?)(?:_(\d+))?$" % re.escape(prefix), name)
        if match:
            groups[int(match.group(1))].append((match.group(2), name, component))
    return groups


def site_pieces(layout, settings):
    """Row pieces of placement sites, macros and their halos cut out."""
    halo = round(settings["macro_halo"] * layout.units)
    macros = [layout.box(name) for name in layout.design["components"] if layout.is_macro(name)]
    height = round(0.27 * layout.units)
    pieces = []
    for x0, y, x1 in layout.design["rows"]:
        spans = [(x0, x1)]
        for mx0, my0, mx1, my1 in macros:
            if y + height <= my0 - halo or y >= my1 + halo:
                continue
            cut = []
            for a, b in spans:
                if b <= mx0 - halo or a >= mx1 + halo:
                    cut.append((a, b))
                    continue
                if a < mx0 - halo:
                    cut.append((a, mx0 - halo))
                if b > mx1 + halo:
                    cut.append((mx1 + halo, b))
            spans = cut
        pieces.extend((a, b, y) for a, b in spans if b > a)
    return pieces


def uncovered_sites(pieces, points, reach, site, height):
    """Site centres beyond the reach of every point, counted by row piece."""
    missed = []
    for a, b, y in pieces:
        centre_y = y + height / 2
        covers = []
        for px, py in points:
            slack = reach - abs(centre_y - py)
            if slack >= 0:
                covers.append((px - slack, px + slack))
        covers.sort()
        # Site centres from the first to the last of the piece
        position = a + site / 2
        last = b - site / 2
        for low, high in covers:
            if low > position:
                steps = math.ceil((min(low, last + site) - position) / site)
                if steps > 0:
                    missed.append((position, centre_y))
                    break
            if high >= position:
                position = position + (math.floor((high - position) / site) + 1) * site
            if position > last:
                break
        else:
            if position <= last:
                missed.append((position, centre_y))
    return missed


def read_spare_places(path):
    """Place of each spare as the spare stage wrote it, in um."""
    places = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            group, kind, name, x, y = line.split()
            places[name] = (float(x), float(y))
    return places


def read_used_spares(path):
    """Spare cells that an ECO has taken, from its report's 'spares used' list."""
    used = set()
    section = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith(" "):
                section = line.strip() == "spares used"
                continue
            match = re.match(r"^  (\S+)\s+\S+\s+[-\d.]+\s+[-\d.]+\s*$", line)
            if section and match:
                used.add(match.group(1))
    if not used:
        raise ValueError("%s lists no used spares" % path)
    return used


def check_spares(layout, settings, failures, places=None, used=frozenset()):
    plan = spare_plan(settings)
    groups = spare_groups(layout, settings)
    if not groups:
        failures.append("no spare cells")
        return {}, 0.0, 0.0
    counts = defaultdict(int)
    points = defaultdict(list)
    spare_names = set()
    for group, members in sorted(groups.items()):
        found = defaultdict(int)
        low_net = None
        for kind, name, component in members:
            spare_names.add(name)
            if kind not in plan:
                failures.append("spare %s is of no planned kind" % name)
                continue
            if component["master"] != plan[kind][0]:
                failures.append("spare %s is a %s, not a %s" % (name, component["master"], plan[kind][0]))
            if component["status"] not in ("FIXED", "FIRM", "LOCKED"):
                failures.append("spare %s is not fixed in place" % name)
            if places is not None:
                placed = (component["x"] / layout.units, component["y"] / layout.units)
                if name not in places or max(abs(a - b) for a, b in zip(placed, places[name])) > 0.0005:
                    failures.append("spare %s is not where the spare stage put it" % name)
            found[kind] += 1
            counts[kind] += 1
            if name in used:
                continue
            x0, y0, x1, y1 = layout.box(name)
            points[kind].append(((x0 + x1) / 2, (y0 + y1) / 2))
            if kind == "tielo":
                low_net = layout.pins_of[name].get("L")
        for kind, (master, count) in plan.items():
            if found[kind] != count:
                failures.append("spare group %d has %d %s, planned %d" % (group, found[kind], kind, count))
        # Inputs on the group's own tie-low, outputs open, but where an ECO
        # has taken the cell
        for kind, name, component in members:
            if name in used:
                continue
            for pin, net in layout.pins_of[name].items():
                if kind == "tielo" and pin == "L":
                    continue
                if pin in OUTPUT_PINS:
                    failures.append("spare output %s/%s drives %s" % (name, pin, net))
                elif net != low_net or low_net is None:
                    failures.append("spare input %s/%s is on %s, not its group's tie" % (name, pin, net))
        if low_net is not None:
            for inst, pin in layout.design["nets"].get(low_net, []):
                if inst not in {name for _, name, _ in members}:
                    failures.append("spare tie net %s reaches %s/%s" % (low_net, inst, pin))

    spare_area = sum(layout.area(name) for name in spare_names)
    logic_area = sum(layout.area(name) for name, component in layout.design["components"].items()
                     if name not in spare_names and not layout.is_macro(name)
                     and not component["master"].startswith(settings["tap_master"])
                     and not layout.classes.get(component["master"], "").endswith("SPACER")
                     and not component["master"].startswith(("FILLER", "DECAP")))
    share = 100.0 * spare_area / logic_area
    if not 1.0 <= share <= 3.0:
        failures.append("spare area is %.2f%% of the placed logic, outside 1%% to 3%%" % share)

    reach = settings["spare_reach"] * layout.units
    site = round(0.054 * layout.units)
    height = round(0.27 * layout.units)
    pieces = site_pieces(layout, settings)
    for kind in plan:
        missed = uncovered_sites(pieces, points[kind], reach, site, height)
        if missed:
            x, y = missed[0]
            failures.append("%d row pieces have sites beyond %.0f um of a spare %s, first at (%.2f, %.2f) um"
                            % (len(missed), settings["spare_reach"], kind, x / layout.units, y / layout.units))
    return dict(counts), spare_area, share


def run_checks(floorplan, placed, chains, groups, settings, stage, places=None, used=frozenset()):
    failures = []
    start, end = check_outline(floorplan, placed, settings, stage, failures)
    check_macros(placed, settings, failures)
    check_keepouts(placed, settings, failures)
    check_taps(placed, settings, failures)
    check_pins(placed, settings, failures)
    check_layers(placed, settings, failures)
    check_chains(placed, chains, settings, failures)
    members, outside = check_groups(placed, groups, failures)
    spares = check_spares(placed, settings, failures, places, used)
    missing = sorted(name for name in used if name not in placed.design["components"])
    if missing:
        failures.append("used spares not in the design: %s" % ", ".join(missing))
    return failures, start, end, members, outside, spares


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
# Each case spoils one property of the good inputs, and the check must
# reject every one of them.
def self_test(floorplan_text, placed_text, chains, groups, settings, sizes, classes, stage):
    def build(text):
        return Layout(read_def(text), settings, sizes, classes)

    def first_component(text, pattern):
        return re.search(r"^\s*- (%s) (\S+) .*$" % pattern, text, re.M)

    def named_component(text, name):
        section = re.search(r"^COMPONENTS ", text, re.M).start()
        for match in re.compile(r"^\s*- (\S+) (\S+) .*$", re.M).finditer(text, section):
            if unescape(match.group(1)) == name:
                return match

    cases = []
    good_units = read_def(placed_text)["units"]
    pin = re.search(r"^(\s*- edge_in_tdata\[0\] .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )(\S+)", placed_text, re.M | re.S)
    die_x1 = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+)", placed_text, re.M).group(1)
    east_x = str(int(die_x1) - int(pin.group(2)))
    cases.append(("west pin moved east", placed_text[:pin.start(2)] + east_x + placed_text[pin.end(2):], chains, settings))

    macro = first_component(placed_text, r"u_buffer_a\S*(?= fakeram)")
    line = macro.group(0)
    cases.append(("column A facing west", placed_text.replace(line, re.sub(r" FN ;", " N ;", line)), chains, settings))

    spoiled = {chain: list(entries) for chain, entries in chains.items()}
    for chain, entries in spoiled.items():
        for index, entry in enumerate(entries):
            if entry[1] == "lockup":
                del entries[index]
                break
        break
    cases.append(("lockup latch left out", placed_text, spoiled, settings))

    spoiled = {chain: list(entries) for chain, entries in chains.items()}
    moved = [entry for entry in spoiled[0] if entry[1] == "flop"][: len(spoiled[0]) // 8]
    spoiled[0] = [entry for entry in spoiled[0] if entry not in moved]
    spoiled[1] = spoiled[1] + moved
    cases.append(("chains out of balance", placed_text, spoiled, settings))

    nets = re.search(r"^NETS ", placed_text, re.M).start()
    net = re.compile(r"^(\s*- edge_in_tvalid .*?)( \+ USE SIGNAL)", re.M | re.S).search(placed_text, nets)
    routed = placed_text[:net.end(1)] + " + ROUTED M8 40 ( 1000 1000 ) ( 2000 * )" + placed_text[net.end(1):]
    cases.append(("signal on M8", routed, chains, settings))

    die = re.search(r"^DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", placed_text, re.M)
    wider = str(int(die.group(1)) + round(2.16 * good_units))
    cases.append(("die grown by 2.16 um", placed_text[:die.start(1)] + wider + placed_text[die.end(1):],
                  chains, settings))

    squat = dict(settings)
    squat["core_height"] = settings["core_height"] - 10.8
    cases.append(("core of another aspect", placed_text, chains, squat))

    macro = first_component(placed_text, r"u_buffer_b\S*(?= fakeram)")
    cell = first_component(placed_text, r"u_\w+\.\S*data_reg\S*|u_\w+\.\S*_reg\S*")
    spot = re.search(r"\( (-?\d+) (-?\d+) \)", macro.group(0))
    line = cell.group(0)
    moved_cell = re.sub(r"\( -?\d+ -?\d+ \)", "( %s %s )" % spot.groups(), line)
    cases.append(("cell inside a keep-out", placed_text.replace(line, moved_cell), chains, settings))

    good = build(placed_text)
    flop = next(entry[2] for entry in chains[0] if entry[1] == "flop" and entry[0] == 3)
    line = named_component(placed_text, flop).group(0)
    south = good.core[1] + round(0.27 * good.units)
    moved_flop = re.sub(r"\( (-?\d+) -?\d+ \)", lambda match: "( %s %d )" % (match.group(1), south), line, count=1)
    cases.append(("flop out of its band", placed_text.replace(line, moved_flop), chains, settings))

    lockup = next(entry[2] for entry in chains[0] if entry[1] == "lockup")
    line = named_component(placed_text, lockup).group(0)
    resized = line.replace(" %s " % settings["lockup_master"], " DLLx2_ASAP7_75t_R ")
    cases.append(("lockup sized to DLLx2", placed_text.replace(line, resized), chains, settings))

    # The most isolated spare group, whose sites no other group reaches
    centres = {}
    for group, members in spare_groups(good, settings).items():
        boxes = [good.box(name) for _, name, _ in members]
        centres[group] = (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                          sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))
    lonely = max(centres, key=lambda group: min(
        abs(centres[group][0] - x) + abs(centres[group][1] - y)
        for other, (x, y) in centres.items() if other != group))
    pattern = re.compile(r"^\s*- %sg%02d_\S+ .*\n" % (re.escape(settings["spare_prefix"]), lonely), re.M)
    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", placed_text, re.M | re.S)
    removed = placed_text[:section.start()] + pattern.sub("", section.group(0)) + placed_text[section.end():]
    cases.append(("spare group %d removed" % lonely, removed, chains, settings))

    spare = first_component(placed_text, r"%sg\d+_nand2_\d+" % re.escape(settings["spare_prefix"]))
    line = spare.group(0)
    cases.append(("spare NAND2 resized", placed_text.replace(line, line.replace("NAND2x1_", "NAND2x2_")),
                  chains, settings))

    floor = build(floorplan_text)
    escaped = 0
    for name, text, case_chains, case_settings in cases:
        layout = build(text)
        failures = run_checks(floor, layout, case_chains, groups, case_settings, stage)[0]
        verdict = "rejected" if failures else "ACCEPTED"
        print("self-test %-28s %s" % (name, verdict))
        if failures:
            print("    " + failures[0])
        else:
            escaped += 1
    return escaped


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--spares", help="the spare stage's report, whose places every spare must keep")
    parser.add_argument("--used-spares", help="an ECO's report, whose used spares are exempt from the tie and reach rules")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.platform)
    with open(args.floorplan) as handle:
        floorplan_text = handle.read()
    with open(args.placed) as handle:
        placed_text = handle.read()
    chains = read_chains(args.chains)
    groups = read_groups(args.groups)

    if args.self_test:
        escaped = self_test(floorplan_text, placed_text, chains, groups, settings, sizes, classes, args.stage)
        print("self-test: %s" % ("FAIL" if escaped else "PASS"))
        return 1 if escaped else 0

    floorplan = Layout(read_def(floorplan_text), settings, sizes, classes)
    placed = Layout(read_def(placed_text), settings, sizes, classes)
    places = read_spare_places(args.spares) if args.spares else None
    used = read_used_spares(args.used_spares) if args.used_spares else frozenset()
    if used:
        print("spares used by an ECO, exempt from the tie and reach rules: %s" % " ".join(sorted(used)))
    failures, start, end, members, outside, spares = run_checks(
        floorplan, placed, chains, groups, settings, args.stage, places, used)
    counts, spare_area, share = spares
    print("spare groups %d, cells by kind %s, %.1f um2, %.2f%% of the placed logic" % (
        len(spare_groups(placed, settings)), " ".join("%s %d" % item for item in sorted(counts.items())),
        spare_area, share))
    print("utilization at floorplan %.4f, %s %.4f" % (start, args.stage, end))
    print("stagger group flops and latches %d, outside their band %d" % (members, outside))
    print("chains %d, flops %s" % (len(chains), " ".join(
        str(sum(1 for entry in chains[chain] if entry[1] == "flop")) for chain in sorted(chains))))
    for failure in failures[:40]:
        print("FAIL " + failure)
    if len(failures) > 40:
        print("FAIL and %d more" % (len(failures) - 40))
    print("check_floorplan: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
