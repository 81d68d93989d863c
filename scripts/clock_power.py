#!/usr/bin/env python3
# ============================================================================
# clock_power.py
# Clock network power by tree section and window
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
import vcd

ROOT = checklib.ROOT
SCRIPT = os.path.join(ROOT, "flow", "clock_power.tcl")

WINDOWS = ("full_load", "idle")
ACTIVITIES = ("vcd", "propagated")
SECTIONS = ("trunk", "stagger", "leaf", "padding")
SCOPE = "power_window/bench/dut"

# Periods in ps, as scripts/power.tcl creates them. The bench runs test_clk
# in the functional windows too, so all three run in the dumps.
CLOCKS = "core_clk %g reg_clk 5000 test_clk 2500" % checklib.core_period_ps()
STAGGER_GATES = r"u_clocks[./]u_(aon|dp|reg)_stagger([0-9])[./]u_cell$"
PADDING_END_PINS = 4

# A dump of another design or scope annotates almost nothing, and the
# release's clock tree database, before repair, 91% of the dump's driver
# pins. Fewer than MIN_ANNOTATED_SHARE fail, as do clock ports off their
# period by more than CLOCK_TOLERANCE and more than MAX_TIMER_ENABLES of the
# gate enables missing from the dump.
MIN_ANNOTATED_SHARE = 0.8
CLOCK_TOLERANCE = 0.1
MAX_TIMER_ENABLES = 0.1

# The tree total and report_power's clock group come from one session and
# must agree to GROUP_TOLERANCE. The two activity sources must agree to
# MODE_TOLERANCE where the dump names TREE_NAMED_SHARE of the tree outputs.
GROUP_TOLERANCE = 0.01
MODE_TOLERANCE = 0.05
TREE_NAMED_SHARE = 0.9

ENABLE_SOURCES = ("port", "driver", "net", "tie", "timer")
GROUP_ROWS = ("total", "sequential", "combinational", "clock", "macro", "pad")

CELL_FIELDS = ("name", "master", "kind", "section", "clock", "tree", "group", "padding", "leaf_gate",
               "input_net", "input_cap", "fanout", "wire_cap", "pin_cap", "sink_pins", "sink_cap",
               "internal", "switching", "leakage", "density", "duty", "origin", "target", "is_clock", "enable")
SINK_FIELDS = ("pin", "master", "kind", "clock", "section", "tree", "group", "leaf_gate", "net",
               "pin_cap", "internal", "density")
NUMBERS = {"input_cap", "wire_cap", "pin_cap", "sink_cap", "internal", "switching", "leakage",
           "density", "duty", "target"}
COUNTS = {"padding", "fanout", "sink_pins", "is_clock"}


# ----------------------------------------------------------------------------
# Activity of the dump's nets
# ----------------------------------------------------------------------------
# Toggles between 0 and 1 and the time spent at 1, over the dump from its
# first to its last time stamp, for every one-bit net under the scope and
# the driver pin written next to it (a name with a slash).
def dump_activity(path, scope):
    dump = vcd.Dump(path)
    prefix = scope.strip("/") + "/"
    codes = {}
    driver_pins = 0
    for name, code in dump.names.items():
        if not name.startswith(prefix) or dump.variables.get(code) != 1:
            continue
        local = name[len(prefix):]
        if "/" in local:
            driver_pins += 1
        codes.setdefault(code, []).append(local.replace("\\", ""))
    if not codes:
        raise checklib.CheckFailure("activity file %s has no signals under scope %s" % (path, scope))

    toggles = collections.Counter()
    high = collections.Counter()
    value = {}
    since = {}
    first = None
    time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            head = line[:1]
            if head == "#":
                time = int(line[1:]) * dump.timescale_ps
                if first is None:
                    first = time
                continue
            if head not in ("0", "1", "x", "z", "X", "Z"):
                continue
            if first is None:
                first = time
            code = line[1:].strip()
            if code not in codes:
                continue
            level = head.lower()
            old = value.get(code)
            if old == "1":
                high[code] += time - since[code]
            if old in ("0", "1") and level in ("0", "1") and level != old:
                toggles[code] += 1
            value[code] = level
            since[code] = time
    end = time
    first = first or 0
    if end <= first:
        raise checklib.CheckFailure("activity file %s spans no time" % path)
    for code, level in value.items():
        if level == "1":
            high[code] += end - since[code]
    duration_ps = end - first

    nets = {}
    for code, names in codes.items():
        density = toggles[code] / (duration_ps * 1e-12)
        duty = high[code] / duration_ps
        for name in names:
            nets[name] = (density, duty)

    return nets, driver_pins, duration_ps


