#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Gate-level scan load, capture and unload check
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
import netlist
import scan_handoff

ROOT = checklib.ROOT
sys.path.insert(0, os.path.join(ROOT, "tb", "scan"))
import scan_stimulus

CHAINS = 16
EVENTS_NAME = "scan_events.hex"
ZERO_FIGURES = ("load_mismatches", "capture_mismatches", "unload_mismatches", "fixed_mismatches")

# ----------------------------------------------------------------------------
# Unknown unload bits
# ----------------------------------------------------------------------------
MACRO = "fakeram_256x64"
READ_PORT = "rd_out"

# The macros are not on the chains and their array is never loaded, so a
# read of a word never written, or the cycle after a write, leaves the read
# port unknown at the capture edge. A flop listed here is excused only where
# its D pin is a bit of a macro's read port and that bit was unknown at the
# capture edge. Every other unknown unload bit fails the check.
EXPECTED_UNKNOWN = (
    (r"u_buffer_[abc]\.u_bank[0-3]\.read_data_q\[\d+\]\$\w+", "read data register on the macro read port"),
)

# The X source of the self-test is an always-on flop without enable, which
# takes its D input on every capture pulse
X_SOURCE_FLOP = r"u_seq\..*\$_DFF_P_"


def python_step(arguments, log_path, what):
    code = checklib.run_command([sys.executable] + arguments, log_path, 300)
    if code != 0:
        with open(log_path) as handle:
            tail = handle.read().strip().splitlines()[-1:] or ["no output"]
        raise checklib.CheckFailure("%s failed: %s" % (what, tail[0]))


