#!/usr/bin/env python3
# ============================================================================
# rxu_model.py
# Reference model of the Lovebug-RXU reindex unit
# ============================================================================

import argparse
import math
import pathlib
import re
import sys

REPO = pathlib.Path(__file__).resolve().parent.parent
PKG_FILE = REPO / "rtl" / "rxu_pkg.sv"

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
MAX_EDGES = 512
LANES = 4
BANKS = 4
ID_MASK = 0xFFFFFFFF
PAYLOAD_BITS = 10
KEY_LSB = 10
COMPARE_MASK = (1 << 43) - 1
PAD_RECORD = COMPARE_MASK

PASS_BOUNDARY = 10
EMITTER_LATENCY = 4
WALK_OUTPUT_DELAY = 1
POINTERS_PER_CYCLE = 8
WRITE_QUEUE_DEPTH = 16
BEAT_QUEUE_DEPTH = 4


def read_presort_run(path=PKG_FILE):
    text = pathlib.Path(path).read_text()
    found = re.search(r"localparam\s+int\s+PRESORT_RUN\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"{path}: no PRESORT_RUN")
    value = int(found.group(1))
    if value not in (4, 8):
        raise ValueError(f"{path}: PRESORT_RUN {value} is neither 4 nor 8")
    return value


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def make_record(key, payload):
    return ((key & ID_MASK) << KEY_LSB) | (payload & ((1 << PAYLOAD_BITS) - 1))


def record_key(record):
    return (record >> KEY_LSB) & ID_MASK


def record_payload(record):
    return record & ((1 << PAYLOAD_BITS) - 1)


def is_pad(record):
    return (record & COMPARE_MASK) == PAD_RECORD


def c_bank(slot):
    return (slot & 3) ^ ((slot >> 2) & 3)


# ----------------------------------------------------------------------------
# Pass sequence, functional
# ----------------------------------------------------------------------------
def run_count(records, presort_run):
    return max(1, math.ceil(records / presort_run))


def merge_count(records, presort_run):
    return max(1, math.ceil(math.log2(run_count(records, presort_run))))


def presort(records, presort_run):
    runs = run_count(len(records), presort_run)
    padded = list(records) + [PAD_RECORD] * (runs * presort_run - len(records))
    buffer = []
    for start in range(0, len(padded), presort_run):
        buffer.extend(sorted(padded[start:start + presort_run]))
    return buffer


def merge_pass(buffer, run_length):
    result = []
    for start in range(0, len(buffer), 2 * run_length):
        even = buffer[start:start + run_length]
        odd = buffer[start + run_length:start + 2 * run_length]
        result.extend(merge_two(even, odd))
    return result


def merge_two(even, odd):
    merged = []
    i = j = 0
    while i < len(even) or j < len(odd):
        if j >= len(odd) or (i < len(even) and even[i] <= odd[j]):
            merged.append(even[i])
            i += 1
        else:
            merged.append(odd[j])
            j += 1
    return merged


def sort_phase(records, presort_run):
    buffer = presort(records, presort_run)
    run_length = presort_run
    for _ in range(merge_count(len(records), presort_run)):
        buffer = merge_pass(buffer, run_length)
        run_length *= 2
    return buffer


# ----------------------------------------------------------------------------
# Reindex through the passes
# ----------------------------------------------------------------------------
class Block:
    def __init__(self, edges, presort_run):
        if not 1 <= len(edges) <= MAX_EDGES:
            raise ValueError(f"block of {len(edges)} edges")
        self.edges = [(src & ID_MASK, dst & ID_MASK) for src, dst in edges]
        self.presort_run = presort_run
        self.edge_count = len(self.edges)
        self.id_records = 2 * self.edge_count

        # ID phase
        records = []
        for index, (src, dst) in enumerate(self.edges):
            records.append(make_record(src, 2 * index))
            records.append(make_record(dst, 2 * index + 1))
        self.id_stream = sort_phase(records, presort_run)

        # Dedup and scatter
        self.idmap = []
        self.local_by_slot = [None] * self.id_records
        for record in self.id_stream:
            if is_pad(record):
                continue
            key = record_key(record)
            if not self.idmap or self.idmap[-1] != key:
                self.idmap.append(key)
            self.local_by_slot[record_payload(record)] = len(self.idmap) - 1
        self.node_count = len(self.idmap)

        # CSR phase
        records = []
        for index in range(self.edge_count):
            src_local = self.local_by_slot[2 * index]
            dst_local = self.local_by_slot[2 * index + 1]
            records.append(make_record(dst_local, src_local))
        self.csr_stream = sort_phase(records, presort_run)

        # Emitter
        self.columns = []
        self.rowptr = [0] * (self.node_count + 1)
        for record in self.csr_stream:
            if is_pad(record):
                continue
            self.rowptr[record_key(record) + 1] += 1
            self.columns.append(record_payload(record))
        for index in range(self.node_count):
            self.rowptr[index + 1] += self.rowptr[index]

        self.merges_id = merge_count(self.id_records, presort_run)
        self.merges_csr = merge_count(self.edge_count, presort_run)
        self.scatter = scatter_model(self.id_stream)
        self.emitter = emitter_model(self.csr_stream, self.node_count)

    def passes(self):
        return pass_table(self.edge_count, self.presort_run, self)

    def cycles(self):
        return sum(row["estimate"] for row in self.passes())


def direct_reindex(edges):
    """Same outputs without the pass structure, for cross-checking."""
    ids = sorted({node for edge in edges for node in edge})
    local = {node: index for index, node in enumerate(ids)}
    pairs = sorted((local[dst], local[src]) for src, dst in edges)
    rowptr = [0] * (len(ids) + 1)
    for dst, _ in pairs:
        rowptr[dst + 1] += 1
    for index in range(len(ids)):
        rowptr[index + 1] += rowptr[index]
    return ids, rowptr, [src for _, src in pairs]


# ----------------------------------------------------------------------------
# Stall models
# ----------------------------------------------------------------------------
def beats_of(stream):
    return [stream[index:index + LANES] for index in range(0, len(stream), LANES)]


def scatter_model(id_stream):
    """Dedup pass with four 16-entry write queues, one per C bank.

    Every cycle each queue first writes one entry to its bank, then the
    dedup unit takes the next merge beat only if every queue has room for
    all of that beat's writes. Returns beats, stall cycles and pass cycles.
    """
    beats = []
    for beat in beats_of(id_stream):
        counts = [0] * BANKS
        for record in beat:
            if not is_pad(record):
                counts[c_bank(record_payload(record))] += 1
        beats.append(counts)

    queues = [0] * BANKS
    taken = 0
    stalls = 0
    cycle = 0
    peak = 0
    while taken < len(beats) or any(queues):
        for bank in range(BANKS):
            if queues[bank]:
                queues[bank] -= 1
        if taken < len(beats):
            counts = beats[taken]
            if all(queues[bank] + counts[bank] <= WRITE_QUEUE_DEPTH for bank in range(BANKS)):
                for bank in range(BANKS):
                    queues[bank] += counts[bank]
                taken += 1
            else:
                stalls += 1
        peak = max(peak, max(queues))
        cycle += 1

    # The last write lands one cycle after its beat is taken, which the
    # pass boundary already covers.
    return {"beats": len(beats), "stalls": stalls, "cycles": max(len(beats), cycle - 1), "peak": peak}


def emitter_model(csr_stream, node_count, depth=None):
    """Last CSR merge: the emitter walks row pointers one window a cycle.

    Merge beats wait in a queue of four summaries (merge_ready is registered
    and counts the queue without the same cycle's pop). The walk steps once a
    cycle on the current beat. A step writes window w (pointers 8w to 8w+7)
    when its last pointer is final, and retires the beat when the beat's
    last destination lies in window w or w+1. After the last beat it walks
    the trailing windows up to the node count.
    """
    depth = BEAT_QUEUE_DEPTH if depth is None else depth
    beats = []
    stream = beats_of(csr_stream)
    for index, beat in enumerate(stream):
        real = [record_key(record) for record in beat if not is_pad(record)]
        beats.append((real[-1] if real else None, index == len(stream) - 1))

    queue = []
    current = None
    trailing = False
    window = 0
    pushed = 0
    ready = True
    stalls = 0
    cycle = 0
    while True:
        done = False
        consumed = False
        if current is not None or trailing:
            bound = node_count if trailing else current[0]
            real = trailing or bound is not None
            consume = not trailing and (not real or bound >> 3 <= window + 1)
            final = trailing and bound >> 3 == window
            if real and (bound >= 8 * window + 7 or final):
                window += 1
            if consume:
                trailing = current[1]
                current = None
                consumed = True
            done = final

        push = pushed < len(beats) and ready
        if pushed < len(beats) and not ready:
            stalls += 1
        ready = len(queue) + push < depth
        if queue and (current is None or consumed):
            current = queue.pop(0)
        if push:
            queue.append(beats[pushed])
            pushed += 1

        cycle += 1
        if done:
            break
        if cycle > 4 * (len(beats) + node_count) + 64:
            raise RuntimeError(f"emitter with a queue of {depth} beats never finishes")
    return {"beats": len(beats), "stalls": stalls, "cycles": cycle,
            "pointer_beats": window}


# ----------------------------------------------------------------------------
# Pass schedule
# ----------------------------------------------------------------------------
def pass_table(edge_count, presort_run, block=None):
    id_records = 2 * edge_count
    id_words = run_count(id_records, presort_run) * presort_run // LANES
    csr_words = run_count(edge_count, presort_run) * presort_run // LANES
    id_merges = merge_count(id_records, presort_run)
    csr_merges = merge_count(edge_count, presort_run)

    # Row pointer beats of a block with all 2n endpoints distinct
    pointer_beats = math.ceil((min(id_records, 1024) + 1) / POINTERS_PER_CYCLE)

    rows = []

    def add(name, reads, writes, records, schedule, estimate=None):
        rows.append({
            "pass": name, "reads": reads, "writes": writes, "records": records,
            "schedule": schedule, "estimate": schedule if estimate is None else estimate,
        })

    add("ID presort", "edge stream", "A", id_records, id_words)

    source, target = "A", "B"
    for index in range(1, id_merges):
        add(f"ID merge {index}", source, target, id_records, id_words)
        source, target = target, source
    dedup = block.scatter["cycles"] if block else None
    add(f"ID merge {id_merges}, dedup", source, "ID map, C", id_records, id_words, dedup)

    add("CSR presort", "C", "A", edge_count, max(math.ceil(edge_count / 2), csr_words))

    source, target = "A", "B"
    for index in range(1, csr_merges):
        add(f"CSR merge {index}", source, target, edge_count, csr_words)
        source, target = target, source
    emit = block.emitter["cycles"] + WALK_OUTPUT_DELAY if block else None
    add(f"CSR merge {csr_merges}, emitter", source, "row pointers, C", edge_count,
        max(csr_words, pointer_beats) + EMITTER_LATENCY, emit)

    add("Column stream", "C", "column indices", edge_count, math.ceil(edge_count / 8))

    boundaries = len(rows) * PASS_BOUNDARY
    add(f"Pass boundaries, {len(rows)} x {PASS_BOUNDARY}", "", "", "", boundaries)
    return rows


def format_table(rows):
    header = f"{'Pass':<26}{'Reads':<13}{'Writes':<17}{'Records':>8}{'Schedule':>10}{'Estimate':>10}"
    lines = [header, "-" * len(header)]
    for row in rows:
        lines.append(f"{row['pass']:<26}{row['reads']:<13}{row['writes']:<17}"
                     f"{row['records']:>8}{row['schedule']:>10}{row['estimate']:>10}")
    lines.append("-" * len(header))
    schedule = sum(row["schedule"] for row in rows)
    estimate = sum(row["estimate"] for row in rows)
    lines.append(f"{'Total':<64}{schedule:>10}{estimate:>10}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def case_words(block):
    words = [block.edge_count]
    words += [(dst << 32) | src for src, dst in block.edges]
    words.append(block.node_count)
    words += block.idmap
    words += block.rowptr
    words += block.columns
    words += [block.cycles(), block.merges_id, block.merges_csr]
    return words


def write_case(path, block, how):
    lines = [f"// generated by model/rxu_model.py cases: {how}, PRESORT_RUN {block.presort_run}"]
    lines += [f"{word:016x}" for word in case_words(block)]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_case(path):
    words = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{1,16}", text):
            raise ValueError(f"{path}:{number}: not a hex word: {line!r}")
        words.append(int(text, 16))
    return words


def split_case(words):
    """Cut a case's words into its fields, checking every length."""
    fields = {}
    position = 0

    def take(count, name):
        nonlocal position
        if position + count > len(words):
            raise ValueError(f"file ends inside {name}")
        value = words[position:position + count]
        position += count
        return value

    edge_count = take(1, "edge count")[0]
    if not 1 <= edge_count <= MAX_EDGES:
        raise ValueError(f"edge count {edge_count} out of range")
    fields["edges"] = [(word & ID_MASK, word >> 32) for word in take(edge_count, "edges")]
    node_count = take(1, "node count")[0]
    if not 1 <= node_count <= 2 * edge_count:
        raise ValueError(f"node count {node_count} out of range")
    fields["idmap"] = take(node_count, "ID map")
    fields["rowptr"] = take(node_count + 1, "row pointers")
    fields["columns"] = take(edge_count, "column indices")
    fields["cycles"], fields["merges_id"], fields["merges_csr"] = take(3, "pass counts")
    if position != len(words):
        raise ValueError(f"{len(words) - position} words after the pass counts")
    return fields


def compare_case(words, presort_run):
    """Mismatches between a case's words and the model, as text lines."""
    try:
        fields = split_case(words)
    except ValueError as error:
        return [str(error)]
    block = Block(fields["edges"], presort_run)
    expected = {
        "idmap": block.idmap, "rowptr": block.rowptr, "columns": block.columns,
        "cycles": block.cycles(), "merges_id": block.merges_id, "merges_csr": block.merges_csr,
    }
    problems = []
    for name, want in expected.items():
        have = fields[name]
        if isinstance(want, list):
            for index, (a, b) in enumerate(zip(have, want)):
                if a != b:
                    problems.append(f"{name}[{index}]: file {a:#x}, model {b:#x}")
        elif have != want:
            problems.append(f"{name}: file {have}, model {want}")
    return problems


# ----------------------------------------------------------------------------
# Sticky status bits of the core
# ----------------------------------------------------------------------------
class Status:
    """DONE, REFUSED and TRUNCATED of STATUS, one core cycle a step.

    Interface specification, sections 5.2, 6 and 7: an
    accepted START clears DONE and TRUNCATED in the cycle in which it is
    accepted, a refused START clears nothing, and CLEAR clears all three.
    An event in the same cycle as CLEAR or an accepted START sets its bit.
    The block's end and a truncation come only while a block is in flight,
    when every START is refused, so they never meet an accepted START.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.done = False
        self.refused = False
        self.truncated = False
        self.in_flight = False
        self.bist_running = False

    def idle(self):
        return not (self.in_flight or self.bist_running)

    def cycle(self, start=False, clear=False, bist=False, block_end=False, truncation=False):
        """One core cycle; returns True where a START is accepted."""
        if (block_end or truncation) and not self.in_flight:
            raise ValueError("a block's end or truncation comes only while it is in flight")
        accepted = start and self.idle()
        refused = (start or bist) and not self.idle()
        keep = not clear and not accepted
        self.done = (self.done and keep) or block_end
        self.refused = (self.refused and not clear) or refused
        self.truncated = (self.truncated and keep) or truncation
        if accepted:
            self.in_flight = True
        elif block_end:
            self.in_flight = False
        if bist and self.idle():
            self.bist_running = True
        return accepted

    def bits(self):
        """STATUS bits 2, 3 and 5 as a word."""
        return (self.done << 2) | (self.refused << 3) | (self.truncated << 5)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def presort_option(args):
    return args.presort_run if args.presort_run else read_presort_run(args.pkg)


def command_table(args):
    presort_run = presort_option(args)
    if args.case:
        block = Block(split_case(read_case(args.case))["edges"], presort_run)
        rows = block.passes()
        title = f"{args.case}: {block.edge_count} edges, {block.node_count} nodes"
    else:
        block = None
        rows = pass_table(args.edges, presort_run)
        title = f"{args.edges} edges"
    print(f"{title}, PRESORT_RUN {presort_run}")
    print(format_table(rows))
    if block:
        rows = block.passes()
        emitter_pass = next(row for row in rows if row["pass"].endswith("emitter"))
        pointer_stall = max(0, emitter_pass["estimate"] - emitter_pass["schedule"])
        scatter = block.scatter
        print(f"scatter stall cycles       {scatter['stalls']:>6}")
        print(f"scatter drain cycles       {scatter['cycles'] - scatter['beats'] - scatter['stalls']:>6}")
        print(f"scatter queue peak         {scatter['peak']:>6}")
        print(f"row pointer beats          {block.emitter['pointer_beats']:>6}")
        print(f"row pointer stall cycles   {pointer_stall:>6}")
    return 0


def command_cases(args):
    from cases import generate
    presort_run = presort_option(args)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = []
    for name, how, edges in generate():
        block = Block(edges, presort_run)
        write_case(out / f"{name}.hex", block, how)
        names.append(name)
        if args.verbose:
            print(f"{name:<24}{block.edge_count:>5}{block.node_count:>6}{block.cycles():>7}")
    header = f"// generated by model/rxu_model.py cases, PRESORT_RUN {presort_run}"
    (out / "index.txt").write_text("\n".join([header] + names) + "\n")
    print(f"{len(names)} cases written to {out}")
    return 0


def command_check(args):
    presort_run = presort_option(args)
    failed = 0
    for path in args.files:
        try:
            problems = compare_case(read_case(path), presort_run)
        except (OSError, ValueError) as error:
            problems = [str(error)]
        for problem in problems[:10]:
            print(f"{path}: {problem}")
        if problems:
            failed += 1
    print(f"{len(args.files) - failed} of {len(args.files)} cases match the model")
    return 1 if failed or not args.files else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="rxu_model.py")
    parser.add_argument("--presort-run", type=int, choices=(4, 8),
                        help="override PRESORT_RUN from the package")
    parser.add_argument("--pkg", default=str(PKG_FILE), help="package to read PRESORT_RUN from")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="print the pass schedule")
    table.add_argument("--edges", type=int, default=MAX_EDGES, choices=range(1, MAX_EDGES + 1),
                       metavar="N")
    table.add_argument("--case", help="case file whose block is modelled")
    table.set_defaults(run=command_table)

    cases = commands.add_parser("cases", help="write the test cases")
    cases.add_argument("--out", required=True)
    cases.add_argument("--verbose", action="store_true")
    cases.set_defaults(run=command_cases)

    check = commands.add_parser("check", help="compare case files with the model")
    check.add_argument("files", nargs="*")
    check.set_defaults(run=command_check)

    args = parser.parse_args(argv)
    return args.run(args)


if __name__ == "__main__":
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    sys.exit(main())