# Every clock must toggle in the dump at its own period
def check_clocks(path, nets, clocks, scope):
    for name, period in clocks:
        if name not in nets:
            raise checklib.CheckFailure("activity file %s does not match: no clock %s under scope %s"
                                        % (path, name, scope))
        expected = 2.0 / (period * 1e-12)
        if abs(nets[name][0] - expected) > CLOCK_TOLERANCE * expected:
            raise checklib.CheckFailure("activity file %s does not match: %s toggles at %.4g per s, %.4g expected"
                                        % (path, name, nets[name][0], expected))


def write_net_table(nets, path):
    with open(path, "w") as handle:
        for name in sorted(nets):
            density, duty = nets[name]
            handle.write("%s\t%.6e\t%.6f\n" % (name, density, duty))


# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------
def parse_session(path):
    result = {"session": {}, "groups": {}, "ports": [], "cells": [], "sinks": [], "counts": {}, "missing": []}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if kind == "session":
                result["session"][words[1]] = words[2]
            elif kind == "groups":
                values = [float(word) for word in words[2:]]
                if len(values) != 4 * len(GROUP_ROWS):
                    raise checklib.CheckFailure("unparsed group line in %s" % path)
                result["groups"][words[1]] = {row: values[4 * index:4 * index + 4]
                                              for index, row in enumerate(GROUP_ROWS)}
            elif kind == "port":
                result["ports"].append({"clock": words[1], "net": words[2],
                                        "wire_cap": float(words[3]), "pin_cap": float(words[4])})
            elif kind == "cell":
                result["cells"].append(typed(CELL_FIELDS, words[1:], path))
            elif kind == "sink":
                result["sinks"].append(typed(SINK_FIELDS, words[1:], path))
            elif kind == "count":
                result["counts"][words[1]] = int(words[2])
            elif kind == "missing":
                result["missing"].append(words[1])
            else:
                raise checklib.CheckFailure("unparsed line in %s: %s" % (path, line.strip()))
    if "propagated" not in result["groups"] or not result["cells"]:
        raise checklib.CheckFailure("session output %s is incomplete" % path)
    return result


def typed(fields, words, path):
    if len(words) != len(fields):
        raise checklib.CheckFailure("unparsed line in %s: %s" % (path, "\t".join(words)))
    entry = dict(zip(fields, words))
    for key in fields:
        if key in NUMBERS:
            entry[key] = float(entry[key])
        elif key in COUNTS:
            entry[key] = int(entry[key])
    return entry


def session_error(log_path):
    with open(log_path) as handle:
        for line in handle:
            if "[ERROR" in line or line.startswith("Error"):
                return line.strip()
    return "no error message"