# Cell models, patterns, chain map, protocol events and file list of the
# scan bench. Without a STIL file the protocol is written here from the
# netlist and the chain file, as the hand-off writer would write it.
def prepare_bench(work, netlist, chains, platform, sram, pairs, spoil=None, extra=(), stil_path=None):
    netlist = os.path.abspath(checklib.need_file(netlist, "netlist"))
    chains = os.path.abspath(checklib.need_file(chains, "chain file"))
    sram = os.path.abspath(checklib.need_file(sram, "SRAM model"))
    os.makedirs(work, exist_ok=True)
    if stil_path is None:
        stil_path = os.path.join(work, scan_handoff.STIL_NAME)
        scan_handoff.write_protocol(netlist, chains, stil_path)
    stil_path = os.path.abspath(checklib.need_file(stil_path, "STIL file"))

    cells = os.path.join(work, "cells.v")
    patterns = os.path.join(work, "patterns.txt")
    scan_map = os.path.join(work, "scan_map.svh")
    python_step([os.path.join(ROOT, "scripts", "cell_models.py"), "--platform", platform, "--out", cells],
                os.path.join(work, "cells.log"), "cell models")
    python_step([os.path.join(ROOT, "scripts", "pddt_patterns.py"), "--pairs", str(pairs), "--out", patterns],
                os.path.join(work, "patterns.log"), "pattern generation")
    stimulus = [os.path.join(ROOT, "tb", "scan", "scan_stimulus.py"), "--chains", chains, "--out", scan_map,
                "--stil", stil_path, "--patterns", str(2 * pairs),
                "--events", os.path.join(work, EVENTS_NAME), "--pins", os.path.join(work, "scan_pins.svh")]
    if spoil == "chain":
        stimulus += ["--reverse", "0"]
    python_step(stimulus, os.path.join(work, "stimulus.log"), "chain map and protocol events")

    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("+incdir+%s\n" % work)
        for path in [cells, sram, netlist, os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")] + list(extra):
            handle.write(path + "\n")
    return files, patterns


def protocol_counts(work):
    path = os.path.join(work, "stimulus.log")
    with open(checklib.need_file(path, "stimulus log")) as handle:
        for line in handle:
            match = re.match(r"^protocol: (\d+) vectors, (\d+) events$", line.strip())
            if match:
                return int(match.group(1)), int(match.group(2))
    raise checklib.CheckFailure("no protocol line in %s" % path)


# Chain flops that may unload X, each with its macro and read port bit
def excused_flops(design, chain_names, expected):
    macros = sorted(name for name, (master, _) in design.instances.items() if master == MACRO)
    if not macros:
        raise checklib.CheckFailure("no %s macro in the netlist" % MACRO)
    read_bits = {}
    for index, name in enumerate(macros):
        connection = design.instances[name][1].get(READ_PORT, "")
        bits = connection.strip("{}").split(",")
        if not (connection.startswith("{") and len(bits) == 64):
            raise checklib.CheckFailure("%s.%s is not connected bit by bit" % (name, READ_PORT))
        for position, net in enumerate(bits):
            read_bits[design.net(net)] = (index, len(bits) - 1 - position)

    excused = {}
    for pattern, reason in expected:
        matched = [name for chain in chain_names for name in chain if re.fullmatch(pattern, name)]
        if not matched:
            raise checklib.CheckFailure("expected unknown entry %s matches no chain flop" % pattern)
        for name in matched:
            feed = read_bits.get(design.pin_net(name, "D"))
            if feed is None:
                raise checklib.CheckFailure("%s is listed as unknown but its D pin is not on a macro read port"
                                            % name)
            excused[name] = feed + (reason,)
    return macros, excused


# Wrapper around the bench that prints the unknown model bits at the start
# of every compared unload, and the read ports at every capture edge
def write_unknown_probe(path, macros):
    lines = ["// Generated by scripts/scan_shift.py", "",
             "`timescale 1ns/1ps", "", "module scan_unload_x;", "",
             "  scan_shift_tb bench ();", "",
             "  int loads = 0;", "",
             "  always @(posedge bench.scan_en) begin",
             "    loads++;",
             "    if (loads > 1) begin",
             "      for (int chain = 0; chain < bench.CHAINS; chain++) begin",
             "        for (int flop = 0; flop < bench.CHAIN_FLOPS[chain]; flop++) begin",
             "          if ($isunknown(bench.model[chain][flop])) begin",
             "            $display(\"UNLOAD_X %0d %0d %0d\", loads - 1, chain, flop);",
             "          end",
             "        end",
             "      end",
             "    end",
             "  end", "",
             "  // Sampled in the edge's own time step, before the macros update",
             "  always @(posedge bench.test_clk) begin",
             "    if (!bench.scan_en && loads > 0) begin"]
    for index, name in enumerate(macros):
        lines.append("      $display(\"MACRO_READ %%0d %d %%b\", loads, bench.dut.\\%s .%s);"
                     % (index, name, READ_PORT))
    lines += ["    end", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Self-test netlist: one flop outside the list takes an X on its D pin
def write_x_source(source, target, chain_names):
    flop = next((name for chain in chain_names for name in chain if re.fullmatch(X_SOURCE_FLOP, name)), None)
    if flop is None:
        raise checklib.CheckFailure("no flop matches %s for the X source" % X_SOURCE_FLOP)
    text = open(source).read()
    start = text.find("\\%s " % flop)
    end = text.find(";", start)
    statement = text[start:end]
    spoiled, count = re.subn(r"\.D\([^()]*\)", ".D(1'bx)", statement)
    if start < 0 or count != 1:
        raise checklib.CheckFailure("D pin of %s not found in %s" % (flop, source))
    with open(target, "w") as handle:
        handle.write(text[:start] + spoiled + text[end:])
    return flop


def judge_unknowns(report, log_path, chain_entries, macros, excused, captures, bench_unknown):
    unknown = []
    reads = {}
    with open(log_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNLOAD_X"] and len(words) == 4:
                unknown.append(tuple(int(word) for word in words[1:]))
            elif words[:1] == ["MACRO_READ"] and len(words) == 4:
                key = (int(words[1]), int(words[2]))
                if key in reads:
                    raise checklib.CheckFailure("two capture edges in capture %d" % key[0])
                if not re.fullmatch(r"[01xz]{64}", words[3].lower()):
                    raise checklib.CheckFailure("unparsed read port value %s" % words[3])
                reads[key] = words[3].lower()
    missing = [(capture, index) for capture in range(1, captures + 1) for index in range(len(macros))
               if (capture, index) not in reads]
    if missing:
        raise checklib.CheckFailure("%d macro read ports not sampled at capture" % len(missing))

    # Chain position counts the lockup latches, as in the chain file
    expected = 0
    unexpected = []
    groups = {}
    rows = ["pattern,chain,position,instance,macro,bit,verdict"]
    flops = [[entry for entry in chain if entry[2] == "flop"] for chain in chain_entries]
    for unload, chain, flop in unknown:
        position, _, _, name = flops[chain][flop]
        macro = bit = ""
        verdict = "not in the expected list"
        if name in excused:
            index, bit, reason = excused[name]
            macro = macros[index]
            value = reads[(unload, index)]
            verdict = reason if value[len(value) - 1 - bit] == "x" else "macro bit known at capture"
        if name in excused and verdict == excused[name][2]:
            expected += 1
            register = re.sub(r"\[\d+\]\$\w+$", "", name)
            groups[(unload, register)] = groups.get((unload, register), 0) + 1
        else:
            unexpected.append((unload, chain, position, name, verdict))
        rows.append("%d,%d,%d,%s,%s,%s,%s" % (unload - 1, chain, position, name, macro, bit, verdict))
    with open(os.path.join(os.path.dirname(log_path), "unknown_bits.csv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")

    report.figure("unload_bits_unknown_expected", expected)
    report.figure("unload_bits_unknown_unexpected", len(unexpected))
    report.figure("unknown_listed_flops", len(excused))
    for (unload, register), count in sorted(groups.items()):
        report.note("capture of pattern %d: %d unknown bits from %s" % (unload - 1, count, register))
    if len(unknown) != bench_unknown:
        report.miss("%d unknown bits listed, the bench counted %s" % (len(unknown), bench_unknown))
    if unexpected:
        unload, chain, position, name, verdict = unexpected[0]
        report.miss("%d unknown unload bits outside the expected list, first: pattern %d chain %d position %d %s (%s)"
                    % (len(unexpected), unload - 1, chain, position, name, verdict))


def check_body(arguments):
    def body(report):
        checklib.stage_note(report, arguments.stage)
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)

        # Chains, macros and the flops that may unload X
        try:
            chain_entries = scan_stimulus.read_chains(checklib.need_file(arguments.chains, "chain file"))
        except SystemExit as error:
            raise checklib.CheckFailure(str(error))
        if arguments.spoil == "chain":
            chain_entries[0].reverse()
        chain_names = [[entry[3] for entry in chain if entry[2] == "flop"] for chain in chain_entries]
        design_path = checklib.need_file(arguments.netlist, "netlist")
        if arguments.spoil == "x_source":
            spoiled_path = os.path.join(work, "x_source.v")
            flop = write_x_source(design_path, spoiled_path, chain_names)
            report.note("D pin of %s tied to X" % flop)
            design_path = spoiled_path
        expected = () if arguments.spoil == "unknowns" else EXPECTED_UNKNOWN
        macros, excused = excused_flops(netlist.read(design_path), chain_names, expected)
        stil_path = arguments.stil
        if arguments.spoil in ("stop", "swap"):
            stil_path = scan_handoff.spoil_protocol(stil_path, os.path.join(work, "spoiled.stil"), arguments.spoil)
            report.note("protocol spoiled: %s" % ("stop before the scan_en fall removed" if arguments.spoil == "stop"
                                                  else "scan inputs of chains 0 and 1 swapped"))

        probe = os.path.join(work, "unload_x.sv")
        write_unknown_probe(probe, macros)
        files, patterns = prepare_bench(work, design_path, arguments.chains, arguments.platform,
                                        arguments.sram_model, arguments.pairs, arguments.spoil, extra=[probe],
                                        stil_path=stil_path)
        vectors, events = protocol_counts(work)
        report.figure("protocol_vectors", vectors)
        report.figure("protocol_events", events)

        # Simulation
        plusargs = ["+patterns=%s" % patterns, "+events=%s" % os.path.join(work, EVENTS_NAME)]
        command = checklib.expand_command(arguments.sim_cmd, top="scan_unload_x", files=files,
                                          plusargs=plusargs)
        log_path = os.path.join(work, "simulation.log")
        code = checklib.run_command(command, log_path, arguments.timeout, cwd=work)

        figures = {}
        verdict = None
        errors = []
        with open(log_path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"^FIGURE (\w+) (-?\d+)$", text)
                if match:
                    figures[match.group(1)] = int(match.group(2))
                elif text == "SCAN PASS" or text.startswith("SCAN FAIL"):
                    verdict = text
                elif re.match(r"^(SCAN ERROR|ERROR|%Error|Error)\b", text, re.I):
                    errors.append(text)

        for key in sorted(figures):
            report.figure(key, figures[key])
        if code != 0:
            report.miss("simulator exit %d, see %s" % (code, log_path))
        if errors:
            report.miss("%d error lines, first: %s" % (len(errors), errors[0]))
        if verdict != "SCAN PASS":
            report.miss("bench verdict %s" % (verdict or "missing"))
        if figures.get("scan_chains") != CHAINS:
            report.miss("%s chains, expected %d" % (figures.get("scan_chains"), CHAINS))
        if figures.get("patterns") != 2 * arguments.pairs:
            report.miss("%s patterns run, expected %d" % (figures.get("patterns"), 2 * arguments.pairs))
        if figures.get("captures") != 2 * arguments.pairs or figures.get("load_unloads") != 2 * arguments.pairs + 1:
            report.miss("%s loads and %s captures replayed for %d patterns"
                        % (figures.get("load_unloads"), figures.get("captures"), 2 * arguments.pairs))
        for key in ZERO_FIGURES:
            if figures.get(key) != 0:
                report.miss("%s is %s" % (key, figures.get(key)))
        # Every shift but the first, which carries the power-up state, is
        # compared bit by bit on every chain
        loads = 2 * arguments.pairs
        frames = figures.get("shift_test_periods", 0) // 4
        expected_bits = figures.get("scan_chains", 0) * frames * loads // (loads + 1)
        if figures.get("unload_bits_checked", 0) != expected_bits or expected_bits == 0:
            report.miss("%s unload bits checked, expected %d" %
                        (figures.get("unload_bits_checked"), expected_bits))

        # Every unknown unload bit is judged
        judge_unknowns(report, log_path, chain_entries, macros, excused, loads,
                       figures.get("unload_bits_unknown"))
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stil", required=True, help="test protocol written by scan_handoff.py")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "sim", "fakeram_256x64.sv"))
    parser.add_argument("--sim-cmd", default=os.environ.get("SIM_RUN_CMD", ""))
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--pairs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--stage", default="placed")
    parser.add_argument("--spoil", choices=("chain", "stop", "swap", "unknowns", "x_source"))
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        caught = True
        for spoil, reason in (("chain", "load_mismatches"), ("stop", "after a test_clk edge"),
                              ("swap", "load_mismatches"), ("unknowns", "outside the expected list"),
                              ("x_source", "outside the expected list")):
            work = os.path.join(arguments.work, "selftest_" + spoil)
            command = [sys.executable, os.path.abspath(__file__), "--netlist", arguments.netlist,
                       "--chains", arguments.chains, "--stil", arguments.stil, "--platform", arguments.platform,
                       "--sram-model", arguments.sram_model, "--sim-cmd", arguments.sim_cmd,
                       "--work", work, "--pairs", "1", "--stage", arguments.stage,
                       "--timeout", str(arguments.timeout), "--spoil", spoil]
            os.makedirs(work, exist_ok=True)
            caught &= checklib.expect_failure("scan_shift_" + spoil, command,
                                              os.path.join(work, "check.log"), arguments.timeout + 60, reason)
        checklib.exit_with(0 if caught else 1)

    checklib.exit_with(checklib.run_check("scan_shift", check_body(arguments)))


if __name__ == "__main__":
    main()
