# ============================================================================
# fold_clocks.py
# Fold clock muxes and stagger gates for held test inputs
# ============================================================================

import argparse
import gzip
import re

MUX_NAMES     = (r"\u_clocks.u_core_mux.u_mux", r"\u_clocks.u_reg_mux.u_mux")
STAGGER_NAMES = tuple(rf"\u_clocks.u_{branch}_stagger{group}.u_cell"
                      for branch in ("aon", "dp", "reg") for group in range(4))
SELECT        = "test_mode"
BUFFER        = "BUFx2_ASAP7_75t_R"
OUTPUT_PINS   = ("Y", "L", "H", "Q", "QN", "GCLK")
MAX_DEPTH     = 12

instance_pattern = re.compile(r"^(\s*)(\\?[\w$]+)\s+(?:#\s*\((?:[^;]*?)\)\s*)?(\\\S+|\w+)\s*\((.*?)\);",
                              re.S | re.M)
pin_pattern      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
assign_pattern   = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def negate(value):
        return None if value is None else 1 - value

    def factor():
        token = take()
        if token == "!":
            value = negate(factor())
        elif token == "(":
            value = expression_or()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values.get(token)
        while peek() == "'":
            take()
            value = negate(value)
        return value

    def term():
        value = factor()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            other = factor()
            value = 0 if 0 in (value, other) else (1 if value == other == 1 else None)
        return value

    def expression_xor():
        value = term()
        while peek() == "^":
            take()
            other = term()
            value = None if None in (value, other) else value ^ other
        return value

    def expression_or():
        value = expression_xor()
        while peek() in ("+", "|"):
            take()
            other = expression_xor()
            value = 1 if 1 in (value, other) else (0 if value == other == 0 else None)
        return value

    return expression_or()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# One-bit functions of the reference's generic cells
GENERIC_FUNCTIONS = {}
for names, function in (((r"\$not", r"\$logic_not", r"\$_NOT_"), "!A"),
                        ((r"\$and", r"\$logic_and", r"\$_AND_"), "A&B"),
                        ((r"\$or", r"\$logic_or", r"\$_OR_"), "A|B"),
                        ((r"\$xor", r"\$_XOR_"), "A^B"),
                        ((r"\$mux", r"\$_MUX_"), "(A&!S)|(B&S)")):
    for name in names:
        GENERIC_FUNCTIONS[name] = function

