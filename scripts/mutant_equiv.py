#!/usr/bin/env python3
# ============================================================================
# mutant_equiv.py
# Port traces and bounded equivalence of drawn mutants
# ============================================================================

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import checklib  # noqa: E402

EQUAL = 0
DIFFERENT = 1
UNDECIDED = 2

VERILATOR_FLAGS = [
    "--binary", "--timing", "--threads", "1", "--timescale", "1ns/1ps",
    "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off run and design
# ----------------------------------------------------------------------------
def load_design():
    with open(ROOT / "design.json") as handle:
        return json.load(handle)


def mutant_files(run):
    folder = Path(run).resolve() / "mutants"
    mutated = folder / "mutated.v"
    table = folder / "mutants.csv"
    for path in (mutated, table):
        if not path.is_file():
            raise Failure(f"missing {path}; run the sign-off mutant check with --out {run} first")
    text = mutated.read_text()
    found = re.search(r"module signoff_select\(output \[(\d+):0\] on\)", text)
    if not found:
        raise Failure(f"{mutated} has no signoff_select module")
    none = int(found.group(1)) + 1
    changes = {}
    with open(table) as handle:
        for row in csv.DictReader(handle):
            changes[int(row["number"])] = (row["verdict"], row["change"])
    return mutated, none, changes


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def start_plusargs(start):
    if start == "zeros":
        return ["+verilator+seed+1", "+verilator+rand+reset+0"]
    if start == "ones":
        return ["+verilator+seed+1", "+verilator+rand+reset+1"]
    if start.startswith("random:"):
        return [f"+verilator+seed+{int(start.split(':')[1])}", "+verilator+rand+reset+2"]
    raise Failure(f"unknown start state {start}")


# A command that runs out of time is ended with its whole process group,
# since the solver runs as a child of yosys-smtbmc and outlives it otherwise.
def command(args, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        process = subprocess.Popen(args, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
def build_simulation(work, mutated, top, sources, jobs):
    build = work / f"obj_{top}"
    # The directed sequences run at the grade's core period
    period = [f"-GCORE_PERIOD_NS={checklib.core_period_ps() / 1000.0}"] if top == "mutant_equiv_seq" else []
    args = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs), "--top-module", top,
            "--Mdir", str(build), "-o", top, *period,
            str(SCRIPTS / "mutant_equiv_cells.v"), str(ROOT / "sim/fakeram_256x64.sv"),
            str(ROOT / "rtl/rxu_pkg.sv"), str(mutated), *[str(ROOT / source) for source in sources]]
    if command(args, work / f"build_{top}.log") != 0:
        raise Failure(f"simulation build of {top} failed, see {work / f'build_{top}.log'}")
    return build / top


def first_difference(reference, mutant):
    with open(reference) as left, open(mutant) as right:
        number = 0
        while True:
            number += 1
            line_left = left.readline()
            line_right = right.readline()
            if line_left != line_right:
                return number, line_left.rstrip() or "(end)", line_right.rstrip() or "(end)"
            if not line_left:
                return None


def trace_command(options):
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    mutated, none, changes = mutant_files(options.run)
    design = load_design()
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]

    bench = build_simulation(work, mutated, "mutant_equiv_trace",
                             ["tb/lovebug_rxu_tb.sv", "scripts/mutant_equiv_trace.sv"], options.jobs)
    sequence = build_simulation(work, mutated, "mutant_equiv_seq", ["scripts/mutant_equiv_seq.sv"], options.jobs)

    jobs = []
    for start in options.starts:
        for number in [none, *options.numbers]:
            label = "none" if number == none else str(number)
            for plusargs in runs:
                jobs.append((start, label, number, run_name(plusargs),
                             [str(bench), *start_plusargs(start), *plusargs.split(), f"+period_ns={period}"]))
            jobs.append((start, label, number, "sequence", [str(sequence), *start_plusargs(start)]))

    def simulate(job):
        start, label, number, name, args = job
        folder = work / start.replace(":", "_") / label
        folder.mkdir(parents=True, exist_ok=True)
        trace = folder / f"{name}.txt"
        log = folder / f"{name}.log"
        code = command([*args, f"+signoff_mutant={number}", f"+trace={trace}"], log, timeout=600)
        return job, code, trace, log

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for job, code, trace, log in pool.map(simulate, jobs):
            results[(job[0], job[1], job[3])] = (code, trace, log)

    status = EQUAL
    lines = []
    for start in options.starts:
        for (key_start, label, name), (code, trace, log) in sorted(results.items()):
            if key_start != start or label != "none":
                continue
            if not trace.is_file():
                passed = False
            elif name == "sequence":
                passed = " step end" in trace.read_text()
            else:
                passed = "BENCH PASS" in log.read_text()
            if code != 0 or not passed:
                lines.append(f"start {start} run {name}: the unmutated run did not complete, see {log}")
                status = max(status, UNDECIDED)
        for number in options.numbers:
            different = 0
            for plusargs in [*runs, "sequence"]:
                name = run_name(plusargs) if plusargs != "sequence" else "sequence"
                code, trace, log = results[(start, str(number), name)]
                _, reference, _ = results[(start, "none", name)]
                if not trace.is_file() or not reference.is_file():
                    lines.append(f"mutant {number} start {start} run {name}: no trace, see {log}")
                    status = max(status, UNDECIDED)
                    continue
                difference = first_difference(reference, trace)
                if difference:
                    different += 1
                    line, before, after = difference
                    lines.append(f"mutant {number} start {start} run {name}: first difference at line {line}")
                    lines.append(f"    unmutated  {before[:200]}")
                    lines.append(f"    mutant     {after[:200]}")
                    if status == EQUAL:
                        status = DIFFERENT
            total = len(runs) + 1
            lines.append(f"mutant {number} start {start}: {total - different} of {total} runs with equal port traces")

    report = work / "summary.txt"
    header = [f"mutant {number}: {changes.get(number, ('', 'not in the draw'))[1]}" for number in options.numbers]
    report.write_text("\n".join(header + lines) + "\n")
    print("\n".join(header + lines))
    return status