def run_session(arguments, window, activity, vcd_path, nets_path, threads):
    work = os.path.abspath(arguments.out)
    out_path = os.path.join(work, "%s_%s.tsv" % (window, activity))
    log_path = os.path.join(work, "%s_%s.log" % (window, activity))
    if arguments.spef:
        parasitics = "spef"
    else:
        parasitics = arguments.estimate
    environment = dict(os.environ,
                       PLATFORM_DIR=arguments.platform,
                       CLOCK_POWER_THREADS=str(threads),
                       CLOCK_POWER_ACTIVITY=activity,
                       CLOCK_POWER_ODB=os.path.abspath(arguments.odb) if arguments.odb else "",
                       CLOCK_POWER_DEF=os.path.abspath(arguments.def_file) if arguments.def_file else "",
                       CLOCK_POWER_PARASITICS=parasitics,
                       CLOCK_POWER_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                       CLOCK_POWER_CLOCKS=arguments.clocks,
                       CLOCK_POWER_STAGGER_GATES=arguments.stagger_gates,
                       CLOCK_POWER_PADDING_END_PINS=str(PADDING_END_PINS),
                       CLOCK_POWER_SCOPE=arguments.scope,
                       CLOCK_POWER_VCD=os.path.abspath(vcd_path),
                       CLOCK_POWER_NETS=nets_path,
                       CLOCK_POWER_OUT=out_path)
    if os.path.exists(out_path):
        os.remove(out_path)
    command = shlex.split(arguments.router) + ["-exit", SCRIPT]
    code = checklib.run_command(command, log_path, arguments.timeout, cwd=work, env=environment)
    if code != 0:
        raise checklib.CheckFailure("%s %s session exit %d: %s, see %s"
                                    % (window, activity, code, session_error(log_path), log_path))
    with open(log_path) as handle:
        annotated = [int(match.group(1)) for match in re.finditer(r"^Annotated (\d+) pin activities", handle.read(), re.M)]
    if not annotated:
        raise checklib.CheckFailure("no annotation count in %s" % log_path)
    result = parse_session(checklib.need_file(out_path, "session output"))
    result["annotated"] = annotated[0]
    return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def power_of(cells):
    sums = [0.0, 0.0, 0.0]
    for cell in cells:
        sums[0] += cell["internal"]
        sums[1] += cell["switching"]
        sums[2] += cell["leakage"]
    return sums + [sum(sums)]


def section_of(cell):
    return "padding" if cell["padding"] else cell["section"]


def is_tree_buffer(cell):
    return cell["kind"] in ("buffer", "inverter")


def mw(watts):
    return "%.3f" % (1000.0 * watts)


def percent(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("-" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                           for index, (cell, width) in enumerate(zip(header, widths))))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    lines.append("")
    return lines


def cell_role(cell, port_nets, bank_gates):
    if is_tree_buffer(cell):
        if cell["input_net"] in port_nets:
            return "port buffer"
        return "padding buffer" if cell["padding"] else "%s buffer" % cell["section"]
    if cell["kind"] == "leaf" and cell["name"] in bank_gates:
        return "bank gate"
    return {"mux": "clock mux", "stagger": "stagger gate", "leaf": "leaf gate"}[cell["kind"]]


ROLES = ("port buffer", "clock mux", "trunk buffer", "stagger gate", "stagger buffer",
         "leaf gate", "bank gate", "leaf buffer", "padding buffer")