class Design:
    def __init__(self, text, functions, holds):
        self.text = text
        self.functions = functions
        self.holds = holds
        self.aliases = dict(assign_pattern.findall(text))
        self.instances = {}
        self.drivers = {}
        for match in instance_pattern.finditer(text):
            cell, name, body = match.group(2), match.group(3), match.group(4)
            if cell in ("module", "assign", "wire", "input", "output", "reg"):
                continue
            pins = dict(pin_pattern.findall(body))
            self.instances[name] = (cell, pins, match)
            for pin in OUTPUT_PINS:
                if pin in pins:
                    self.drivers[pins[pin]] = (cell, pins, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def value(self, net, depth=0):
        net = self.resolve(net)
        literal = re.fullmatch(r"\d*'[bh]([01])", net or "")
        if literal:
            return int(literal.group(1))
        if net in self.holds:
            return self.holds[net]
        if depth > MAX_DEPTH or net not in self.drivers:
            return None
        cell, pins, output = self.drivers[net]
        inputs = lambda *names: [self.value(pins.get(name), depth + 1) for name in names]
        if cell.startswith("TIELO"):
            return 0
        if cell.startswith("TIEHI"):
            return 1
        if cell in (r"\$not", r"\$logic_not", r"\$_NOT_"):
            (a,) = inputs("A")
            return None if a is None else 1 - a
        if cell in (r"\$and", r"\$logic_and", r"\$_AND_"):
            a, b = inputs("A", "B")
            return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
        if cell in (r"\$or", r"\$logic_or", r"\$_OR_"):
            a, b = inputs("A", "B")
            return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
        if cell in (r"\$mux", r"\$_MUX_"):
            a, b, select = inputs("A", "B", "S")
            return {0: a, 1: b}.get(select, a if a == b else None)
        function = self.functions.get((cell, output))
        if function is None:
            return None
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        values = {name: self.value(pins.get(name), depth + 1) for name in names if name in pins}
        return evaluate(function, values)

    def leaves(self, net, depth=0, found=None):
        """The nets that the net's logic reads under the holds: register
        outputs, ports, or logic deeper than MAX_DEPTH."""
        found = set() if found is None else found
        net = self.resolve(net)
        if self.value(net) is not None:
            return found
        function = self.function_of(net)
        if depth > MAX_DEPTH or function is None:
            found.add(net)
            return found
        _, pins = function
        for name in pins.values():
            self.leaves(name, depth + 1, found)
        return found

    def function_of(self, net):
        if net not in self.drivers:
            return None
        cell, pins, output = self.drivers[net]
        function = GENERIC_FUNCTIONS.get(cell) if output == "Y" else None
        function = function or self.functions.get((cell, output))
        if function is None:
            return None
        names = set(re.findall(r"[A-Za-z_]\w*", function))
        if not names <= set(pins):
            return None
        return function, {name: pins[name] for name in names}

    def evaluate_net(self, net, assignment, depth=0):
        net = self.resolve(net)
        if net in assignment:
            return assignment[net]
        value = self.value(net)
        if value is not None:
            return value
        function, pins = self.function_of(net)
        return evaluate(function, {name: self.evaluate_net(source, assignment, depth + 1)
                                   for name, source in pins.items()})

    def canonical(self, net, limit=12):
        """The net's logic under the holds as a truth table over the leaves
        that change it, so that copies of one enable compare equal."""
        net = self.resolve(net)
        leaves = sorted(self.leaves(net))
        if len(leaves) > limit:
            return net
        table = [self.evaluate_net(net, {leaf: (index >> bit) & 1 for bit, leaf in enumerate(leaves)})
                 for index in range(1 << len(leaves))]
        if None in table:
            return net
        used = [bit for bit in range(len(leaves))
                if any(table[index] != table[index ^ (1 << bit)] for index in range(len(table)))]
        reduced = tuple(table[sum(((index >> position) & 1) << bit for position, bit in enumerate(used))]
                        for index in range(1 << len(used)))
        return tuple(leaves[bit] for bit in used), reduced

    def replace(self, edits):
        text = self.text
        for match, name, output, source in sorted(edits, key=lambda edit: -edit[0].start()):
            buffer = f"{match.group(1)}{BUFFER} {name} (.A({source} ), .Y({output} ));"
            text = text[:match.start()] + buffer + text[match.end():]
        return text


# ----------------------------------------------------------------------------
# Folds
# ----------------------------------------------------------------------------
def mux_edits(design, checked):
    edits = []
    for name in MUX_NAMES:
        if name not in design.instances:
            raise SystemExit(f"no instance {name}")
        cell, pins, match = design.instances[name]
        if checked:
            if not re.fullmatch(r"AO22x\w+_ASAP7_75t_\w+", cell):
                raise SystemExit(f"{name} is a {cell}, not an AO22")
            if design.resolve(pins.get("B2")) != SELECT:
                raise SystemExit(f"{name}: B2 is not {SELECT}")
            inverter = design.drivers.get(pins.get("A2"))
            if not inverter or not re.fullmatch(r"INVx\w+_ASAP7_75t_\w+", inverter[0]) \
                    or design.resolve(inverter[1].get("A")) != SELECT:
                raise SystemExit(f"{name}: A2 is not the inverse of {SELECT}")
        source = pins["A1"] if design.holds[SELECT] == 0 else pins["B1"]
        edits.append((match, name, pins["Y"], source))
    return edits


def stagger_edits(design, folded_names=()):
    edits = []
    # The reference drops the unloaded gates of groups 1 to 3
    for name in STAGGER_NAMES:
        if name not in design.instances:
            if "stagger0" in name:
                raise SystemExit(f"no instance {name}")
            continue
        cell, pins, match = design.instances[name]
        if not re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", cell):
            raise SystemExit(f"{name} is a {cell}, not a clock gate")
        enable = design.value(pins.get("ENA"))
        test_enable = design.value(pins.get("SE"))
        if 1 in (enable, test_enable) or name in folded_names:
            edits.append((match, name, pins["GCLK"], pins["CLK"]))
    return edits


# Cells for an enable of one or two nets, by its truth table (first net in
# bit 0 of the index)
ENABLE_CELLS = {
    (0, 1):       ("BUFx2_ASAP7_75t_R", ("A",)),
    (1, 0):       ("INVx1_ASAP7_75t_R", ("A",)),
    (0, 0, 0, 1): ("AND2x2_ASAP7_75t_R", ("A", "B")),
    (0, 1, 1, 1): ("OR2x2_ASAP7_75t_R", ("A", "B")),
    (1, 1, 1, 0): ("NAND2x1_ASAP7_75t_R", ("A", "B")),
    (1, 0, 0, 0): ("NOR2x1_ASAP7_75t_R", ("A", "B")),
}


# Any other enable of up to four nets is factored one leaf at a time
MAX_ENABLE_NETS = 4


def enable_kind(table):
    if table in ENABLE_CELLS:
        return ENABLE_CELLS[table][0]
    return "factored rows " + "".join(str(value) for value in table)


def cofactor(table, bit, value):
    """The table with leaf bit fixed to value, over the other leaves."""
    rows = [entry for index, entry in enumerate(table) if (index >> bit) & 1 == value]
    return tuple(rows)


def factored_lines(name, leaves, table, output):
    """The enable as a chain of one literal at a time, ORed in where the
    function is 1 for one value of a leaf and ANDed in where it is 0 for the
    other, down to a function of one or two leaves, which takes the cells of
    ENABLE_CELLS. A function that does not factor so stops the target."""
    lines = []
    count = [0]

    def cell(kind, inputs):
        count[0] += 1
        net = f"{name}_held_{count[0]} "
        lines.append(f"  wire {net};")
        connections = ", ".join(f".{pin}({source})" for pin, source in zip(("A", "B"), inputs))
        lines.append(f"  {kind} {name}_held_{count[0]}_cell ({connections}, .Y({net}));")
        return net

    def literal(leaf, value):
        return f"{leaf} " if value else cell("INVx1_ASAP7_75t_R", [f"{leaf} "])

    def build(names, rows):
        if rows in ENABLE_CELLS:
            kind, pins = ENABLE_CELLS[rows]
            return cell(kind, [f"{leaf} " for leaf in names[:len(pins)]])
        for bit, leaf in enumerate(names):
            rest = names[:bit] + names[bit + 1:]
            for value in (0, 1):
                same, other = cofactor(rows, bit, value), cofactor(rows, bit, 1 - value)
                if all(same) and any(other):
                    return cell("OR2x2_ASAP7_75t_R", [literal(leaf, value), build(rest, other)])
                if not any(other) and any(same):
                    return cell("AND2x2_ASAP7_75t_R", [literal(leaf, value), build(rest, same)])
        raise SystemExit(f"{name}: enable does not factor into one literal at a time: {names} {rows}")

    result = build(list(leaves), tuple(table))
    lines.append(f"  BUFx2_ASAP7_75t_R {name}_held_enable_cell (.A({result}), .Y({output}));")
    return lines


def merge_edits(design, folded):
    """The datapath stagger gates, whose enables read the slot counter and the
    shift mode as well, which the checker cannot see held. Under the holds
    each enable is a function of a few register outputs, so the gate gets
    that function as its enable, and the gates whose enables are one
    function clock alike: each takes the clock of the first of them."""
    edits = []
    enables = []
    kept = {}
    for group in range(4):
        name = rf"\u_clocks.u_dp_stagger{group}.u_cell"
        if name not in design.instances or name in folded:
            continue
        cell, pins, match = design.instances[name]
        if design.value(pins.get("SE")) != 0:
            raise SystemExit(f"{name}: test enable not held at 0")
        enable = design.canonical(pins.get("ENA"))
        # An enable that reads a free input port (scan_en with test_mode at
        # 1) leaves the gate as it is
        if isinstance(enable, tuple) and any(leaf not in design.drivers for leaf in enable[0]):
            continue
        if not isinstance(enable, tuple) or not 1 <= len(enable[0]) <= MAX_ENABLE_NETS:
            raise SystemExit(f"{name}: enable under the holds is not a function of 1 to {MAX_ENABLE_NETS} nets: {enable}")
        if enable in kept:
            edits.append((match, name, pins["GCLK"], kept[enable]))
        else:
            kept[enable] = pins["GCLK"]
            enables.append((name, pins["ENA"], enable))
    return edits, enables


def enable_text(design, enables):
    """Cells that drive each kept datapath stagger gate's new enable."""
    text = design.text
    lines = []
    for name, enable_net, (leaves, table) in enables:
        new_net = f"{name}_held_enable "
        lines.append(f"  wire {new_net};")
        if table in ENABLE_CELLS:
            cell, inputs = ENABLE_CELLS[table]
            connections = ", ".join(f".{pin}({leaf} )" for pin, leaf in zip(inputs, leaves))
            lines.append(f"  {cell} {name}_held_enable_cell  ({connections}, .Y({new_net}));")
        else:
            lines.extend(factored_lines(name, leaves, table, new_net))
        gate = design.instances[name][2]
        body = gate.group(0)
        rewired = re.sub(r"\.ENA\(\s*" + re.escape(enable_net) + r"\s*\)", lambda _: f".ENA({new_net})", body)
        if rewired == body:
            raise SystemExit(f"{name}: enable pin not found")
        text = text.replace(body, rewired)
    if lines:
        # The new nets are declared ahead of their first use, after the
        # module's port list, and the cells go at the end
        header = text.index(";", text.index("module ")) + 1
        wires = [line for line in lines if line.lstrip().startswith("wire ")]
        cells = [line for line in lines if not line.lstrip().startswith("wire ")]
        at = text.rindex("endmodule")
        text = text[:header] + "\n" + "\n".join(wires) + text[header:at] + "\n".join(cells) + "\n" + text[at:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold", action="append", default=[], help="INPUT=0|1")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--report")
    parser.add_argument("--hints", help="for stage netlists, the report of the reference's folds")
    parser.add_argument("files", nargs="+", help="SOURCE TARGET pairs")
    arguments = parser.parse_args()
    if len(arguments.files) % 2:
        raise SystemExit("files come in SOURCE TARGET pairs")

    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"bad hold {hold}")
        holds[name] = int(value)
    if SELECT not in holds:
        raise SystemExit(f"{SELECT} must be held")

    # The stage netlists only guide the checker, which believes nothing in
    # them, so their mux selects go unchecked and they take the stagger folds
    # of the reference.
    functions = read_functions(arguments.lib)
    folded_names = ()
    if arguments.hints:
        with open(arguments.hints) as handle:
            folded_names = set(re.findall(r"(\\u_clocks\.\S+) folded", handle.read()))
    lines = []
    for source, target in zip(arguments.files[0::2], arguments.files[1::2]):
        with open(source) as handle:
            design = Design(handle.read(), functions, holds)
        edits = mux_edits(design, not arguments.hints) + stagger_edits(design, folded_names)
        merges, enables = [], []
        if not arguments.hints:
            merges, enables = merge_edits(design, {name for _, name, _, _ in edits})
        design.text = enable_text(design, enables)
        design = Design(design.text, functions, holds)
        replaced = [(design.instances[name][2], name, output, driver)
                    for _, name, output, driver in edits + merges]
        with open(target, "w") as handle:
            handle.write(design.replace(replaced))
        lines += [f"{target}: {name} folded, {output.strip()} from {driver.strip()}"
                  for _, name, output, driver in edits]
        lines += [f"{target}: {name} merged, {output.strip()} from {driver.strip()}"
                  for _, name, output, driver in merges]
        lines += [f"{target}: {name} enable held, {enable_kind(table)} of {', '.join(leaves)}"
                  for name, _, (leaves, table) in enables]

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