# ----------------------------------------------------------------------------
# Activation probe on the unmutated RTL
# ----------------------------------------------------------------------------
def probe_command(options):
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = load_design()
    period = design["clocks"][0]["period_ns"]
    rtl = [str(ROOT / "rtl/rxu_pkg.sv")] + [str(ROOT / name) for name in design["files"] if name != "rtl/rxu_pkg.sv"]
    build = work / "obj_probe"
    args = ["verilator", *VERILATOR_FLAGS, "-j", str(options.jobs), "--top-module", "mutant_equiv_probe",
            "--Mdir", str(build), "-o", "probe", str(SCRIPTS / "mutant_equiv_cells.v"),
            str(ROOT / "sim/fakeram_256x64.sv"), *rtl, str(ROOT / "tb/lovebug_rxu_tb.sv"),
            str(SCRIPTS / "mutant_equiv_probe.sv")]
    if command(args, work / "build_probe.log") != 0:
        raise Failure(f"probe build failed, see {work / 'build_probe.log'}")

    status = EQUAL
    lines = []
    for start in options.starts:
        for plusargs in design["bench"]["plusargs"]:
            name = run_name(plusargs)
            log = work / f"{start.replace(':', '_')}_{name}.log"
            code = command([str(build / "probe"), *start_plusargs(start), *plusargs.split(), f"+period_ns={period}"],
                           log, timeout=600)
            text = log.read_text()
            found = re.search(r"^PROBE (.*)$", text, re.M)
            if code != 0 or "BENCH PASS" not in text or not found:
                lines.append(f"start {start} run {name}: did not complete, see {log}")
                status = UNDECIDED
                continue
            lines.append(f"start {start} run {name}: {found.group(1)}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


# ----------------------------------------------------------------------------
# Bounded equivalence
# ----------------------------------------------------------------------------
YOSYS_SCRIPT = """\
read_verilog -sv -DFORMAL {cells}
read_verilog -sv {mutated} {select}
chparam -set NUMBER {number} signoff_select
hierarchy -top lovebug_rxu
proc
flatten
rename lovebug_rxu rxu_gate
hierarchy -top rxu_gate
design -stash gate

read_verilog -sv -DFORMAL {cells}
read_verilog -sv {mutated} {select}
chparam -set NUMBER {none} signoff_select
hierarchy -top lovebug_rxu
proc
flatten
rename lovebug_rxu rxu_gold
hierarchy -top rxu_gold
design -stash gold

read_verilog -formal -sv {top}
chparam -set RESET_STEPS {reset_steps} -set TEST_MODE {test_mode} -set REG_FREE {reg_free} mutant_equiv_top
design -copy-from gold -as rxu_gold rxu_gold
design -copy-from gate -as rxu_gate rxu_gate
hierarchy -top mutant_equiv_top
proc
flatten
opt_clean
memory_collect
memory_map t:$mem_v2 c:*u_macro.mem %d
setundef -undriven -zero
setundef -zero
setundef -zero -init
opt -full
clk2fflogic
opt -fast
sim -n {reset_cycles} -w -q
setundef -zero -init
opt -fast
stat
write_smt2 -wires model.smt2
"""

COMPARED = ["edge_in_tready", "idmap_out_tvalid", "idmap_out_tdata", "idmap_out_tkeep", "idmap_out_tlast",
            "csr_out_tvalid", "csr_out_tdata", "csr_out_tkeep", "csr_out_tlast", "csr_out_tuser",
            "reg_ack", "reg_rdata", "scan_out"]
DRIVEN = ["core_clk", "reg_clk", "test_clk", "scan_en", "edge_in_tvalid", "edge_in_tdata", "edge_in_tkeep",
          "edge_in_tlast", "idmap_out_tready", "csr_out_tready", "reg_req", "reg_write", "reg_addr", "reg_wdata"]


def read_vcd(path, wanted):
    codes = {}
    values = {}
    steps = []
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1 and words[4] in wanted:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                steps.append((int(words[0][1:]), dict(values)))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    # each time stamp carries the values set after it
    frames = []
    for index, (stamp, _) in enumerate(steps):
        snapshot = steps[index + 1][1] if index + 1 < len(steps) else values
        frames.append((stamp, snapshot))
    return frames


def as_hex(bits):
    if not bits or any(bit not in "01" for bit in bits):
        return bits
    return f"{int(bits, 2):x}"


def same(left, right):
    width = max(len(left), len(right))
    return left.rjust(width, "0") == right.rjust(width, "0")


def counterexample(vcd, reset_steps, out):
    wanted = {f"gold_{port}" for port in COMPARED} | {f"gate_{port}" for port in COMPARED} | set(DRIVEN)
    wanted |= {"step", "gold_edge_in_tready", "gold_reg_ack"}
    frames = []
    for _, values in read_vcd(vcd, wanted):
        if frames and frames[-1][1].get("step") == values.get("step"):
            frames[-1] = (None, values)
        else:
            frames.append((None, values))
    first = None
    for index, (_, values) in enumerate(frames):
        for port in COMPARED:
            gold = values.get(f"gold_{port}")
            gate = values.get(f"gate_{port}")
            if gold is not None and gate is not None and not same(gold, gate):
                first = (index, port, gold, gate)
                break
        if first:
            break
    if first is None:
        return None
    index, port, gold, gate = first
    step = int(frames[index][1].get("step", "0"), 2)
    lines = [f"first difference: step {step}, clock cycle {(step - reset_steps) // 2} after the reset, "
             f"port {port}, reference {as_hex(gold)}, mutant {as_hex(gate)}", ""]
    columns = ["step", *DRIVEN, "edge_in_tready", "reg_ack", f"reference_{port}", f"mutant_{port}"]
    lines.append("  ".join(columns))
    for row in range(max(0, index - 40), index + 1):
        values = frames[row][1]
        cells = [str(int(values.get("step", "0"), 2))] + [as_hex(values.get(name, "?")) for name in DRIVEN]
        cells += [values.get("gold_edge_in_tready", "?"), values.get("gold_reg_ack", "?"),
                  as_hex(values.get(f"gold_{port}", "?")), as_hex(values.get(f"gate_{port}", "?"))]
        lines.append("  ".join(cells))
    Path(out).write_text("\n".join(lines) + "\n")
    return lines[0]


def bmc_one(options, mutated, none, number):
    kind = ("test" if options.test_mode else "func") + ("_fixed" if options.reg_clock == "fixed" else "")
    kind += "_cover" if options.cover else ""
    work = Path(options.work).resolve() / f"{number}_{kind}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    select = work / "select.v"
    select.write_text("module signoff_select(output [{0}:0] on);\n  parameter integer NUMBER = {1};\n"
                      "  assign on = {2}'d1 << NUMBER;\nendmodule\n".format(none - 1, none, none))
    (work / "build.ys").write_text(YOSYS_SCRIPT.format(
        cells=SCRIPTS / "mutant_equiv_cells.v", mutated=mutated, select=select, number=number, none=none,
        top=SCRIPTS / "mutant_equiv_top.sv", reset_steps=options.reset_steps,
        reset_cycles=options.reset_steps // 2, test_mode=1 if options.test_mode else 0,
        reg_free=1 if options.reg_clock == "free" else 0))
    began = time.time()
    if command(["yosys", "-q", "-l", "build.log", "build.ys"], work / "yosys.out", cwd=work) != 0:
        return number, UNDECIDED, f"model build failed, see {work / 'build.log'}"

    budget = max(60, options.budget - (time.time() - began))
    mode = ["-c"] if options.cover else []
    code = command(["yosys-smtbmc", "-s", options.solver, *mode, "-t", str(options.steps), "--dump-vcd", "trace.vcd",
                    "model.smt2"], work / "bmc.log", cwd=work, timeout=budget)
    text = (work / "bmc.log").read_text(errors="replace").replace("\r", "\n")
    if options.cover:
        reached = re.findall(r"Reached cover statement in step (\d+) at .*?([\w.]+\.sv:\d+)", text)
        found = ", ".join(f"{place} in step {step}" for step, place in reached) or "none"
        outcome = EQUAL if "Status: PASSED" in text and code == 0 else UNDECIDED
        return number, outcome, f"covers reached: {found}, {time.time() - began:.0f} s"
    checked = [int(step) for step in re.findall(r"Checking assertions in step (\d+)", text)]
    reached = max(checked) if checked else -1
    if "Status: PASSED" in text and code == 0:
        cycles = options.steps // 2
        return number, EQUAL, (f"no difference in {options.steps} steps ({cycles} clock cycles after the reset), "
                               f"{time.time() - began:.0f} s")
    if "Status: FAILED" in text:
        found = counterexample(work / "trace.vcd", options.reset_steps, work / "counterexample.txt")
        if found:
            return number, DIFFERENT, f"{found}; table in {work / 'counterexample.txt'}"
        return number, UNDECIDED, f"the solver failed an assertion but no port differs in {work / 'trace.vcd'}"
    if code is None:
        done = max(0, reached)
        return number, UNDECIDED, (f"time budget of {options.budget} s used up; steps 0 to {done - 1} "
                                   f"({done // 2} clock cycles after the reset) show no difference")
    done = max(0, reached)
    return number, UNDECIDED, (f"the solver stopped with exit {code} in step {done}; steps 0 to {done - 1} "
                               f"({done // 2} clock cycles after the reset) show no difference, see {work / 'bmc.log'}")


def bmc_command(options):
    for tool in ("yosys", "yosys-smtbmc"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")
    mutated, none, changes = mutant_files(options.run)
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # The run's own select module reads a plusarg, so the proof takes a copy
    # without it and sets the number by a parameter instead.
    text = mutated.read_text()
    netlist = work / "mutated.v"
    netlist.write_text(text[:text.index("module signoff_select")])
    numbers = [none if number == -1 else number for number in options.numbers]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda number: bmc_one(options, netlist, none, number), numbers))
    status = EQUAL
    lines = []
    mode = "test mode" if options.test_mode else "functional mode"
    if options.reg_clock == "fixed" and not options.test_mode:
        mode += ", fixed register clock"
    for number, outcome, text in results:
        change = "no mutant" if number == none else changes.get(number, ("", "not in the draw"))[1]
        lines.append(f"mutant {number} ({mode}, {options.solver}): {text}")
        lines.append(f"    {change}")
        status = max(status, outcome)
    listed = "_".join(str(number) for number in numbers)
    kind = ("test" if options.test_mode else "func") + ("_fixed" if options.reg_clock == "fixed" else "")
    kind += "_cover" if options.cover else ""
    summary = work / f"summary_{kind}_{listed}.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Port traces and bounded equivalence of drawn mutants")
    parser.add_argument("--run", default="build/signoff/lovebug_rxu",
                        help="sign-off run folder that holds mutants/mutated.v and mutants/mutants.csv")
    parser.add_argument("--work", default="build/mut/equiv")
    parser.add_argument("--jobs", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="port traces of every bench run and the directed sequences")
    trace.add_argument("--starts", default="zeros,ones", help="start states, comma-separated: zeros, ones, random:SEED")
    trace.add_argument("numbers", type=int, nargs="+")

    probe = commands.add_parser("probe", help="activation counts of the survivors on the unmutated RTL")
    probe.add_argument("--starts", default="ones", help="start states, comma-separated")

    bmc = commands.add_parser("bmc", help="bounded equivalence of each mutant with the unmutated design")
    bmc.add_argument("--steps", type=int, default=200, help="solver steps after the reset, two per core cycle")
    bmc.add_argument("--reset-steps", type=int, default=240)
    bmc.add_argument("--budget", type=int, default=3600, help="seconds for each mutant")
    bmc.add_argument("--solver", default="yices", choices=["yices", "z3", "boolector", "bitwuzla"])
    bmc.add_argument("--test-mode", action="store_true", help="test_mode high, scan_en free")
    bmc.add_argument("--cover", action="store_true", help="look for the covers of the top instead of a difference")
    bmc.add_argument("--reg-clock", default="free", choices=["free", "fixed"],
                     help="register half periods of 5 or 6 steps chosen freely, or alternating")
    bmc.add_argument("numbers", type=int, nargs="+", help="mutant numbers, -1 for the unmutated design")

    options = parser.parse_args()
    if hasattr(options, "starts"):
        options.starts = options.starts.split(",")
    try:
        if options.command == "trace":
            status = trace_command(options)
        elif options.command == "probe":
            status = probe_command(options)
        else:
            status = bmc_command(options)
    except Failure as failure:
        print(f"mutant_equiv: {failure}")
        return UNDECIDED
    return status


if __name__ == "__main__":
    sys.exit(main())
