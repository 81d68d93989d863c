#!/usr/bin/env python3
# ============================================================================
# model_compare.py
# Timing models against the block's port timing
# ============================================================================

import argparse
import bisect
import csv
import fnmatch
import os
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_rows import number, port_order, read_config, read_rows, unread_inputs


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CompareError("unreadable Liberty text at offset %d" % position)
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        word = stream[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else None
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes[word] = " ".join(stream[index + 2:end])
            index = end + 1
        elif following == "(":
            end = stream.index(")", index)
            args = [item for item in stream[index + 2:end] if item != ","]
            if end + 1 < len(stream) and stream[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                index = end + 2 if end + 1 < len(stream) and stream[end + 1] == ";" else end + 1
        else:
            raise CompareError("unexpected word %r in %s" % (word, path))
    if len(stack) != 1:
        raise CompareError("unbalanced groups in %s" % path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CompareError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def numbers(text):
    return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        values = [numbers(row) for row in group.complex.get("values", [[]])[0]]
        if not values or not values[0]:
            raise CompareError("table %s without values" % group.kind)
        self.values = values
        if name == "scalar":
            self.variables, self.indices = [], []
            return
        if name not in templates:
            raise CompareError("unknown table template %s" % name)
        template = templates[name]
        self.variables = [template.attributes["variable_%d" % n] for n in (1, 2) if "variable_%d" % n in template.attributes]
        self.indices = [numbers(template.complex["index_%d" % n][0][0]) for n in range(1, len(self.variables) + 1)]

    def at(self, **point):
        """Value at zero slew of every transition variable and at the given load."""
        row = self.values
        if not self.variables:
            return row[0][0]
        for variable, index in zip(self.variables, self.indices):
            if variable.endswith("transition") and index[0] != 0.0:
                raise CompareError("table index %s starts at %g, not at zero slew" % (variable, index[0]))
        if len(self.variables) == 1:
            if self.variables[0].endswith("transition"):
                return row[0][0]
            return interpolate(self.indices[0], row[0], point["load"])
        first, second = self.variables
        if first.endswith("transition") and second.endswith("transition"):
            return row[0][0]
        if first.endswith("transition") and second == "total_output_net_capacitance":
            return interpolate(self.indices[1], row[0], point["load"])
        raise CompareError("table of %s and %s is not read" % (first, second))


def interpolate(index, values, x):
    if len(index) != len(values):
        raise CompareError("table of %d values on %d points" % (len(values), len(index)))
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# Tables of each compared timing type, for a rising and a falling edge
TABLES = {
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
}
CHECKLESS_TYPES = {"min_pulse_width", "minimum_period"}


def model_arcs(path):
    """Arcs of one model as {(pin, arc, related pin, edge): Table}, its pins' directions and
    capacitances, and its library name."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CompareError("%s holds %d cells" % (path, len(cells)))
    arcs = {}
    pins = {}

    def walk(group):
        for child in group.groups:
            if child.kind == "bus":
                walk(child)
            elif child.kind == "pin":
                read_pin(child)

    def read_pin(pin):
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        pins[name] = (direction, float(pin.attributes.get("capacitance", "0")))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in CHECKLESS_TYPES:
                continue
            if kind not in TABLES:
                raise CompareError("%s: pin %s has a %s arc, which is not compared" % (path, name, kind))
            related = timing.attributes.get("related_pin", name)
            if kind == "rising_edge":
                arc = "early" if "sdf_cond" in timing.attributes else "late"
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                arc = "tree_late" if kind.startswith("max") else "tree_early"
            else:
                arc = "late" if kind == "setup_rising" else "early"
            for edge, table in zip(("rise", "fall"), TABLES[kind]):
                found = timing.find(table)
                if len(found) != 1:
                    raise CompareError("%s: pin %s %s arc has %d %s tables" % (path, name, kind, len(found), table))
                key = (name, arc, related, edge)
                if key in arcs:
                    raise CompareError("%s: pin %s has two %s %s arcs to %s" % (path, name, arc, edge, related))
                arcs[key] = Table(found[0], templates)

    walk(cells[0])
    return arcs, pins, library.args[0]


# ----------------------------------------------------------------------------
# Settings of the block
# ----------------------------------------------------------------------------
# Differences up to 1 ps are taken as equal. The timer prints 0.01 ps, the
# checks agree to that, and the output tables are read between their load
# points, where linear interpolation is off by less than 1 ps on these
# models.
TOLERANCE_PS = 1.0

GROUPS = (
    ("clock", ("core_clk", "reg_clk", "test_clk")),
    ("reset", ("core_rst_n", "reg_rst_n")),
    ("test", ("test_mode", "scan_en")),
    ("scan", ("scan_in*", "scan_out*")),
    ("west", ("edge_in_*",)),
    ("east", ("idmap_out_*", "csr_out_*")),
    ("register", ("reg_*",)),
)
ARC_NAMES = {("input", "late"): "setup", ("input", "early"): "hold",
             ("output", "late"): "out max", ("output", "early"): "out min",
             ("input", "tree_late"): "tree max", ("input", "tree_early"): "tree min"}
MODES = ("func", "mbist", "shift", "capture")
CORNER_ORDER = ("slow", "typical", "fast")


def port_group(port):
    base = port.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    raise CompareError("port %s belongs to no group" % port)


def read_clocks(settings, path):
    """Clock uncertainties of the sign-off configuration."""
    clocks = settings.get("timing", {}).get("clock", [])
    if not clocks:
        raise CompareError("%s sets no clock uncertainty" % path)
    return clocks


def clock_uncertainty(clocks, name, mode, side):
    for entry in clocks:
        if fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", MODES):
            hold, setup = entry["uncertainty_ns"]
            return 1000.0 * (setup if side == "late" else hold)
    raise CompareError("no uncertainty for clock %s in %s" % (name, mode))


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise CompareError("%s has no plain early and late derate" % path)
    return derates


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Causes of a difference, as the report states them
def cause_text(derates):
    return {
        "derate": "The model's clock-to-output and clock tree arcs carry no OCV derate. Its late "
                  "values times %.2f and its early values times %.2f give the block's, so the top "
                  "must derate the block's arcs as it derates its cells." % (derates["late"], derates["early"]),
        "latency": "The block bounds these paths by set_max_delay -ignore_clock_latency, which "
                   "leaves the clock latency out of its value. The model counts that latency, because "
                   "the writer drops a bound with -to and relates a bound from a port to the clock "
                   "pin. The block's worst path with the latency counted gives the model's value.",
        "dropped": "The block times no hold here, because set_false_path -hold goes with the bound "
                   "between the two clocks. The writer leaves out exceptions with -to, so the model "
                   "keeps the hold arc.",
        "tighter": "The model asks more of the top than the block does, which errs on the safe side. "
                   "No cause was found for these rows.",
    }


class Result:
    def __init__(self, mode, corner, port, direction, arc, root, edge, block, model, cause, note=""):
        self.mode, self.corner, self.port, self.direction = mode, corner, port, direction
        self.arc, self.root, self.edge = arc, root, edge
        self.block, self.model, self.cause, self.note = block, model, cause, note
        self.group = port_group(port)
        self.label = ARC_NAMES.get((direction, arc), arc)
        self.remainder = None

    @property
    def difference(self):
        if self.block is None or self.model is None:
            return None
        return self.model - self.block


def classify(row, model, derates, tolerance):
    """Cause of the difference between the block's row and the model's value, or FAIL, and
    what is left of the difference once that cause is taken out."""
    block = number(row["value_ps"])
    counted = number(row["counted_ps"])
    arc = row["arc"]
    bound = row["bound"] == "1"
    if abs(model - block) <= tolerance:
        return "equal", model - block
    if row["direction"] == "output" or arc.startswith("tree"):
        factor = derates["late" if arc in ("late", "tree_late") else "early"]
        reference = counted if bound and counted is not None else block
        if abs(model * factor - reference) <= tolerance:
            return ("latency" if bound else "derate"), model * factor - reference
        late = arc in ("late", "tree_late")
        if (model * factor > reference) == late:
            return "tighter", None
        return "FAIL", None
    if bound and counted is not None and abs(model - counted) <= tolerance:
        return "latency", model - counted
    if model > block:
        return "tighter", None
    return "FAIL", None


def compare(mode, corner, rows, model_path, unread, clocks, derates, tolerance):
    arcs, pins, library = model_arcs(model_path)
    results = []
    seen = set()
    timed_ports = set()
    bound_pairs = set()
    loads = {}
    quiet = {}
    for row in rows:
        port = row["port"]
        if port not in pins:
            raise CompareError("%s: port %s is not a pin of the model %s" % (mode, port, model_path))
        if row["root"] in (None, "none"):
            quiet[port] = row
            continue
        timed_ports.add(port)
        if row["load_ff"]:
            loads[port] = number(row["load_ff"])
        key = (port, row["arc"], row["root"], row["edge"])
        if key in seen:
            raise CompareError("%s %s: two rows for %s" % (mode, corner, " ".join(key)))
        seen.add(key)
        if row["bound"] == "1":
            bound_pairs.add((port, row["root"]))
        block = number(row["value_ps"])
        if block is None:
            results.append(Result(mode, corner, port, row["direction"], row["arc"], row["root"], row["edge"],
                                  None, None, "FAIL", "no timing value"))
            continue
        if key not in arcs:
            results.append(Result(mode, corner, port, row["direction"], row["arc"], row["root"], row["edge"],
                                  block, None, "FAIL", "no arc in the model"))
            continue
        uncertainty = number(row["uncertainty_ps"])
        if row["direction"] == "input" and row["bound"] != "1" and uncertainty is not None:
            expected = clock_uncertainty(clocks, row["capture_clock"], mode, row["arc"])
            if abs(uncertainty - expected) > 0.01:
                results.append(Result(mode, corner, port, row["direction"], row["arc"], row["root"], row["edge"],
                                      block, None, "FAIL", "uncertainty %.3f ps, not %.3f" % (uncertainty, expected)))
                continue
        model = arcs[key].at(load=number(row["load_ff"]))
        cause, remainder = classify(row, model, derates, tolerance)
        note = ""
        if cause == "latency":
            note = "block with latency %.2f" % number(row["counted_ps"])
        results.append(Result(mode, corner, port, row["direction"], row["arc"], row["root"], row["edge"],
                              block, model, cause, note))
        results[-1].remainder = remainder

    # Model arcs that the block does not time
    for key, table in sorted(arcs.items()):
        if key in seen:
            continue
        port, arc, root, edge = key
        direction = pins[port][0]
        model = table.at(load=loads.get(port, pins[port][1]))
        if arc == "early" and (port, root) in bound_pairs:
            results.append(Result(mode, corner, port, direction, arc, root, edge, None, model, "dropped"))
        else:
            results.append(Result(mode, corner, port, direction, arc, root, edge, None, model, "FAIL",
                                  "no timing in the block"))

    # Ports without any timing must be held, unread or a clock of the mode
    roots = {row["root"] for row in rows if row.get("role") == "insertion"}
    for port, row in sorted(quiet.items()):
        if port in timed_ports:
            continue
        if row["case"]:
            reason = "held at %s by case analysis" % row["case"]
        elif port in unread:
            reason = "unread input"
        elif port in roots:
            reason = "clock port"
        else:
            results.append(Result(mode, corner, port, row["direction"], "none", "none", "none", None, None,
                                  "FAIL", "no timing and no reason"))
            continue
        results.append(Result(mode, corner, port, row["direction"], "none", "none", "none", None, None,
                              "untimed", reason))
    missing = set(pins) - set(row["port"] for row in rows)
    for port in sorted(missing):
        results.append(Result(mode, corner, port, pins[port][0], "none", "none", "none", None, None,
                              "FAIL", "port missing from the block's rows"))
    return results, library


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def fmt(value, width=9):
    return ("%*.2f" % (width, value)) if value is not None else "%*s" % (width, "--")


def compose(results, libraries, tolerance, derates):
    lines = ["Timing models against the block's port timing",
             "",
             "Every port of the block is timed on the final database with each mode's constraints",
             "without set_driving_cell and the extracted parasitics, one session per mode and",
             "corner, and compared with the model of that mode (func for func and mbist). Inputs",
             "give the latest (setup) and earliest (hold) arrival after the capture edge at the",
             "clock port that the block accepts, without clock uncertainty. Outputs give the",
             "latest and earliest arrival after the launch edge. Clock ports give the latest and",
             "earliest register clock arrival. Model tables are read at zero slew and at the",
             "block's load. Differences are model less block, in ps, and those above",
             "%.1f ps are flagged." % tolerance,
             ""]
    lines += textwrap.wrap("Models: " + ", ".join("%s %s %s" % item for item in libraries), 88,
                           subsequent_indent="  ")
    lines.append("")
    header = "%-9s %-8s %-6s %-10s %6s %7s %9s %9s %9s  %s" % (
        "group", "mode", "corner", "arc", "rows", "flagged", "block", "model", "diff", "worst cause")
    lines += [header, "-" * len(header)]
    keys = []
    for result in results:
        if result.arc == "none":
            continue
        key = (result.group, result.mode, result.corner, result.label)
        if key not in keys:
            keys.append(key)
    order = {name: index for index, (name, patterns) in enumerate(GROUPS)}
    labels = list(ARC_NAMES.values())
    keys.sort(key=lambda key: (order[key[0]], MODES.index(key[1]), CORNER_ORDER.index(key[2]), labels.index(key[3])))
    for key in keys:
        members = [result for result in results if (result.group, result.mode, result.corner, result.label) == key]
        flagged = [result for result in members if result.cause != "equal"]
        failed = [result for result in members if result.cause == "FAIL"]
        pool = failed or members
        worst = max(pool, key=lambda result: abs(result.difference) if result.difference is not None else 1e9)
        lines.append("%-9s %-8s %-6s %-10s %6d %7d %s %s %s  %s" % (
            key[0], key[1], key[2], key[3], len(members), len(flagged),
            fmt(worst.block), fmt(worst.model), fmt(worst.difference), worst.cause))
    lines += ["",
              "Arcs: setup and hold at the inputs, the latest (out max) and earliest (out min)",
              "arrival at the outputs, and the latest and earliest clock insertion (tree). Each",
              "line gives the row with the largest difference, or the worst failure.",
              ""]

    counts = {}
    for result in results:
        counts.setdefault(result.cause, []).append(result)
    lines.append("Causes of the flagged rows:")
    lines.append("")
    for cause in ("derate", "latency", "dropped", "tighter"):
        members = counts.get(cause, [])
        if not members:
            continue
        spread = [result.difference for result in members if result.difference is not None]
        span = " (%.2f to %.2f ps" % (min(spread), max(spread)) if spread else ""
        left = [abs(result.remainder) for result in members if result.remainder is not None]
        if left:
            span += ", at most %.2f ps once the cause is taken out" % max(left)
        span += ")" if spread else ""
        lines += textwrap.wrap("%s, %d rows%s. %s" % (cause, len(members), span, cause_text(derates)[cause]), 88,
                               subsequent_indent="  ")
        ports = sorted({(result.mode, result.port) for result in members})
        if cause == "tighter":
            for result in sorted(members, key=lambda result: -result.difference):
                lines.append("  %-8s %-5s %-18s %-8s %-4s %s %s %s" % (
                    result.mode, result.corner, result.port, result.label, result.edge,
                    fmt(result.block), fmt(result.model), fmt(result.difference)))
        elif cause != "derate":
            named = sorted({result.port for result in members})
            lines += textwrap.wrap("Ports: " + " ".join(named[:12]) + (" and %d more" % (len(named) - 12)
                                                                         if len(named) > 12 else ""), 88,
                                   initial_indent="  ", subsequent_indent="  ")
        lines.append("")
    untimed = counts.get("untimed", [])
    if untimed:
        ports_by_mode = {}
        for result in untimed:
            ports_by_mode.setdefault((result.note, result.mode), set()).add(result.port)
        modes_by_ports = {}
        for (reason, mode), ports in ports_by_mode.items():
            modes_by_ports.setdefault((reason, tuple(sorted(ports, key=port_order))), []).append(mode)
        lines += ["Ports without arcs and without timing in the block, at every corner compared. A",
                  "port held by case analysis must be held so at the top in that mode.",
                  ""]
        for (reason, ports), modes in sorted(modes_by_ports.items(), key=lambda item: (item[0][0], MODES.index(item[1][0]))):
            modes = sorted(modes, key=MODES.index)
            lines += textwrap.wrap("%s, %s: %s" % (reason, ", ".join(modes), " ".join(ports)), 88,
                                   initial_indent="  ", subsequent_indent="    ")
        lines.append("")
    failed = counts.get("FAIL", [])
    if failed:
        lines.append("Failures (mode, corner, port, arc, clock port, edge, block, model, reason):")
        lines.append("")
        for result in failed[:60]:
            lines.append("  %-8s %-5s %-22s %-10s %-9s %-4s %s %s  %s" % (
                result.mode, result.corner, result.port, result.label, result.root,
                result.edge, fmt(result.block), fmt(result.model),
                result.note or "model looser than the block"))
        if len(failed) > 60:
            lines.append("  and %d more" % (len(failed) - 60))
        lines.append("")
    lines.append("model compare: %s (%d rows, %d flagged, %d failures)" % (
        "FAIL" if failed else "PASS", len(results), sum(1 for result in results if result.cause not in
                                                       ("equal", "untimed")), len(failed)))
    return "\n".join(lines) + "\n", len(failed)


def write_rows(results, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "group", "port", "arc", "clock_port", "edge", "block_ps", "model_ps",
                         "difference_ps", "cause", "note"])
        for result in results:
            writer.writerow([result.mode, result.corner, result.group, result.port, result.label, result.root,
                             result.edge, fmt(result.block, 0).strip(), fmt(result.model, 0).strip(),
                             fmt(result.difference, 0).strip(), result.cause, result.note])


# ----------------------------------------------------------------------------
# Spoiled models for the self-test
# ----------------------------------------------------------------------------
def spoil(source, target, pin, kind, shift):
    """Copy of a model with one arc of one pin shifted by shift ps, or dropped."""
    with open(source) as handle:
        text = handle.read()
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise CompareError("%s has no pin %s" % (source, pin))
    at = text.find("timing_type : %s;" % kind, start)
    timing = text.rfind("timing()", start, at)
    close = text.find("\n      }\n", at)
    if at < 0 or timing < 0 or close < 0 or text.find('pin("', start + 5, at) >= 0:
        raise CompareError("%s: pin %s has no %s arc" % (source, pin, kind))
    close += len("\n      }\n")
    if shift is None:
        text = text[:timing] + text[close:]
    else:
        def shifted(values):
            return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                          lambda match: "%.2f" % (float(match.group(0)) + shift), values.group(0))
        text = text[:timing] + re.sub(r"values\([^)]*\)", shifted, text[timing:close]) + text[close:]
    with open(target, "w") as handle:
        handle.write(text)
    print("model_compare: %s from %s, %s arc of %s %s" % (
        target, source, kind, pin, "dropped" if shift is None else "shifted by %+.1f ps" % shift))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report")
    report.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "ROWS", "MODEL"))
    report.add_argument("--config", required=True, help="sign-off configuration")
    report.add_argument("--constraints", required=True, help="SDC file with the block's derates")
    report.add_argument("--out", required=True)
    report.add_argument("--rows-out", help="every compared row as CSV")
    spoiled = commands.add_parser("spoil")
    spoiled.add_argument("--in", dest="source", required=True)
    spoiled.add_argument("--out", required=True)
    spoiled.add_argument("--pin", required=True)
    spoiled.add_argument("--arc", required=True, help="timing_type of the arc")
    action = spoiled.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift", type=float, help="ps added to every value of the arc")
    action.add_argument("--drop", action="store_true", help="remove the arc")
    args = parser.parse_args()

    try:
        if args.command == "spoil":
            spoil(args.source, args.out, args.pin, args.arc, None if args.drop else args.shift)
            return 0
        settings = read_config(args.config)
        unread, clocks = unread_inputs(settings), read_clocks(settings, args.config)
        derates = read_derates(args.constraints)
        results = []
        libraries = []
        for mode, corner, rows, model in args.case:
            found, library = compare(mode, corner, read_rows(rows), model, unread, clocks, derates, TOLERANCE_PS)
            results += found
            libraries.append((mode, corner, library))
        text, failed = compose(results, libraries, TOLERANCE_PS, derates)
        if args.rows_out:
            write_rows(results, args.rows_out)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError, CompareError) as error:
        print("model_compare: %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