def tabulate(arguments, sessions, windows, report):
    base = sessions[("full_load", "vcd")]
    cells = base["cells"]
    names = sorted(cell["name"] for cell in cells)
    for key, session in sessions.items():
        if sorted(cell["name"] for cell in session["cells"]) != names or len(session["sinks"]) != len(base["sinks"]):
            raise checklib.CheckFailure("%s %s session traced another tree" % key)

    for section in SECTIONS:
        if not any(section_of(cell) == section for cell in cells):
            raise checklib.CheckFailure("section %s is empty" % section)
    if not any(sink["kind"] in ("flop", "latch") for sink in base["sinks"]):
        raise checklib.CheckFailure("no flop or latch sinks traced")

    port_nets = {port["net"] for port in base["ports"]}
    bank_gates = {sink["leaf_gate"] for sink in base["sinks"] if sink["kind"] == "macro"}
    clocks = arguments.clocks.split()[0::2]
    misses = []
    lines = []

    # Inputs
    session = base["session"]
    parasitics = {"spef": "extracted, %s" % arguments.spef,
                  "placement": "estimated from placement (estimate_parasitics -placement), no SPEF",
                  "global_routing": "estimated from global routes (estimate_parasitics -global_routing), no SPEF"}
    lines += ["Clock network power at the typical corner (TT), generated by scripts/clock_power.py",
              "with flow/clock_power.tcl run by the router", ""]
    lines += ["Database    %s" % session["database"],
              "Label       %s" % arguments.label,
              "Parasitics  %s" % parasitics[session["parasitics"]],
              "Instances   %s" % session["instances"],
              "Clocks      %s (ps), every one running" % arguments.clocks]
    for window in WINDOWS:
        lines.append("Window      %s: %s, %.1f ns" % (window, windows[window]["path"], windows[window]["duration_ps"] / 1000.0))
    lines += ["",
              "Network power is the internal, switching and leakage power of every tree cell: the",
              "buffers, inverters, clock muxes and clock gates reached from the clock ports through",
              "clock pins. A cell's switching power is that of its output net, wire and every load",
              "pin, the sinks' clock pins included. Sink internal is the internal power of the clock",
              "pins of flops and latches, with every other pin of the sink at density 0 and its own",
              "duty. The macros' clock pins carry their access energy and are listed apart, in",
              "report_power's Macro group. The port nets are driven from outside and are in neither.",
              "",
              "The trunk runs from the ports to the stagger gates' clock pins (port buffers, clock",
              "muxes and buffers). The stagger section holds the stagger gates and the",
              "buffers from them to the leaf gates' clock pins, with the sinks hung there directly.",
              "The leaf section holds the leaf gates, bank gates among them, and the buffers from",
              "them to the sinks. A padding buffer drives one pin, into a cone of buffers that ends",
              "on at most %d clock pins and holds at least as many buffers as end pins. Padding" % PADDING_END_PINS,
              "buffers are taken out of their section.",
              "",
              "The vcd columns take the timer's activity from the dump, the propagated columns the",
              "tree's activity propagated from the clock ports and the enables' duties in the dump.",
              "Power is in mW.", ""]

    # Sections by window and activity
    rows = []
    totals = collections.defaultdict(float)
    sink_totals = collections.defaultdict(float)
    for section in SECTIONS:
        members = [cell for cell in cells if section_of(cell) == section]
        row = [section, len(members)]
        for window in WINDOWS:
            for activity in ACTIVITIES:
                chosen = [cell for cell in sessions[(window, activity)]["cells"] if section_of(cell) == section]
                power = power_of(chosen)
                totals[(window, activity)] += power[3]
                if activity == "vcd":
                    row += [mw(power[0]), mw(power[1]), mw(power[2])]
                row.append(mw(power[3]))
        rows.append(row)
    row = ["network", len(cells)]
    for window in WINDOWS:
        for activity in ACTIVITIES:
            power = power_of(sessions[(window, activity)]["cells"])
            if activity == "vcd":
                row += [mw(power[0]), mw(power[1]), mw(power[2])]
            row.append(mw(power[3]))
    rows.append(row)
    for kind in (("flop", "latch"), ("macro",)):
        row = ["sink internal" if kind[0] == "flop" else "macro clock pins",
               sum(1 for sink in base["sinks"] if sink["kind"] in kind)]
        for window in WINDOWS:
            for activity in ACTIVITIES:
                value = sum(sink["internal"] for sink in sessions[(window, activity)]["sinks"] if sink["kind"] in kind)
                if kind[0] == "flop":
                    sink_totals[(window, activity)] = value
                if activity == "vcd":
                    row += ["", "", ""]
                row.append(mw(value))
        rows.append(row)
    header = ["section", "cells"]
    for window in WINDOWS:
        header += ["%s int" % window, "sw", "leak", "vcd", "propagated"]
    lines += table("1. Power by section", header, rows)

    # Roles of the tree cells, full-load window
    rows = []
    for role in ROLES:
        members = [cell for cell in sessions[("full_load", "vcd")]["cells"] if cell_role(cell, port_nets, bank_gates) == role]
        if not members:
            continue
        full = power_of(members)
        idle = power_of([cell for cell in sessions[("idle", "vcd")]["cells"] if cell_role(cell, port_nets, bank_gates) == role])
        rows.append([role, len(members), mw(full[0]), mw(full[1]), mw(full[2]), mw(full[3]),
                     percent(full[3], totals[("full_load", "vcd")]), mw(idle[3])])
    lines += table("2. Power by cell role, vcd activity",
                   ["role", "cells", "full int", "sw", "leak", "total", "share", "idle total"], rows)

    # Leaf gates by the enable behind them
    gates = [cell for cell in cells if cell["kind"] == "leaf" and cell["name"] not in bank_gates]
    sinks_of = collections.Counter(sink["leaf_gate"] for sink in base["sinks"])
    by_enable = collections.defaultdict(list)
    for cell in gates:
        by_enable[cell["enable"]].append(cell)
    rows = []
    if gates:
        counts = [len(members) for members in by_enable.values()]
        sizes = [sinks_of[cell["name"]] for cell in gates]
        opened = [cell["density"] for cell in sessions[("full_load", "vcd")]["cells"]
                  if cell["kind"] == "leaf" and cell["name"] not in bank_gates]
        rows.append([len(gates), len(by_enable), "%.1f" % (len(gates) / len(by_enable)), max(counts),
                     "%.1f" % (sum(sizes) / len(gates)), max(sizes), sum(1 for density in opened if density == 0)])
    lines += table("3. Leaf gates (bank gates aside) by the enable behind them, through buffers and inverters",
                   ["leaf gates", "enables", "gates per enable", "most", "sinks per gate", "most",
                    "closed in the full load"], rows)

    # Sinks by the section of the net that clocks them
    rows = []
    for section in ("trunk", "stagger", "leaf"):
        for kinds in (("flop", "latch"), ("macro",)):
            members = [sink for sink in base["sinks"] if sink["section"] == section and sink["kind"] in kinds]
            if not members:
                continue
            row = [section, "/".join(kinds), len(members), "%.1f" % sum(sink["pin_cap"] for sink in members)]
            for window in WINDOWS:
                for activity in ACTIVITIES:
                    row.append(mw(sum(sink["internal"] for sink in sessions[(window, activity)]["sinks"]
                                      if sink["section"] == section and sink["kind"] in kinds)))
            rows.append(row)
    header = ["section", "sinks", "count", "pin fF"]
    for window in WINDOWS:
        header += ["%s vcd" % window, "propagated"]
    lines += table("4. Sink clock pins by the section that clocks them, internal power", header, rows)

    # Clocks
    rows = []
    for clock in clocks:
        row = [clock, sum(1 for cell in cells if cell["clock"] == clock),
               sum(1 for sink in base["sinks"] if sink["clock"] == clock)]
        for window in WINDOWS:
            for activity in ACTIVITIES:
                chosen = [cell for cell in sessions[(window, activity)]["cells"] if cell["clock"] == clock]
                row.append(mw(power_of(chosen)[3]))
            row.append(mw(sum(sink["internal"] for sink in sessions[(window, "vcd")]["sinks"]
                              if sink["clock"] == clock and sink["kind"] != "macro")))
        rows.append(row)
    header = ["clock", "cells", "sinks"]
    for window in WINDOWS:
        header += ["%s vcd" % window, "propagated", "sink int"]
    lines += table("5. Network power by clock (the first clock to reach a net owns it)", header, rows)

    # Stagger groups
    rows = []
    keys = sorted({(cell["tree"], cell["group"]) for cell in cells if cell["group"] != "-"})
    for tree, group in keys:
        members = [cell for cell in cells if (cell["tree"], cell["group"]) == (tree, group)]
        row = ["%s %s" % (tree, group), len(members),
               sum(1 for sink in base["sinks"] if (sink["tree"], sink["group"]) == (tree, group))]
        for window in WINDOWS:
            for activity in ACTIVITIES:
                chosen = [cell for cell in sessions[(window, activity)]["cells"] if (cell["tree"], cell["group"]) == (tree, group)]
                row.append(mw(power_of(chosen)[3]))
            row.append(mw(sum(sink["internal"] for sink in sessions[(window, "vcd")]["sinks"]
                              if (sink["tree"], sink["group"]) == (tree, group) and sink["kind"] != "macro")))
        rows.append(row)
    for group in sorted({key[1] for key in keys}):
        members = [cell for cell in cells if cell["group"] == group]
        row = ["group %s" % group, len(members), sum(1 for sink in base["sinks"] if sink["group"] == group)]
        for window in WINDOWS:
            for activity in ACTIVITIES:
                chosen = [cell for cell in sessions[(window, activity)]["cells"] if cell["group"] == group]
                row.append(mw(power_of(chosen)[3]))
            row.append(mw(sum(sink["internal"] for sink in sessions[(window, "vcd")]["sinks"]
                              if sink["group"] == group and sink["kind"] != "macro")))
        rows.append(row)
    lines += table("6. Power below each stagger gate (stagger, leaf and padding cells of the group)",
                   ["gate", "cells", "sinks"] + header[3:], rows)

    # Buffers and capacitance
    rows = []
    for section in SECTIONS:
        members = [cell for cell in cells if section_of(cell) == section]
        buffers = [cell for cell in members if is_tree_buffer(cell)]
        wire = sum(cell["wire_cap"] for cell in members)
        pins = sum(cell["pin_cap"] for cell in members)
        sink = sum(cell["sink_cap"] for cell in members)
        rows.append([section, len(buffers), "%.1f" % sum(cell["input_cap"] for cell in buffers),
                     sum(cell["sink_pins"] for cell in members), "%.1f" % wire, "%.1f" % (pins - sink),
                     "%.1f" % sink, "%.1f" % (wire + pins), percent(wire, wire + pins)])
    buffers = [cell for cell in cells if is_tree_buffer(cell)]
    wire = sum(cell["wire_cap"] for cell in cells)
    pins = sum(cell["pin_cap"] for cell in cells)
    sink = sum(cell["sink_cap"] for cell in cells)
    rows.append(["network", len(buffers), "%.1f" % sum(cell["input_cap"] for cell in buffers),
                 sum(cell["sink_pins"] for cell in cells), "%.1f" % wire, "%.1f" % (pins - sink), "%.1f" % sink,
                 "%.1f" % (wire + pins), percent(wire, wire + pins)])
    lines += table("7. Buffers and load capacitance of the nets each section drives (fF)",
                   ["section", "buffers", "buffer input", "sink pins", "wire", "tree cell pins", "sink pin cap",
                    "total", "wire share"], rows)

    rows = []
    masters = collections.Counter((section_of(cell), cell["master"]) for cell in buffers)
    for (section, master), count in sorted(masters.items(), key=lambda item: (SECTIONS.index(item[0][0]), item[0][1])):
        members = [cell for cell in buffers if (section_of(cell), cell["master"]) == (section, master)]
        rows.append([section, master, count, "%.2f" % (sum(cell["input_cap"] for cell in members) / count),
                     "%.1f" % (sum(cell["fanout"] for cell in members) / count)])
    lines += table("8. Tree buffers by section and cell", ["section", "cell", "count", "input fF", "mean fanout"], rows)

    rows = []
    for section in ("trunk", "stagger", "leaf"):
        members = [cell for cell in cells if cell["padding"] and cell["section"] == section]
        for clock in clocks:
            chosen = [cell for cell in members if cell["clock"] == clock]
            if not chosen:
                continue
            full = power_of([cell for cell in sessions[("full_load", "vcd")]["cells"]
                             if cell["padding"] and cell["section"] == section and cell["clock"] == clock])
            rows.append([section, clock, len(chosen), "%.1f" % sum(cell["input_cap"] for cell in chosen), mw(full[3])])
    lines += table("9. Padding buffers by position (full-load window, vcd)",
                   ["position", "clock", "buffers", "input fF", "power"], rows)

    # Agreement and annotation
    rows = []
    for window in WINDOWS:
        vcd_session = sessions[(window, "vcd")]
        group = vcd_session["groups"]["propagated"]["clock"][3]
        ideal = vcd_session["groups"]["ideal"]["clock"][3]
        network = totals[(window, "vcd")]
        propagated = totals[(window, "propagated")]
        rows.append([window, mw(network), mw(group), percent(network - group, group), mw(ideal),
                     mw(propagated), percent(propagated - network, network)])
        if abs(network - group) > GROUP_TOLERANCE * group:
            outside = sum(1 for cell in vcd_session["cells"] if not cell["is_clock"])
            misses.append("%s: network %.3f mW and report_power's clock group %.3f mW differ (%d tree cells outside the timer's clock network)"
                          % (window, 1000 * network, 1000 * group, outside))
    lines += table("10. Network total against report_power's clock group, same session",
                   ["window", "network", "clock group", "difference", "ideal clocks", "propagated", "difference"], rows)

    rows = []
    for window in WINDOWS:
        vcd_session = sessions[(window, "vcd")]
        origins = collections.Counter(cell["origin"] for cell in vcd_session["cells"])
        named = origins.get("vcd", 0)
        propagated = sessions[(window, "propagated")]
        enables = propagated["counts"]
        taken = sum(1 for cell in propagated["cells"]
                    if cell["target"] >= 0 and abs(cell["density"] - cell["target"]) <= 0.01 * max(cell["target"], 1.0))
        rows.append([window, "%d of %d" % (vcd_session["annotated"], windows[window]["driver_pins"]),
                     "%d of %d" % (named, len(cells)), len(cells) - named]
                    + [enables.get("enables_" + source, 0) for source in ENABLE_SOURCES]
                    + ["%d of %d" % (taken, len(cells))])
        share = named / len(cells)
        difference = abs(totals[(window, "propagated")] - totals[(window, "vcd")]) / totals[(window, "vcd")]
        if share >= TREE_NAMED_SHARE and difference > MODE_TOLERANCE:
            misses.append("%s: propagated and vcd activity differ by %.1f%% on a tree the dump names"
                          % (window, 100 * difference))
        gate_pins = sum(enables.get("enables_" + source, 0) for source in ENABLE_SOURCES)
        if gate_pins == 0 or enables.get("enables_timer", 0) > MAX_TIMER_ENABLES * gate_pins:
            misses.append("%s: activity file does not match, %d of %d gate enables not in the dump"
                          % (window, enables.get("enables_timer", 0), gate_pins))
        targets = sum(1 for cell in propagated["cells"] if cell["target"] >= 0)
        if taken < targets:
            misses.append("%s: the timer kept its own activity on %d of %d tree outputs" % (window, targets - taken, targets))
        for missing in propagated["missing"]:
            lines.append("enable not in the dump (%s): %s" % (window, missing))
    lines += table("11. Activity annotation (enable and select pins of the gates and muxes by source)",
                   ["window", "pins annotated of dump driver pins", "tree outputs from dump", "without",
                    "port", "driver pin", "net", "tied", "timer", "propagated taken"], rows)

    rows = []
    for port in base["ports"]:
        rows.append([port["clock"], port["net"], "%.2f" % port["wire_cap"], "%.2f" % port["pin_cap"]])
    lines += table("12. Port nets, outside both figures (fF)", ["clock", "net", "wire", "pins"], rows)

    with open(report, "w") as handle:
        handle.write("\n".join(lines))

    return totals, sink_totals, misses


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check_body(arguments):
    def body(report):
        if not arguments.router:
            raise checklib.CheckFailure("no router command given")
        if bool(arguments.odb) == bool(arguments.def_file):
            raise checklib.CheckFailure("give exactly one of --odb and --def")
        checklib.need_file(arguments.odb or arguments.def_file, "database")
        if arguments.spef:
            checklib.need_file(arguments.spef, "SPEF")
        else:
            report.note("no SPEF given: parasitics estimated (%s)" % arguments.estimate)
        checklib.need_file(SCRIPT, "clock power script")
        work = os.path.abspath(arguments.out)
        os.makedirs(work, exist_ok=True)

        words = arguments.clocks.split()
        if not words or len(words) % 2:
            raise checklib.CheckFailure("clocks must be given as name and period pairs: %s" % arguments.clocks)
        clocks = [(words[index], float(words[index + 1])) for index in range(0, len(words), 2)]

        windows = {}
        for window, path in (("full_load", arguments.full_load_vcd), ("idle", arguments.idle_vcd)):
            checklib.need_file(path, "%s activity file" % window)
            nets, driver_pins, duration_ps = dump_activity(path, arguments.scope)
            nets_path = os.path.join(work, "%s_nets.tsv" % window)
            write_net_table(nets, nets_path)
            windows[window] = {"path": path, "nets": nets_path, "driver_pins": driver_pins,
                               "duration_ps": duration_ps, "activity": nets}
            report.figure("%s_window_ns" % window, round(duration_ps / 1000.0, 1))

        jobs = max(1, min(arguments.jobs, 4))
        threads = max(1, arguments.threads // jobs)
        sessions = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {pool.submit(run_session, arguments, window, activity, windows[window]["path"],
                                   windows[window]["nets"], threads): (window, activity)
                       for window in WINDOWS for activity in ACTIVITIES}
            for future in concurrent.futures.as_completed(futures):
                sessions[futures[future]] = future.result()

        # The design's clock ports are checked by the sessions, the dump's after them
        for window in WINDOWS:
            check_clocks(windows[window]["path"], windows[window]["activity"], clocks, arguments.scope)
            annotated = sessions[(window, "vcd")]["annotated"]
            expected = windows[window]["driver_pins"]
            report.figure("%s_annotated_pins" % window, annotated)
            if annotated < MIN_ANNOTATED_SHARE * expected:
                raise checklib.CheckFailure("activity file does not match the design: %d of %d %s pins annotated"
                                            % (annotated, expected, window))

        report_path = os.path.join(work, "clock_power.rpt")
        totals, sink_totals, misses = tabulate(arguments, sessions, windows, report_path)
        for (window, activity), value in sorted(totals.items()):
            report.figure("%s_%s_network_mw" % (window, activity), round(1000 * value, 4))
        for (window, activity), value in sorted(sink_totals.items()):
            report.figure("%s_%s_sink_internal_mw" % (window, activity), round(1000 * value, 4))
        report.note("tables in %s" % report_path)
        for miss in misses:
            report.miss(miss)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef")
    parser.add_argument("--estimate", choices=("placement", "global_routing"), default="placement")
    parser.add_argument("--full-load-vcd", required=True)
    parser.add_argument("--idle-vcd", required=True)
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--clocks", default=CLOCKS)
    parser.add_argument("--stagger-gates", default=STAGGER_GATES)
    parser.add_argument("--label", default="unnamed database")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--router", default=os.environ.get("PNR_EXE", ""))
    parser.add_argument("--out", default="build/clock_power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        checklib.exit_with(0 if selftest(arguments) else 1)
    checklib.exit_with(checklib.run_check("clock_power", check_body(arguments)))


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each run must end with a failure for its own reason: stagger gates that no
# instance matches leave the stagger section empty, an extra clock names a
# port that does not exist, and dumps whose design scope was renamed match
# nothing.
def selftest(arguments):
    work = os.path.abspath(os.path.join(arguments.out, "selftest"))
    os.makedirs(work, exist_ok=True)

    def command(out, **changes):
        words = [sys.executable, os.path.abspath(__file__), "--router", arguments.router,
                 "--platform", arguments.platform, "--scope", arguments.scope, "--label", arguments.label,
                 "--threads", str(arguments.threads), "--jobs", str(arguments.jobs),
                 "--timeout", str(arguments.timeout), "--out", os.path.join(work, out),
                 "--full-load-vcd", changes.get("full_load_vcd", arguments.full_load_vcd),
                 "--idle-vcd", changes.get("idle_vcd", arguments.idle_vcd),
                 "--clocks", changes.get("clocks", arguments.clocks),
                 "--stagger-gates", changes.get("stagger_gates", arguments.stagger_gates)]
        words += ["--odb", arguments.odb] if arguments.odb else ["--def", arguments.def_file]
        words += ["--spef", arguments.spef] if arguments.spef else ["--estimate", arguments.estimate]
        return words

    renamed = {}
    for key, path in (("full_load_vcd", arguments.full_load_vcd), ("idle_vcd", arguments.idle_vcd)):
        target = os.path.join(work, "other_scope_" + os.path.basename(path))
        leaf = arguments.scope.strip("/").split("/")[-1]
        with open(path) as source, open(target, "w") as output:
            for line in source:
                if line.split()[:3] == ["$scope", "module", leaf]:
                    line = "$scope module other_%s $end\n" % leaf
                output.write(line)
                if line.startswith("$enddefinitions"):
                    break
            for line in source:
                output.write(line)
        renamed[key] = target

    cases = [("clock_power_empty_section", command("empty_section", stagger_gates=r"u_clocks[./]u_no_(aon|dp)_stagger([0-9])$"),
              "section stagger is empty"),
             ("clock_power_missing_port", command("missing_port", clocks=arguments.clocks + " no_such_clk 1000"),
              "clock port no_such_clk not found"),
             ("clock_power_other_scope", command("other_scope", **renamed),
              "has no signals under scope")]
    caught = True
    for label, words, reason in cases:
        log_path = os.path.join(work, label + ".log")
        caught = checklib.expect_failure(label, words, log_path, 4 * arguments.timeout, reason) and caught
    return caught


if __name__ == "__main__":
    main()
