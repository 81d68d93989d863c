#!/usr/bin/env python3
# ============================================================================
# scan_def.py
# Scan DEF of the stitched chains and its read-back
# ============================================================================

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
from scan_handoff import CHAINS, GROUPS, TOP, member_name, read_chain_list

DEF_NAME = "%s_scan.def" % TOP
CELL_COLUMNS = ("chain", "position", "kind", "group", "instance", "cell", "input_pin", "output_pin")
SYNC_FIRST_STAGE = re.compile(r"sync_q\[0\]")
LOCKUP_CELL = re.compile(r"^DLLx1_")
ELEMENT_FIELDS = ("IN", "OUT", "BITS")


def chain_name(chain, group):
    return "chain%d_group%d" % (chain, group)


def partition_name(group):
    return "stagger_group%d" % group


def partition_group(name):
    match = re.match(r"^stagger_group(\d+)$", name or "")
    return int(match.group(1)) if match else None


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_cells(path):
    with open(checklib.need_file(path, "chain table")) as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in CELL_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise checklib.CheckFailure("%s lacks the columns %s" % (path, ", ".join(missing)))
        rows = list(reader)
    chains = {}
    for row in rows:
        row["chain"], row["position"], row["group"] = int(row["chain"]), int(row["position"]), int(row["group"])
        chains.setdefault(row["chain"], []).append(row)
    if sorted(chains) != list(range(CHAINS)):
        raise checklib.CheckFailure("%s holds chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for cells in chains.values():
        cells.sort(key=lambda row: row["position"])
    return chains


# The DEF spelling and master of each named instance, from the COMPONENTS
# section of the final DEF
def read_components(path, wanted):
    found = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    header = {}
    with open(checklib.need_file(path, "final DEF")) as handle:
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                match = component.match(line)
                if match and plain(match.group(1)) in wanted:
                    found[plain(match.group(1))] = (match.group(1), match.group(2))
                continue
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            words = line.split()
            if len(words) >= 3 and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
                header[words[0]] = " ".join(words[1:]).rstrip(" ;")
    if not inside:
        raise checklib.CheckFailure("no COMPONENTS section in %s" % path)
    return header, found


def read_group_members(folder):
    members = {}
    for group in range(GROUPS):
        path = os.path.join(folder, member_name(group))
        with open(checklib.need_file(path, "stagger group file")) as handle:
            reader = csv.DictReader(handle)
            if "instance" not in (reader.fieldnames or []):
                raise checklib.CheckFailure("%s has no instance column" % path)
            for row in reader:
                members[row["instance"]] = group
    return members


# ----------------------------------------------------------------------------
# Chains of the DEF, from the chain table
# ----------------------------------------------------------------------------
# Each stitched chain becomes one DEF chain per stagger group, and the lockup
# latches between groups are its START and STOP points, so that no reorder
# moves them. In the last segment a synchronizer first stage is ORDERED
# together with the flop after it, because a chain must not end on it.
def element(row):
    return (row["instance"], row["input_pin"], row["output_pin"])


def segment_lists(flops, last):
    if not last:
        return [("FLOATING", [element(row) for row in flops])]
    floating = []
    ordered = []
    index = 0
    while index < len(flops):
        if not SYNC_FIRST_STAGE.search(flops[index]["instance"]):
            floating.append(element(flops[index]))
            index += 1
            continue
        run = []
        while index < len(flops) and SYNC_FIRST_STAGE.search(flops[index]["instance"]):
            run.append(element(flops[index]))
            index += 1
        if index == len(flops):
            raise checklib.CheckFailure("%s ends its chain on a synchronizer first stage" % run[-1][0])
        run.append(element(flops[index]))
        index += 1
        ordered.append(("ORDERED", run))
    return [("FLOATING", floating)] + ordered


def expected_chains(cells):
    chains = []
    for chain in range(CHAINS):
        rows = cells[chain]
        start = ("PIN", "scan_in[%d]" % chain)
        flops = []
        pieces = []
        for row in rows:
            if row["kind"] == "flop":
                if flops and row["group"] != flops[0]["group"]:
                    raise checklib.CheckFailure("chain %d: %s changes group without a lockup latch"
                                                % (chain, row["instance"]))
                flops.append(row)
                continue
            if row["kind"] != "lockup":
                raise checklib.CheckFailure("chain %d: unknown kind %s" % (chain, row["kind"]))
            if not flops or row["group"] != flops[0]["group"]:
                raise checklib.CheckFailure("chain %d: lockup %s is not on the clock of the group before it"
                                            % (chain, row["instance"]))
            pieces.append((start, (row["instance"], row["input_pin"]), flops))
            start = (row["instance"], row["output_pin"])
            flops = []
        if not flops:
            raise checklib.CheckFailure("chain %d ends on a lockup latch" % chain)
        pieces.append((start, ("PIN", "scan_out[%d]" % chain), flops))

        groups = [piece[2][0]["group"] for piece in pieces]
        if groups != list(range(GROUPS - 1, -1, -1)):
            raise checklib.CheckFailure("chain %d runs through groups %s, expected %d to 0" % (chain, groups, GROUPS - 1))
        for index, (start, stop, flops) in enumerate(pieces):
            group = flops[0]["group"]
            chains.append({
                "name": chain_name(chain, group), "partition": partition_name(group), "maxbits": len(flops),
                "start": start, "stop": stop, "lists": segment_lists(flops, index == len(pieces) - 1),
            })
    return chains


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def write_def(path, chains, header, spelling, sources):
    def name(instance):
        return spelling[instance][0]

    def point(where):
        kind, pin = where
        return "PIN %s" % pin if kind == "PIN" else "%s %s" % (name(kind), pin)

    lines = [
        "# Generated by scripts/scan_def.py from %s." % sources,
        "# One chain per scan chain and stagger group. The lockup latches are the",
        "# START and STOP points between groups and stay in place. A flop may move only",
        "# within the partition of its group, and MAXBITS keeps every chain at its",
        "# stitched length. A synchronizer first stage is ORDERED with the flop after it.",
        "VERSION %s ;" % header["VERSION"],
        "DIVIDERCHAR %s ;" % header["DIVIDERCHAR"],
        "BUSBITCHARS %s ;" % header["BUSBITCHARS"],
        "DESIGN %s ;" % header["DESIGN"],
        "UNITS %s ;" % header["UNITS"],
        "",
        "SCANCHAINS %d ;" % len(chains),
    ]
    for chain in chains:
        lines += ["", "- %s" % chain["name"],
                  "  + PARTITION %s MAXBITS %d" % (chain["partition"], chain["maxbits"]),
                  "  + START %s" % point(chain["start"])]
        for kind, cells in chain["lists"]:
            if not cells:
                continue
            lines.append("  + %s" % kind)
            lines += ["      %s ( IN %s ) ( OUT %s )" % (name(cell), pin_in, pin_out) for cell, pin_in, pin_out in cells]
        lines.append("  + STOP %s ;" % point(chain["stop"]))
    lines += ["", "END SCANCHAINS", "", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def scan_instances(chains):
    names = set()
    for chain in chains:
        for where in (chain["start"], chain["stop"]):
            if where[0] != "PIN":
                names.add(where[0])
        for _, cells in chain["lists"]:
            names.update(cell[0] for cell in cells)
    return names


def write_mode(arguments, report):
    cells = read_cells(arguments.cells)
    chains = expected_chains(cells)
    wanted = scan_instances(chains)
    header, spelling = read_components(arguments.def_file, wanted)
    missing = sorted(wanted - set(spelling))
    if missing:
        raise checklib.CheckFailure("%d chain cells are not in the final DEF, first %s" % (len(missing), missing[0]))
    if header.get("VERSION") != "5.8":
        raise checklib.CheckFailure("the final DEF is version %s, not 5.8" % header.get("VERSION"))
    sources = "%s and the components of %s" % (os.path.basename(arguments.cells), os.path.basename(arguments.def_file))
    write_def(arguments.out, chains, header, spelling, sources)
    report_figures(report, chains)


def report_figures(report, chains):
    flops = sum(len(cells) for chain in chains for _, cells in chain["lists"])
    lockups = sum(1 for chain in chains if chain["stop"][0] != "PIN")
    report.figure("def_chains", len(chains))
    report.figure("partitions", len({chain["partition"] for chain in chains}))
    report.figure("scan_flops", flops)
    report.figure("lockup_latches", lockups)
    report.figure("ordered_lists", sum(1 for chain in chains for kind, _ in chain["lists"] if kind == "ORDERED"))
    report.figure("maxbits_min", min(chain["maxbits"] for chain in chains))
    report.figure("maxbits_max", max(chain["maxbits"] for chain in chains))


# ----------------------------------------------------------------------------
# Reading a SCANCHAINS section
# ----------------------------------------------------------------------------
class Words:
    def __init__(self, words, path):
        self.words = words
        self.index = 0
        self.path = path

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or expected is not None and word != expected:
            raise checklib.CheckFailure("%s: %s where %s was expected in SCANCHAINS"
                                        % (self.path, word, expected or "a word"))
        self.index += 1
        return word


def parse_point(words):
    owner = words.take()
    if owner == "PIN":
        return ("PIN", plain(words.take()))
    pin = words.take() if words.peek() not in ("+", ";") else None
    return (plain(owner), pin)


def parse_pins(words, fields):
    while words.peek() == "(":
        words.take("(")
        key = words.take()
        if key not in ELEMENT_FIELDS:
            raise checklib.CheckFailure("%s: unknown scan pin field %s" % (words.path, key))
        fields[key] = words.take()
        words.take(")")
    return fields


def parse_chain(words):
    chain = {"name": words.take(), "partition": None, "maxbits": None, "start": None, "stop": None,
             "lists": [], "common": {}}
    while words.peek() != ";":
        words.take("+")
        key = words.take()
        if key == "PARTITION":
            chain["partition"] = words.take()
            if words.peek() == "MAXBITS":
                words.take()
                chain["maxbits"] = int(words.take())
        elif key == "COMMONSCANPINS":
            parse_pins(words, chain["common"])
        elif key in ("START", "STOP"):
            chain[key.lower()] = parse_point(words)
        elif key in ("FLOATING", "ORDERED"):
            cells = []
            while words.peek() not in ("+", ";", None):
                name = plain(words.take())
                fields = parse_pins(words, {})
                cells.append((name, fields))
            chain["lists"].append((key, cells))
        else:
            raise checklib.CheckFailure("%s: %s: unknown statement + %s" % (words.path, chain["name"], key))
    words.take(";")

    common = chain.pop("common")
    chain["lists"] = [(kind, [(name, fields.get("IN", common.get("IN")), fields.get("OUT", common.get("OUT")))
                              for name, fields in cells]) for kind, cells in chain["lists"]]
    return chain


def read_scan_def(path):
    text = re.sub(r"#[^\n]*", " ", open(checklib.need_file(path, "scan DEF")).read())
    words = text.split()
    if "SCANCHAINS" not in words:
        raise checklib.CheckFailure("%s has no SCANCHAINS section" % path)
    begin = words.index("SCANCHAINS")
    header = {}
    statement = []
    for word in words[:begin]:
        if word == ";":
            if statement:
                header[statement[0]] = " ".join(statement[1:])
            statement = []
        else:
            statement.append(word)

    cursor = Words(words[begin:], path)
    cursor.take("SCANCHAINS")
    announced = int(cursor.take())
    cursor.take(";")
    chains = []
    while cursor.peek() == "-":
        cursor.take("-")
        chains.append(parse_chain(cursor))
    cursor.take("END")
    cursor.take("SCANCHAINS")
    return header, announced, chains


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def point_text(where):
    return "PIN %s" % where[1] if where[0] == "PIN" else "%s %s" % where


def compare_chain(label, expected, got, with_maxbits):
    misses = []
    name = "%s: %s" % (label, expected["name"])
    if got["partition"] != expected["partition"]:
        misses.append("%s: partition %s, the table gives %s" % (name, got["partition"], expected["partition"]))
    if with_maxbits and got["maxbits"] != expected["maxbits"]:
        misses.append("%s: MAXBITS %s, the table gives %d" % (name, got["maxbits"], expected["maxbits"]))
    for key in ("start", "stop"):
        if got[key] != expected[key]:
            misses.append("%s: %s %s, the table gives %s"
                          % (name, key.upper(), point_text(got[key]) if got[key] else "none", point_text(expected[key])))
    want = [entry for entry in expected["lists"] if entry[1]]
    have = [entry for entry in got["lists"] if entry[1]]
    if [kind for kind, _ in have] != [kind for kind, _ in want]:
        misses.append("%s: lists %s, the table gives %s"
                      % (name, " ".join(kind for kind, _ in have), " ".join(kind for kind, _ in want)))
        return misses
    for index, ((kind, want_cells), (_, have_cells)) in enumerate(zip(want, have)):
        for position, (want_cell, have_cell) in enumerate(zip(want_cells, have_cells)):
            if want_cell != have_cell:
                misses.append("%s: %s %d cell %d is %s (IN %s, OUT %s), the table gives %s (IN %s, OUT %s)"
                              % (name, kind, index, position, *have_cell, *want_cell))
                break
        if len(want_cells) != len(have_cells):
            misses.append("%s: %s %d holds %d cells, the table gives %d"
                          % (name, kind, index, len(have_cells), len(want_cells)))
    return misses


def compare_sets(label, expected, got, with_maxbits):
    misses = []
    names = [chain["name"] for chain in got]
    if len(names) != len(set(names)):
        misses.append("%s: %d chain names appear twice" % (label, len(names) - len(set(names))))
    by_name = {chain["name"]: chain for chain in got}
    wanted = [chain["name"] for chain in expected]
    absent = [name for name in wanted if name not in by_name]
    extra = sorted(set(by_name) - set(wanted))
    if absent:
        misses.append("%s: %d chains missing, first %s" % (label, len(absent), absent[0]))
    if extra:
        misses.append("%s: %d chains not in the table, first %s" % (label, len(extra), extra[0]))
    for chain in expected:
        if chain["name"] in by_name:
            misses += compare_chain(label, chain, by_name[chain["name"]], with_maxbits)
    return misses


# Every cell that the router lists, or names as a START or STOP point, must
# lie in the partition of its own stagger group
def check_partitions(label, got, cells, members):
    misses = []
    group_of = {row["instance"]: row["group"] for rows in cells.values() for row in rows}
    seen = {}
    for chain in got:
        group = partition_group(chain["partition"])
        names = [cell[0] for _, listed in chain["lists"] for cell in listed]
        for name in names:
            seen[name] = seen.get(name, 0) + 1
            if name not in group_of:
                misses.append("%s: %s in %s is not in the chain table" % (label, name, chain["name"]))
            elif group_of[name] != group:
                misses.append("%s: %s of stagger group %d is in partition %s"
                              % (label, name, group_of[name], chain["partition"]))
        if chain["stop"] and chain["stop"][0] != "PIN":
            lockup = chain["stop"][0]
            if group_of.get(lockup) != group:
                misses.append("%s: lockup %s at the STOP of %s is not on the clock of stagger group %s"
                              % (label, lockup, chain["name"], group))
    twice = sorted(name for name, count in seen.items() if count > 1)
    if twice:
        misses.append("%s: %d cells are listed twice, first %s" % (label, len(twice), twice[0]))
    for name, group in group_of.items():
        if members.get(name) != group:
            misses.append("%s of group %d is in the stagger group file of group %s" % (name, group, members.get(name)))
    return misses


def check_chain_list(cells, path):
    misses = []
    listed = read_chain_list(path)
    for chain in range(CHAINS):
        table = [(row["position"], row["group"], row["kind"], row["instance"]) for row in cells[chain]]
        if table != listed[chain]:
            first = next((index for index, (left, right) in enumerate(zip(table, listed[chain])) if left != right),
                         min(len(table), len(listed[chain])))
            misses.append("chain %d: the chain table and %s differ from entry %d" % (chain, os.path.basename(path), first))
    return misses


def read_router_table(path):
    with open(checklib.need_file(path, "router chain table")) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["chain", "partitions", "partition"]:
            raise checklib.CheckFailure("%s has columns %s" % (path, reader.fieldnames))
        return list(reader)


def check_router_table(rows, expected):
    misses = []
    names = [row["chain"] for row in rows]
    wanted = {chain["name"]: chain["partition"] for chain in expected}
    if sorted(names) != sorted(wanted):
        misses.append("odb: %d chains in the database, %d in the table" % (len(names), len(wanted)))
    for row in rows:
        if row["chain"] in wanted and (row["partitions"] != "1" or row["partition"] != wanted[row["chain"]]):
            misses.append("odb: %s has partitions %s, the table gives %s"
                          % (row["chain"], row["partition"] or "none", wanted[row["chain"]]))
    return misses


def check_masters(cells, spelling):
    misses = []
    for rows in cells.values():
        for row in rows:
            name = row["instance"]
            if name not in spelling:
                misses.append("%s is not in the final DEF" % name)
            elif spelling[name][1] != row["cell"]:
                misses.append("%s is a %s in the final DEF, the table gives %s" % (name, spelling[name][1], row["cell"]))
            elif row["kind"] == "lockup" and not LOCKUP_CELL.match(row["cell"]):
                misses.append("lockup %s is a %s, not a DLLx1" % (name, row["cell"]))
    return misses


def compare_mode(arguments, report):
    cells = read_cells(arguments.cells)
    expected = expected_chains(cells)
    misses = check_chain_list(cells, arguments.chains)
    _, spelling = read_components(arguments.def_file, {row["instance"] for rows in cells.values() for row in rows})
    misses += check_masters(cells, spelling)
    members = read_group_members(arguments.groups)

    # The hand-off file as written
    header, announced, written = read_scan_def(arguments.scan_def)
    if header.get("VERSION") != "5.8" or header.get("DESIGN") != TOP:
        misses.append("file: VERSION %s, DESIGN %s" % (header.get("VERSION"), header.get("DESIGN")))
    if announced != len(written):
        misses.append("file: SCANCHAINS announces %d chains and holds %d" % (announced, len(written)))
    misses += compare_sets("file", expected, written, True)

    # The database after the router read the file: chains and partitions from
    # the odb walk, the rest as the router's DEF writer gives it back
    misses += check_router_table(read_router_table(arguments.table), expected)
    _, announced, readback = read_scan_def(arguments.written)
    if announced != len(readback):
        misses.append("router: SCANCHAINS announces %d chains and holds %d" % (announced, len(readback)))
    misses += compare_sets("router", expected, readback, any(chain["maxbits"] is not None for chain in readback))
    misses += check_partitions("router", readback, cells, members)
    if all(chain["maxbits"] is None for chain in readback):
        report.note("the router writes no MAXBITS, so MAXBITS is compared in the file only")

    report_figures(report, expected)
    report.figure("router_chains", len(readback))
    report.figure("router_cells", sum(len(listed) for chain in readback for _, listed in chain["lists"]))
    for miss in misses[:20]:
        report.miss(miss)
    if len(misses) > 20:
        report.miss("%d more" % (len(misses) - 20))


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Spoiled copies of the written file, each valid DEF: cell 10 of chain 0 and
# chain 1 swapped in group 2 (a move that the partition allows), cell 10 of
# chain 0 moved from group 2 into group 1, and a chain count one too high,
# which the router reads with a warning only.
SPOILS = ("swapped", "partition", "count")


def chain_blocks(lines):
    blocks = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"^- (\S+)$", line)
        if match:
            current = match.group(1)
            blocks[current] = []
        elif current is not None:
            if line.startswith("      "):
                blocks[current].append(index)
            if line.rstrip().endswith(";"):
                current = None
    return blocks


def spoil_mode(arguments):
    lines = open(checklib.need_file(arguments.scan_def, "scan DEF")).read().split("\n")
    blocks = chain_blocks(lines)
    first, second, target = chain_name(0, 2), chain_name(1, 2), chain_name(0, 1)
    for name in (first, second, target):
        if len(blocks.get(name, [])) < 11:
            sys.exit("scan_def: %s is missing or shorter than 11 cells in %s" % (name, arguments.scan_def))
    os.makedirs(arguments.work, exist_ok=True)

    swapped = list(lines)
    one, two = blocks[first][10], blocks[second][10]
    swapped[one], swapped[two] = lines[two], lines[one]

    # Group 1 follows group 2 in the file, so the insertion comes first
    moved = list(lines)
    moved.insert(blocks[target][0], lines[blocks[first][10]])
    moved.pop(blocks[first][10])

    count = [re.sub(r"^SCANCHAINS (\d+) ;$", lambda match: "SCANCHAINS %d ;" % (int(match.group(1)) + 1), line)
             for line in lines]
    if count == lines:
        sys.exit("scan_def: no SCANCHAINS line in %s" % arguments.scan_def)

    for name, text in zip(SPOILS, (swapped, moved, count)):
        with open(os.path.join(arguments.work, "%s.def" % name), "w") as handle:
            handle.write("\n".join(text))
    print("spoiled copies in %s: %s" % (arguments.work, ", ".join(SPOILS)))


REASONS = {
    "swapped": "router: %s: FLOATING 0 cell 10 is" % chain_name(0, 2),
    "partition": "of stagger group 2 is in partition %s" % partition_name(1),
}


def selftest_mode(arguments):
    caught = True
    for spoil in REASONS:
        command = [sys.executable, os.path.abspath(__file__), "compare",
                   "--cells", arguments.cells, "--chains", arguments.chains, "--def", arguments.def_file,
                   "--groups", arguments.groups, "--scan-def", os.path.join(arguments.work, "%s.def" % spoil),
                   "--table", os.path.join(arguments.work, "%s_chains.csv" % spoil),
                   "--written", os.path.join(arguments.work, "%s_written.def" % spoil)]
        caught &= checklib.expect_failure("scan_def_%s" % spoil, command,
                                          os.path.join(arguments.work, "%s_compare.log" % spoil), 600, REASONS[spoil])
    checklib.exit_with(0 if caught else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("write", "compare", "spoil", "selftest"))
    parser.add_argument("--cells", help="chain table of the hand-off set")
    parser.add_argument("--chains", help="chain list written by the scan stage")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--groups", help="folder of the stagger group files")
    parser.add_argument("--scan-def", help="scan DEF to compare or spoil")
    parser.add_argument("--table", help="chains and partitions of the router's database")
    parser.add_argument("--written", help="SCANCHAINS written back by the router")
    parser.add_argument("--work", help="folder of the spoiled copies")
    parser.add_argument("--out", help="scan DEF to write")
    arguments = parser.parse_args()

    needed = {"write": ("cells", "def_file", "out"), "spoil": ("scan_def", "work"),
              "compare": ("cells", "chains", "def_file", "groups", "scan_def", "table", "written"),
              "selftest": ("cells", "chains", "def_file", "groups", "work")}[arguments.mode]
    options = {"def_file": "def", "scan_def": "scan-def"}
    absent = [options.get(name, name) for name in needed if not getattr(arguments, name)]
    if absent:
        parser.error("%s needs --%s" % (arguments.mode, ", --".join(absent)))

    if arguments.mode == "spoil":
        spoil_mode(arguments)
    elif arguments.mode == "selftest":
        selftest_mode(arguments)
    elif arguments.mode == "write":
        checklib.exit_with(checklib.run_check("scan_def_write", lambda report: write_mode(arguments, report)))
    else:
        checklib.exit_with(checklib.run_check("scan_def", lambda report: compare_mode(arguments, report)))


if __name__ == "__main__":
    main()
