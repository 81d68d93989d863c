# ============================================================================
# stil.py
# STIL test protocol reader and vector expander
# ============================================================================

import re

import checklib

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<symbol>[{};=])
  | (?P<word>[^\s{};="']+)
""", re.S | re.X)

TIME = re.compile(r"^\s*(\d+(?:\.\d+)?)\s*(ps|ns|us)\s*$")
TIME_UNITS = {"ps": 1, "ns": 1000, "us": 1000000}

DRIVE_EVENTS = {"D": "0", "U": "1", "Z": "z", "N": "x", "P": None}
COMPARE_EVENTS = {"L": "0", "H": "1", "T": "z", "X": None,
                  "l": "0", "h": "1", "t": "z", "x": None}


class StilError(checklib.CheckFailure):
    pass


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
class Statement:
    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def head(self):
        return self.words[0] if self.words else ""


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError("%s:%d: unparsed text %r" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        if kind in ("string", "expression", "symbol", "word"):
            found.append((match.group(kind), line))
        line += match.group(0).count("\n")
        position = match.end()
    return found


def statements(stream, index, path, depth):
    found = []
    words = []
    line = None
    while index < len(stream):
        word, number = stream[index]
        if line is None:
            line = number
        if word == "}":
            if words:
                raise StilError("%s:%d: statement without ';' before '}'" % (path, number))
            if depth == 0:
                raise StilError("%s:%d: '}' without a block" % (path, number))
            return found, index + 1
        if word == ";":
            found.append(Statement(words, None, line))
            words, line = [], None
            index += 1
        elif word == "{":
            block, index = statements(stream, index + 1, path, depth + 1)
            found.append(Statement(words, block, line))
            words, line = [], None
        else:
            words.append(word)
            index += 1
    if depth:
        raise StilError("%s: a block is not closed" % path)
    if words:
        raise StilError("%s:%d: statement without ';' at the end" % (path, line))
    return found, index


def parse_time(word, where):
    match = TIME.match(word.strip("'"))
    if not match:
        raise StilError("%s: time %s is not a number with a unit" % (where, word))
    return round(float(match.group(1)) * TIME_UNITS[match.group(2)])


# WFC data of an assignment, with \rN repeating the word after it
def wfc_data(words, where):
    data = ""
    repeat = None
    for word in words:
        match = re.fullmatch(r"\\r(\d+)", word)
        if match:
            repeat = int(match.group(1))
            continue
        if word.startswith("\\"):
            raise StilError("%s: data format %s is not read" % (where, word))
        data += word * (repeat if repeat is not None else 1)
        repeat = None
    if repeat is not None:
        raise StilError("%s: \\r without data" % where)
    return data


# ----------------------------------------------------------------------------
# Protocol
# ----------------------------------------------------------------------------
class Table:
    def __init__(self, name, period):
        self.name = name
        self.period = period
        self.waveforms = {}

    def events(self, signal, wfc):
        return self.waveforms.get(signal, {}).get(wfc)


class Protocol:
    def __init__(self, path):
        self.path = path
        self.signals = {}
        self.attributes = {}
        self.groups = {}
        self.tables = {}
        self.macros = {}
        self.procedures = {}
        self.chains = {}
        self.header = {}
        self.blocks = []
        text = open(checklib.need_file(path, "STIL file")).read()
        found, _ = statements(tokens(text, path), 0, path, 0)
        if not found or found[0].words != ["STIL", "1.0"] or found[0].block is not None:
            raise StilError("%s does not start with STIL 1.0" % path)
        for statement in found[1:]:
            self.read_block(statement)

    def where(self, statement):
        return "%s:%d" % (self.path, statement.line)

    def read_block(self, statement):
        head = statement.head()
        self.blocks.append(head)
        if statement.block is None:
            raise StilError("%s: %s is not a block" % (self.where(statement), head))
        reader = {
            "Header": self.read_header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
            "Timing": self.read_timing, "ScanStructures": self.read_scan, "MacroDefs": self.read_macros,
            "Procedures": self.read_procedures,
        }.get(head)
        if reader is None:
            raise StilError("%s: block %s is not read" % (self.where(statement), head))
        reader(statement)

    def read_header(self, statement):
        for entry in statement.block:
            if len(entry.words) == 2:
                self.header[entry.words[0]] = unquote(entry.words[1])

    def read_signals(self, statement):
        for entry in statement.block:
            if len(entry.words) != 2 or entry.words[1] not in ("In", "Out", "InOut"):
                raise StilError("%s: unparsed signal" % self.where(entry))
            name = unquote(entry.words[0])
            if name in self.signals:
                raise StilError("%s: signal %s declared twice" % (self.where(entry), name))
            self.signals[name] = entry.words[1]
            self.attributes[name] = {item.head() for item in entry.block or []}

    def resolve(self, reference, where):
        name = unquote(reference)
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        if reference.startswith("'"):
            found = []
            for term in reference.strip("'").split("+"):
                found += self.resolve(term.strip(), where)
            return found
        raise StilError("%s: %s is neither a signal nor a group" % (where, reference))

    def read_groups(self, statement):
        for entry in statement.block:
            if len(entry.words) != 3 or entry.words[1] != "=":
                raise StilError("%s: unparsed signal group" % self.where(entry))
            name = unquote(entry.words[0])
            members = self.resolve(entry.words[2], self.where(entry))
            if len(set(members)) != len(members):
                raise StilError("%s: group %s names a signal twice" % (self.where(entry), name))
            self.groups[name] = members

    def read_timing(self, statement):
        for table in statement.block:
            if table.head() != "WaveformTable" or len(table.words) != 2 or table.block is None:
                raise StilError("%s: unparsed timing entry" % self.where(table))
            name = unquote(table.words[1])
            period = None
            waveforms = None
            for entry in table.block:
                if entry.words[:1] == ["Period"] and len(entry.words) == 2:
                    period = parse_time(entry.words[1], self.where(entry))
                elif entry.words == ["Waveforms"] and entry.block is not None:
                    waveforms = entry.block
                else:
                    raise StilError("%s: unparsed entry of table %s" % (self.where(entry), name))
            if not period or waveforms is None:
                raise StilError("%s: table %s has no period or waveforms" % (self.where(table), name))
            current = Table(name, period)
            for entry in waveforms:
                self.read_waveform(current, entry)
            self.tables[name] = current

    # One reference with its WFC blocks; an event list such as D/U gives one
    # event to each WFC in turn
    def read_waveform(self, table, entry):
        if len(entry.words) != 1 or entry.block is None:
            raise StilError("%s: unparsed waveform" % self.where(entry))
        signals = self.resolve(entry.words[0], self.where(entry))
        for shape in entry.block:
            if len(shape.words) != 1 or shape.block is None:
                raise StilError("%s: unparsed WFC block" % self.where(shape))
            wfcs = shape.words[0]
            events = [[] for _ in wfcs]
            for event in shape.block:
                if len(event.words) != 2:
                    raise StilError("%s: an event needs a time and an event code" % self.where(event))
                time = parse_time(event.words[0], self.where(event))
                if time >= table.period:
                    raise StilError("%s: event at %d ps lies outside the %d ps period"
                                    % (self.where(event), time, table.period))
                codes = event.words[1].split("/")
                if len(codes) not in (1, len(wfcs)):
                    raise StilError("%s: %d event codes for %d WFCs" % (self.where(event), len(codes), len(wfcs)))
                for index in range(len(wfcs)):
                    code = codes[index if len(codes) > 1 else 0]
                    if code not in DRIVE_EVENTS and code not in COMPARE_EVENTS:
                        raise StilError("%s: event code %s is not read" % (self.where(event), code))
                    events[index].append((time, code))
            for signal in signals:
                entries = table.waveforms.setdefault(signal, {})
                for wfc, listed in zip(wfcs, events):
                    if wfc in entries:
                        raise StilError("%s: WFC %s of %s defined twice in %s"
                                        % (self.where(shape), wfc, signal, table.name))
                    entries[wfc] = sorted(listed)

    def read_scan(self, statement):
        for chain in statement.block:
            if chain.head() != "ScanChain" or len(chain.words) != 2 or chain.block is None:
                raise StilError("%s: unparsed scan structure" % self.where(chain))
            current = {"name": unquote(chain.words[1]), "cells": [], "inverted": []}
            for entry in chain.block:
                head = entry.head()
                if head in ("ScanLength", "ScanIn", "ScanOut", "ScanMasterClock", "ScanInversion") \
                        and len(entry.words) == 2:
                    current[head] = unquote(entry.words[1])
                elif head == "ScanCells":
                    invert = False
                    for word in entry.words[1:]:
                        if word == "!":
                            invert = True
                            continue
                        current["cells"].append(unquote(word))
                        current["inverted"].append(invert)
                        invert = False
                else:
                    raise StilError("%s: unparsed entry of %s" % (self.where(entry), current["name"]))
            self.chains[current["name"]] = current

    def read_named(self, statement, target):
        for entry in statement.block:
            if len(entry.words) != 1 or entry.block is None:
                raise StilError("%s: unparsed %s entry" % (self.where(entry), statement.head()))
            target[unquote(entry.words[0])] = entry.block

    def read_macros(self, statement):
        self.read_named(statement, self.macros)

    def read_procedures(self, statement):
        self.read_named(statement, self.procedures)


# ----------------------------------------------------------------------------
# Expansion into timed pin events
# ----------------------------------------------------------------------------
# Events are tuples (time in ps, kind, signal or marker name, value):
#   drive   signal  0, 1, z or x, written only when the driven value changes
#   expect  signal  0, 1 or z
#   load    signal  chain number whose next scan-in bit is driven
#   unload  signal  chain number whose next scan-out bit is compared
#   mark    name    argument, such as a Shift pass or a caller's label
# A # is consumed only in the vector that assigns it. In later vectors the
# signal keeps its pin as it was and is not compared.
EVENT_ORDER = {"mark": 0, "drive": 1, "load": 1, "expect": 2, "unload": 2}


class Expander:
    def __init__(self, protocol, shift_passes):
        self.protocol = protocol
        self.shift_passes = shift_passes
        self.table = None
        self.state = {}
        self.driven = {}
        self.live = set()
        self.time = 0
        self.vectors = 0
        self.events = []
        self.in_shift = False
        self.scan_ports = {}
        for name, chain in protocol.chains.items():
            match = re.fullmatch(r"chain(\d+)", name)
            if not match:
                raise StilError("scan chain %s is not named chainN" % name)
            for key, kind in (("ScanIn", "load"), ("ScanOut", "unload")):
                port = chain.get(key)
                if port not in protocol.signals:
                    raise StilError("%s of %s is not a signal: %s" % (key, name, port))
                if port in self.scan_ports:
                    raise StilError("%s serves two chains" % port)
                self.scan_ports[port] = (kind, int(match.group(1)))

    def mark(self, name, value=0):
        self.events.append((self.time, "mark", name, value))

    def run(self, block, where):
        for statement in block:
            self.statement(statement, where)

    def call(self, name, kind):
        found = (self.protocol.macros if kind == "macro" else self.protocol.procedures).get(name)
        if found is None:
            raise StilError("%s %s is not defined" % (kind, name))
        self.run(found, name)

    def assign(self, statement, where, vector):
        assigned = []
        for entry in statement.block or []:
            if len(entry.words) < 3 or entry.words[1] != "=":
                raise StilError("%s: unparsed assignment in %s" % (where, statement.head()))
            signals = self.protocol.resolve(entry.words[0], where)
            data = wfc_data(entry.words[2:], where)
            if len(data) != len(signals):
                raise StilError("%s: %d WFCs for the %d signals of %s"
                                % (where, len(data), len(signals), entry.words[0]))
            for signal, wfc in zip(signals, data):
                if wfc == "#" and not (self.in_shift and vector):
                    raise StilError("%s: scan data for %s outside a Shift vector" % (where, signal))
                assigned.append((signal, wfc))
        fresh = set()
        for signal, wfc in assigned:
            self.state[signal] = wfc
            self.live.add(signal)
            if wfc == "#":
                fresh.add(signal)
        return fresh

    def statement(self, statement, where):
        head = statement.head()
        if head == "W" and len(statement.words) == 2:
            name = unquote(statement.words[1])
            if name not in self.protocol.tables:
                raise StilError("%s: waveform table %s is not defined" % (where, name))
            self.table = self.protocol.tables[name]
            self.live = set(self.state)
        elif head in ("C", "F") and statement.block is not None:
            self.assign(statement, where, False)
        elif head == "V" and statement.block is not None:
            self.vector(self.assign(statement, where, True), where)
        elif head == "Loop" and len(statement.words) == 2 and statement.block is not None:
            if not statement.words[1].isdigit():
                raise StilError("%s: loop count %s is not a number" % (where, statement.words[1]))
            for _ in range(int(statement.words[1])):
                self.run(statement.block, where)
        elif head == "Shift" and len(statement.words) == 1 and statement.block is not None:
            if self.in_shift:
                raise StilError("%s: Shift inside Shift" % where)
            self.in_shift = True
            for index in range(self.shift_passes):
                self.mark("shift", index)
                self.run(statement.block, where)
            self.in_shift = False
        elif head in ("Macro", "Call") and len(statement.words) == 2 and statement.block is None:
            self.call(unquote(statement.words[1]), "macro" if head == "Macro" else "procedure")
        else:
            raise StilError("%s: statement %s is not read" % (where, " ".join(statement.words)))

    # A signal leaves the live set once its waveform is one drive that has
    # already been applied, so that a vector visits only what can change
    def vector(self, fresh, where):
        if self.table is None:
            raise StilError("%s: vector before any W statement" % where)
        found = []
        for signal in sorted(self.live):
            wfc = self.state[signal]
            if wfc == "#":
                if signal in fresh:
                    found += self.scan_event(signal, where)
                else:
                    self.live.discard(signal)
                continue
            events = self.table.events(signal, wfc)
            if events is None:
                raise StilError("%s: WFC %s of %s has no waveform in %s" % (where, wfc, signal, self.table.name))
            drives = [(time, DRIVE_EVENTS[code]) for time, code in events
                      if code in DRIVE_EVENTS and DRIVE_EVENTS[code] is not None]
            compares = [(time, COMPARE_EVENTS[code]) for time, code in events
                        if code in COMPARE_EVENTS and COMPARE_EVENTS[code] is not None]
            for time, value in drives:
                if self.driven.get(signal) != value:
                    found.append((self.time + time, "drive", signal, value))
                    self.driven[signal] = value
            for time, value in compares:
                found.append((self.time + time, "expect", signal, value))
            if len(drives) <= 1 and not compares:
                self.live.discard(signal)
        found.sort(key=lambda event: (event[0], EVENT_ORDER[event[1]]))
        self.events += found
        self.time += self.table.period
        self.vectors += 1

    # The scan bit takes the time of the signal's own 0 and 1 (or L and H)
    # waveforms, which must agree
    def scan_event(self, signal, where):
        if signal not in self.scan_ports:
            raise StilError("%s: scan data on %s, which no chain names" % (where, signal))
        kind, chain = self.scan_ports[signal]
        shapes = ("0", "1") if kind == "load" else ("L", "H")
        times = set()
        for wfc in shapes:
            events = self.table.events(signal, wfc)
            wanted = [time for time, code in events or []
                      if (code in DRIVE_EVENTS if kind == "load" else COMPARE_EVENTS.get(code) is not None)]
            if len(wanted) != 1:
                raise StilError("%s: WFC %s of %s in %s is not one %s event"
                                % (where, wfc, signal, self.table.name, "drive" if kind == "load" else "compare"))
            times.add(wanted[0])
        if len(times) != 1:
            raise StilError("%s: WFCs %s of %s differ in time" % (where, "".join(shapes), signal))
        if kind == "load":
            self.driven[signal] = None
        return [(self.time + times.pop(), kind, signal, chain)]


def longest_chain(protocol):
    lengths = [int(chain.get("ScanLength", "0")) for chain in protocol.chains.values()]
    if not lengths or min(lengths) <= 0:
        raise StilError("%s: no scan chain with a ScanLength" % protocol.path)
    return max(lengths)


# Test setup, then a load and a capture for each pattern, then the last
# unload, with a marker at the start and end of each step
def expand_run(protocol, patterns):
    if patterns < 1:
        raise StilError("a run needs at least one pattern")
    expander = Expander(protocol, longest_chain(protocol))
    expander.mark("setup")
    expander.call("test_setup", "macro")
    for pattern in range(patterns + 1):
        expander.mark("load_unload", pattern % patterns)
        expander.call("load_unload", "procedure")
        expander.mark("load_unload_end", pattern % patterns)
        if pattern < patterns:
            expander.mark("capture", pattern)
            expander.call("capture", "procedure")
            expander.mark("capture_end", pattern)
    expander.mark("end")
    return expander
